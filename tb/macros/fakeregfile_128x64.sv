module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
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

  // a read in the cycle of a write to its word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'b0, stuck};
    end
  end

  // a mask bit of one writes that bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
