`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SPREAD_LIMIT = 10;
  localparam int EXTRA_BITS = 128;                   // bits compared beyond the longest chain
  localparam realtime PERIOD = 10.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

  // DUT
  // clk and pclk carry the same tester clock, and the functional inputs idle.
  pigfish_vtu dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .req_valid         (1'b0),
    .req_ready         (),
    .req_tag           (8'h0),
    .req_vaddr         (48'h0),
    .req_stride        (32'h0),
    .req_count         (7'h0),
    .req_esize         (2'h0),
    .req_store         (1'b0),
    .req_user          (1'b0),
    .xlat_valid        (),
    .xlat_ready        (1'b1),
    .xlat_lane_valid   (),
    .xlat_tag          (),
    .xlat_page         (),
    .xlat_ppn          (),
    .xlat_attr         (),
    .xlat_fault        (),
    .xlat_last         (),
    .ctx_valid         (1'b0),
    .ctx_ready         (),
    .ctx_vmid          (16'h0),
    .ctx_asid          (16'h0),
    .ctx_groot         (36'h0),
    .ctx_hroot         (36'h0),
    .inv_valid         (1'b0),
    .inv_ready         (),
    .inv_kind          (3'h0),
    .inv_vmid          (16'h0),
    .inv_asid          (16'h0),
    .inv_vpn           (36'h0),
    .disp_credit_valid (),
    .disp_credit_count (),
    .l2_req_valid      (),
    .l2_req_ready      (1'b1),
    .l2_req_addr       (),
    .l2_req_id         (),
    .l2_rsp_valid      (1'b0),
    .l2_rsp_ready      (),
    .l2_rsp_id         (3'h0),
    .l2_rsp_data       (64'h0),
    .l2_rsp_err        (1'b0),
    .pclk              (clk),
    .presetn           (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h0),
    .apb_pwdata        (32'h0),
    .apb_pstrb         (4'h0),
    .apb_pprot         (3'h0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  string stage = "place";

  function automatic bit read_table(string path);
    int file;
    int chain;
    int flops;
    int flip;
    int rows = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open %s", path);
      return 0;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, flip) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverted[chain] = flip[0];
        rows++;
      end
    end
    $fclose(file);
    return rows == CHAINS;
  endfunction

  // PATTERN
  // Each chain gets its own maximal-length 16-bit LFSR sequence, so a chain
  // that is one flop short or long, or swapped with another, fails.
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    string path;
    int cycles;
    int longest;
    int shortest;
    int compared [CHAINS];
    int wrong [CHAINS];
    int total_wrong;
    logic history [CHAINS][$];

    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("stage=%s", stage));
    if (!$value$plusargs("chains=%s", path) || !read_table(path)) begin
      $display("CHECK scan_shift FAIL no table of %0d chains (%s)", CHAINS, stage);
      $error("scan_shift: chain table");
      $finish;
    end
    longest = 0;
    shortest = length[0];
    total_wrong = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      lfsr[chain] = 16'hace1 + 16'(chain * 4099);
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = longest + EXTRA_BITS;

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              $display("scan_shift: chain %0d gives %b for bit %0d at %0t, expected %b",
                       chain, scan_out[chain], cycle - length[chain], $realtime, expected);
            end
            wrong[chain]++;
          end
        end
        history[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
    end

    // RESULT
    foreach (length[chain]) begin
      $display("scan_shift: chain %2d, %0d flops, %0d bits compared, %0d wrong",
               chain, length[chain], compared[chain], wrong[chain]);
      total_wrong += wrong[chain];
    end
    if (total_wrong == 0 && longest - shortest <= SPREAD_LIMIT) begin
      $display("CHECK scan_shift PASS %0d chains of %0d to %0d flops shift %0d bits each, spread %0d (limit %0d) (%s)",
               CHAINS, shortest, longest, cycles, longest - shortest, SPREAD_LIMIT, stage);
    end else begin
      $display("CHECK scan_shift FAIL %0d wrong bits, chains of %0d to %0d flops, spread %0d (limit %0d) (%s)",
               total_wrong, shortest, longest, longest - shortest, SPREAD_LIMIT, stage);
      $error("scan_shift: shift failed");
    end
    $finish;
  end

endmodule
