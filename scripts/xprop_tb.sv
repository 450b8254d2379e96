`timescale 1ns / 1ps

module xprop_tb;

  localparam int LANES = 4;
  localparam realtime CLK_PERIOD = 0.9;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int SEQUENCE_BOUND = 400;                // clk cycles from rst_n rising to req_ready
  localparam int IDLE_CYCLES = 200;

  // DUT PORTS
  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;

  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [7:0]          req_tag = '0;
  logic [47:0]         req_vaddr = '0;
  logic [31:0]         req_stride = '0;
  logic [6:0]          req_count = '0;
  logic [1:0]          req_esize = '0;
  logic                req_store = 1'b0;
  logic                req_user = 1'b0;

  logic                xlat_valid;
  logic                xlat_ready = 1'b1;
  logic [LANES-1:0]    xlat_lane_valid;
  logic [8*LANES-1:0]  xlat_tag;
  logic [6*LANES-1:0]  xlat_page;
  logic [36*LANES-1:0] xlat_ppn;
  logic [4*LANES-1:0]  xlat_attr;
  logic [2*LANES-1:0]  xlat_fault;
  logic [LANES-1:0]    xlat_last;

  logic                ctx_valid = 1'b0;
  logic                ctx_ready;
  logic                inv_valid = 1'b0;
  logic                inv_ready;

  logic                disp_credit_valid;
  logic [2:0]          disp_credit_count;

  logic                l2_req_valid;
  logic                l2_req_ready = 1'b1;
  logic [47:3]         l2_req_addr;
  logic [2:0]          l2_req_id;
  logic                l2_rsp_valid = 1'b0;
  logic                l2_rsp_ready;

  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  logic [15:0]         scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  pigfish_vtu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_tag           (req_tag),
    .req_vaddr         (req_vaddr),
    .req_stride        (req_stride),
    .req_count         (req_count),
    .req_esize         (req_esize),
    .req_store         (req_store),
    .req_user          (req_user),
    .xlat_valid        (xlat_valid),
    .xlat_ready        (xlat_ready),
    .xlat_lane_valid   (xlat_lane_valid),
    .xlat_tag          (xlat_tag),
    .xlat_page         (xlat_page),
    .xlat_ppn          (xlat_ppn),
    .xlat_attr         (xlat_attr),
    .xlat_fault        (xlat_fault),
    .xlat_last         (xlat_last),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_vmid          (16'h0),
    .ctx_asid          (16'h0),
    .ctx_groot         (36'h0),
    .ctx_hroot         (36'h0),
    .inv_valid         (inv_valid),
    .inv_ready         (inv_ready),
    .inv_kind          (3'h0),
    .inv_vmid          (16'h0),
    .inv_asid          (16'h0),
    .inv_vpn           (36'h0),
    .disp_credit_valid (disp_credit_valid),
    .disp_credit_count (disp_credit_count),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_ready      (l2_rsp_ready),
    .l2_rsp_id         (3'h0),
    .l2_rsp_data       (64'h0),
    .l2_rsp_err        (1'b0),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (32'h0),
    .apb_pstrb         (4'h0),
    .apb_pprot         (3'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  // UNKNOWN RECORD
  string stage = "rtl";
  bit checking = 1'b0;
  int core_cycles = 0;
  int data_checks = 0;
  string unknown_names[$];

  function automatic void note_unknown(string name, logic unknown);
    if (unknown && !(name inside {unknown_names})) begin
      unknown_names.push_back(name);
      $display("xprop: %s is unknown at %0t", name, $realtime);
    end
  endfunction

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      note_unknown("req_ready", $isunknown(req_ready));
      note_unknown("ctx_ready", $isunknown(ctx_ready));
      note_unknown("inv_ready", $isunknown(inv_ready));
      note_unknown("l2_rsp_ready", $isunknown(l2_rsp_ready));
      note_unknown("xlat_valid", $isunknown(xlat_valid));
      note_unknown("xlat_lane_valid", $isunknown(xlat_lane_valid));
      note_unknown("xlat_last", $isunknown(xlat_last));
      note_unknown("disp_credit_valid", $isunknown(disp_credit_valid));
      note_unknown("disp_credit_count", $isunknown(disp_credit_count));
      note_unknown("l2_req_valid", $isunknown(l2_req_valid));
      note_unknown("l2_req_id", $isunknown(l2_req_id));
    end
    if (rst_n) begin
      if (xlat_valid === 1'b1) begin
        data_checks++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (xlat_lane_valid[lane] === 1'b1) begin
            note_unknown($sformatf("xlat_tag lane %0d", lane), $isunknown(xlat_tag[8*lane +: 8]));
            note_unknown($sformatf("xlat_page lane %0d", lane), $isunknown(xlat_page[6*lane +: 6]));
            note_unknown($sformatf("xlat_ppn lane %0d", lane), $isunknown(xlat_ppn[36*lane +: 36]));
            note_unknown($sformatf("xlat_attr lane %0d", lane), $isunknown(xlat_attr[4*lane +: 4]));
            note_unknown($sformatf("xlat_fault lane %0d", lane), $isunknown(xlat_fault[2*lane +: 2]));
          end
        end
      end
      if (l2_req_valid === 1'b1) begin
        data_checks++;
        note_unknown("l2_req_addr", $isunknown(l2_req_addr));
        note_unknown("l2_req_id", $isunknown(l2_req_id));
      end
    end
  end

  // APB OUTPUTS
  always @(negedge pclk) begin
    if (checking) begin
      note_unknown("apb_pready", $isunknown(apb_pready));
      note_unknown("apb_pslverr", $isunknown(apb_pslverr));
    end
    if (presetn && apb_pready === 1'b1) begin
      data_checks++;
      note_unknown("apb_prdata", $isunknown(apb_prdata));
    end
  end

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  end

  // TRANSFERS
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_op(input logic [7:0] tag, input logic [47:0] vaddr, input logic [6:0] count);
    @(negedge clk);
    req_valid = 1'b1;
    req_tag = tag;
    req_vaddr = vaddr;
    req_stride = 32'd8;
    req_count = count;
    req_esize = 2'd3;
    do @(posedge clk); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_for(ref logic valid, input int cycles, input string name);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (valid === 1'b1) begin
        $display("xprop: %s at %0t", name, $realtime);
        return;
      end
    end
    $display("xprop: no %s within %0d cycles", name, cycles);
    unknown_names.push_back({name, " never rose"});
  endtask

  initial begin
    int waited;

    void'($value$plusargs("stage=%s", stage));
    $timeformat(-9, 1, " ns", 10);

    // Both resets, then the clearing sweep and the credit return.
    @(posedge rst_n);
    waited = 0;
    while (req_ready !== 1'b1 && waited < SEQUENCE_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      $display("xprop: req_ready not high %0d cycles after rst_n rose", SEQUENCE_BOUND);
      unknown_names.push_back("req_ready never rose");
    end else begin
      $display("xprop: req_ready rose %0d cycles after rst_n, at %0t", waited, $realtime);
    end
    checking = 1'b1;

    // Idle inputs.
    repeat (IDLE_CYCLES) @(negedge clk);

    // One read of each kind of data output: a register, a malformed op's
    // translation, and the walk of an op that misses.
    apb_read(12'h000);
    send_op(8'h11, 48'h0000_0000_1004, 7'd0);
    wait_for(xlat_valid, 20, "xlat_valid");
    send_op(8'h12, 48'h0000_0004_2000, 7'd1);
    wait_for(l2_req_valid, 100, "l2_req_valid");
    repeat (20) @(negedge clk);

    if (unknown_names.size() == 0) begin
      $display("CHECK xprop PASS no unknown control output in %0d clk cycles after reset, data known in %0d valid cycles (%s)",
               core_cycles, data_checks, stage);
    end else begin
      $display("CHECK xprop FAIL %0d unknown after reset: %s (%s)",
               unknown_names.size(), join_names(), stage);
      $error("xprop: unknown outputs");
    end
    $finish;
  end

  function automatic string join_names();
    string text = "";
    foreach (unknown_names[index]) begin
      text = {text, index ? ", " : "", unknown_names[index]};
    end
    return text;
  endfunction

  initial begin
    #20us;
    $display("CHECK xprop FAIL the simulation did not finish within 20 us (%s)", stage);
    $error("xprop: watchdog");
    $finish;
  end

endmodule
