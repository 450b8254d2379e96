// 128-word by 64-bit single-port SRAM macro, never enabled during scan shift.
module vtu_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_enable;
  logic macro_write;

  assign macro_enable = ce & ~scan_en;
  assign macro_write = we & ~scan_en;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
