// Behavioural model of the 64-word by 256-bit single-port SRAM macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // READ AND WRITE
  // An unknown enable or address makes the read data unknown, and when a
  // write may have happened every word is lost, so four-state runs show it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

endmodule
