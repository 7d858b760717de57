// Queue bank wrapper
module mts_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Disable the macro during scan shift
  logic macro_enable;

  assign macro_enable = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .rd_out  (rdata),
    .we_in   (we),
    .ce_in   (macro_enable),
    .addr_in (addr),
    .wd_in   (wdata)
  );

endmodule
