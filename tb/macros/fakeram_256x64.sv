module fakeram_256x64 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [63:0]       wd_in,
  output logic [63:0]       rd_out
);

  logic [63:0] mem [256];
  logic        stuck;
  string       fault_path;
  logic        slow;
  int          slow_word;
  string       slow_path;
  logic        last_ce;
  logic [7:0]  last_addr;

  // A netlist escapes the names of flattened instances and may prefix them with u_, once at each level, so paths are
  // compared with backslashes, spaces and leading u_ prefixes taken out, and brackets written as underscores.
  function automatic string plain_path(input string path);
    string result;
    string level;
    result = "";
    level = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        while (level.len() > 2 && level.substr(0, 1) == "u_") begin
          level = level.substr(2, level.len() - 1);
        end
        result = (result.len() == 0) ? level : {result, ".", level};
        level = "";
      end else if (path[i] == "[" || path[i] == "]") begin
        level = {level, "_"};
      end else if (path[i] != "\\" && path[i] != " ") begin
        level = {level, string'(path[i])};
      end
    end
    return result;
  endfunction

  // +sram_fault=PATH plants a stuck-at-one data bit in the instance PATH, +sram_fault=all in every instance, and
  // +sram_fault2=PATH a second one
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      stuck = (fault_path == "all") || (plain_path(fault_path) == plain_path($sformatf("%m")));
    end
    if ($value$plusargs("sram_fault2=%s", fault_path)) begin
      stuck |= (plain_path(fault_path) == plain_path($sformatf("%m")));
    end
  end

  // +decoder_fault=PATH +decoder_word=N plants a slow word line in the instance PATH, so that a read of word N in the
  // cycle after an access to word N - 1 returns word N - 1. Only the ascending elements of March C- find it.
  initial begin
    slow = 1'b0;
    slow_word = 0;
    if ($value$plusargs("decoder_fault=%s", slow_path) && $value$plusargs("decoder_word=%d", slow_word)) begin
      slow = (plain_path(slow_path) == plain_path($sformatf("%m")));
    end
  end

  always_ff @(posedge clk) begin
    last_ce   <= ce_in;
    last_addr <= addr_in;
  end

  // a write replaces the word; every access reads the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (slow && last_ce && addr_in == 8'(slow_word) && last_addr == 8'(slow_word - 1)) begin
        rd_out <= mem[last_addr] | {{(64-1){1'b0}}, stuck};
      end else begin
        rd_out <= mem[addr_in] | {{(64-1){1'b0}}, stuck};
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
