// APB4 registers, the core shadow of CTRL and the counter snapshots.
module vtu_apb_regs #(
  parameter int LANES = 4
) (
  // APB CLOCK DOMAIN
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,                 // ignored
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  hit_count,
  input  logic [2:0]  miss_count,
  input  logic        walk_done,
  input  logic [2:0]  fault_count,
  output logic        ctrl_count_en,
  output logic        ctrl_fill_dis,
  output logic        shadow_ready
);

  localparam logic [2:0] REG_ID     = 3'd0;
  localparam logic [2:0] REG_CTRL   = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_SNAP   = 3'd3;
  localparam logic [2:0] REG_HITS   = 3'd4;
  localparam logic [2:0] REG_MISSES = 3'd5;
  localparam logic [2:0] REG_WALKS  = 3'd6;
  localparam logic [2:0] REG_FAULTS = 3'd7;

  // APB RESET
  logic presetn_sync;
  logic apb_reset;

  vtu_sync u_sync_presetn (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign apb_reset = !presetn_sync;

  // APB INPUT REGISTERS
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [1:0]  write_data_q;
  logic        strobe_q;                             // byte lane 0

  always_ff @(posedge pclk) begin
    select_q     <= apb_psel;
    enable_q     <= apb_penable;
    write_q      <= apb_pwrite;
    address_q    <= apb_paddr[11:2];
    write_data_q <= apb_pwdata[1:0];
    strobe_q     <= apb_pstrb[0];
  end

  // ACCESS DECODE
  logic        ready_q;
  logic        ready_prev_q;
  logic        access_active;
  logic        address_hit;
  logic [2:0]  register_index;
  logic        is_ctrl;
  logic        is_snap;
  logic        access_error;
  logic        ctrl_busy;
  logic        ctrl_stall;
  logic        serve;
  logic        ctrl_write_enable;
  logic        snap_busy;
  logic        snap_write_enable;

  // The inputs are registered, so this cycle is an access phase when the
  // previous one was a setup phase or an access phase left without pready.
  // An access phase still held when presetn ends is therefore completed.
  assign access_active = select_q & (!enable_q | !ready_prev_q);

  assign address_hit    = (address_q[11:5] == '0);
  assign register_index = address_q[4:2];
  assign is_ctrl        = address_hit & (register_index == REG_CTRL);
  assign is_snap        = address_hit & (register_index == REG_SNAP);
  assign access_error   = !address_hit | (write_q & !is_ctrl & !is_snap);

  assign ctrl_stall        = write_q & is_ctrl & ctrl_busy;
  assign serve             = access_active & !ready_q & !ctrl_stall;
  assign ctrl_write_enable = serve & write_q & is_ctrl;
  assign snap_write_enable = serve & write_q & is_snap & !snap_busy;

  // READ DATA
  logic [31:0] read_data;
  logic        ctrl_count_en_q;
  logic        ctrl_fill_dis_q;
  logic [31:0] snap_hits_q;
  logic [31:0] snap_misses_q;
  logic [31:0] snap_walks_q;
  logic [31:0] snap_faults_q;

  always_comb begin
    read_data = '0;
    case (register_index)
      REG_ID:     read_data = {16'h5654, 8'h00, 8'(LANES)};
      REG_CTRL:   read_data[1:0] = {ctrl_fill_dis_q, ctrl_count_en_q};
      REG_STATUS: read_data[1:0] = {snap_busy, ctrl_busy};
      REG_HITS:   read_data = snap_hits_q;
      REG_MISSES: read_data = snap_misses_q;
      REG_WALKS:  read_data = snap_walks_q;
      REG_FAULTS: read_data = snap_faults_q;
      default:    read_data = '0;
    endcase
  end

  // RESPONSE
  logic [31:0] read_data_q;
  logic        slverr_q;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ready_q      <= 1'b0;
      ready_prev_q <= 1'b0;
      read_data_q  <= '0;
      slverr_q     <= 1'b0;
    end else begin
      ready_q      <= serve;
      ready_prev_q <= ready_q;
      read_data_q  <= (serve & !write_q & address_hit) ? read_data : '0;
      slverr_q     <= serve & access_error;
    end
  end

  assign apb_prdata  = read_data_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = slverr_q;

  // CTRL
  logic ctrl_request_q;

  // CTRL is cleared only once the request has been low for a cycle, so it
  // never changes while the core may still load the shadow from it.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      if (!ctrl_request_q) begin
        ctrl_count_en_q <= 1'b0;
        ctrl_fill_dis_q <= 1'b0;
      end
    end else if (ctrl_write_enable & strobe_q) begin
      ctrl_count_en_q <= write_data_q[0];
      ctrl_fill_dis_q <= write_data_q[1];
    end
  end

  // CTRL HANDSHAKE, APB SIDE
  logic ctrl_pending_q;                              // resend after presetn
  logic ctrl_ack_sync;
  logic shadow_stale_sync;
  logic ctrl_idle;
  logic ctrl_resend;

  assign ctrl_idle   = !ctrl_request_q & !ctrl_ack_sync;
  assign ctrl_resend = (ctrl_pending_q | shadow_stale_sync) & ctrl_idle;
  assign ctrl_busy   = ctrl_pending_q | ctrl_request_q | ctrl_ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_request_q <= 1'b0;
      ctrl_pending_q <= 1'b1;
    end else if (ctrl_write_enable | ctrl_resend) begin
      ctrl_request_q <= 1'b1;
      ctrl_pending_q <= 1'b0;
    end else if (ctrl_ack_sync) begin
      ctrl_request_q <= 1'b0;
    end
  end

  // SNAPSHOT, APB SIDE
  logic snap_request_q;
  logic snap_ack_sync;
  logic snap_copy_enable;
  logic [31:0] held_hits_q;
  logic [31:0] held_misses_q;
  logic [31:0] held_walks_q;
  logic [31:0] held_faults_q;

  assign snap_busy        = snap_request_q | snap_ack_sync;
  assign snap_copy_enable = snap_request_q & snap_ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snap_request_q <= 1'b0;
    end else if (snap_write_enable) begin
      snap_request_q <= 1'b1;
    end else if (snap_ack_sync) begin
      snap_request_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snap_hits_q   <= '0;
      snap_misses_q <= '0;
      snap_walks_q  <= '0;
      snap_faults_q <= '0;
    end else if (snap_copy_enable) begin
      snap_hits_q   <= held_hits_q;
      snap_misses_q <= held_misses_q;
      snap_walks_q  <= held_walks_q;
      snap_faults_q <= held_faults_q;
    end
  end

  // SYNCHRONIZERS INTO PCLK
  logic ctrl_ack_q;
  logic shadow_stale_q;
  logic snap_ack_q;

  vtu_sync u_sync_ctrl_ack (
    .clk (pclk),
    .d   (ctrl_ack_q),
    .q   (ctrl_ack_sync)
  );

  vtu_sync u_sync_shadow_stale (
    .clk (pclk),
    .d   (shadow_stale_q),
    .q   (shadow_stale_sync)
  );

  vtu_sync u_sync_snap_ack (
    .clk (pclk),
    .d   (snap_ack_q),
    .q   (snap_ack_sync)
  );

  // SYNCHRONIZERS INTO CLK
  logic ctrl_request_sync;
  logic snap_request_sync;

  vtu_sync u_sync_ctrl_request (
    .clk (clk),
    .d   (ctrl_request_q),
    .q   (ctrl_request_sync)
  );

  vtu_sync u_sync_snap_request (
    .clk (clk),
    .d   (snap_request_q),
    .q   (snap_request_sync)
  );

  // CTRL SHADOW
  logic shadow_load_enable;
  logic shadow_count_en_q;
  logic shadow_fill_dis_q;

  assign shadow_load_enable = ctrl_request_sync & !ctrl_ack_q & !rst;

  // The acknowledge follows the request through a core reset as well, so a
  // CTRL transfer never waits for rst. One that lands in reset loads nothing
  // and the stale flag asks for another.
  always_ff @(posedge clk) begin
    ctrl_ack_q <= ctrl_request_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_count_en_q <= 1'b0;
      shadow_fill_dis_q <= 1'b0;
      shadow_stale_q    <= 1'b1;
    end else if (shadow_load_enable) begin
      shadow_count_en_q <= ctrl_count_en_q;
      shadow_fill_dis_q <= ctrl_fill_dis_q;
      shadow_stale_q    <= 1'b0;
    end
  end

  assign ctrl_count_en = shadow_count_en_q;
  assign ctrl_fill_dis = shadow_fill_dis_q;
  assign shadow_ready  = !shadow_stale_q;

  // COUNTERS
  logic [31:0] hits_q;
  logic [31:0] misses_q;
  logic [31:0] walks_q;
  logic [31:0] faults_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hits_q   <= '0;
      misses_q <= '0;
      walks_q  <= '0;
      faults_q <= '0;
    end else if (shadow_count_en_q) begin
      hits_q   <= hits_q + 32'(hit_count);
      misses_q <= misses_q + 32'(miss_count);
      walks_q  <= walks_q + 32'(walk_done);
      faults_q <= faults_q + 32'(fault_count);
    end
  end

  // SNAPSHOT, CORE SIDE
  logic snap_capture_enable;

  assign snap_capture_enable = snap_request_sync & !snap_ack_q & !rst;

  // In reset the acknowledge may fall but never rise. A request made during
  // rst is then captured after it, with counters of 0, and the held
  // registers never change while the APB side may be copying them.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack_q <= snap_ack_q & snap_request_sync;
    end else begin
      snap_ack_q <= snap_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_capture_enable) begin
      held_hits_q   <= hits_q;
      held_misses_q <= misses_q;
      held_walks_q  <= walks_q;
      held_faults_q <= faults_q;
    end
  end

endmodule
