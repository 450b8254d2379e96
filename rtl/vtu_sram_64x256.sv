// 64-word by 256-bit single-port SRAM macro, never enabled during scan shift.
module vtu_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_enable;
  logic macro_write;

  assign macro_enable = ce & ~scan_en;
  assign macro_write = we & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
