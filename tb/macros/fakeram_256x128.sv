module fakeram_256x128 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [127:0]      wd_in,
  output logic [127:0]      rd_out
);

  logic [127:0] mem [256];
  logic        stuck;
  string       fault_path;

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

  // a write replaces the word; every access reads the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | {{(128-1){1'b0}}, stuck};
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
