// Partial-walk cache: host pages of guest-physical table pages, four ways of 64 sets in two macros.
module vtu_pwc
  import vtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [VMID_W-1:0] vmid,
  input  logic              pwc_lookup_valid,
  input  logic [35:0]       pwc_lookup_gpa,
  output logic              pwc_lookup_ready,
  output logic              pwc_rsp_valid,
  output logic              pwc_rsp_hit,
  output logic [35:0]       pwc_rsp_hpa,
  input  logic              pwc_fill_valid,
  input  logic [35:0]       pwc_fill_gpa,
  input  logic [35:0]       pwc_fill_hpa,
  output logic              pwc_fill_ready,
  input  logic              sweep_start,
  input  logic              clear_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  inv_t              inv_q,                  // only the kind and VMID apply here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              pwc_busy
);

  localparam int SETS_PWC = 64;
  localparam int WAYS_PWC = 4;
  localparam int HALF_W = 128;

  typedef struct packed {
    logic              valid;
    logic [VMID_W-1:0] vmid;
    logic [29:0]       tag;                  // guest-physical page bits 35:6
    logic [35:0]       hpa;
  } way_t;

  localparam int WAY_W = $bits(way_t);

  typedef enum logic [2:0] {
    IDLE,
    FILL_CHOOSE,
    FILL_WRITE,
    SWEEP_READ,
    SWEEP_WRITE,
    CLEAR
  } state_e;

  // CONTROL STATE
  state_e      state;
  logic [5:0]  set_count;
  logic        sweep_pending;
  logic        clear_pending;
  logic        lookup_check;                 // a lookup's read data is on the macro outputs
  logic        idle;
  logic        take_fill;
  logic        take_lookup;
  logic        last_set;

  assign idle = (state == IDLE) & ~sweep_pending & ~clear_pending;
  assign pwc_fill_ready = idle;
  assign pwc_lookup_ready = idle & ~pwc_fill_valid;
  assign take_fill = pwc_fill_valid & pwc_fill_ready;
  assign take_lookup = pwc_lookup_valid & pwc_lookup_ready;
  assign last_set = set_count == 6'(SETS_PWC - 1);
  assign pwc_busy = sweep_pending | clear_pending | (state == SWEEP_READ) | (state == SWEEP_WRITE) | (state == CLEAR);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      set_count <= '0;
      sweep_pending <= 1'b0;
      clear_pending <= 1'b0;
      lookup_check <= 1'b0;
    end else begin
      lookup_check <= take_lookup;
      if (sweep_start) begin
        sweep_pending <= 1'b1;
      end
      if (clear_start) begin
        clear_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          set_count <= '0;
          if (clear_pending) begin
            clear_pending <= clear_start;
            state <= CLEAR;
          end else if (sweep_pending) begin
            sweep_pending <= sweep_start;
            state <= inv_q.kind == INV_VMID ? SWEEP_READ : CLEAR;
          end else if (take_fill) begin
            state <= FILL_CHOOSE;
          end
        end
        FILL_CHOOSE: begin
          state <= FILL_WRITE;
        end
        SWEEP_READ: begin
          state <= SWEEP_WRITE;
        end
        SWEEP_WRITE, CLEAR: begin
          set_count <= set_count + 1'b1;
          if (last_set) begin
            state <= IDLE;
          end else if (state == SWEEP_WRITE) begin
            state <= SWEEP_READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  // A lookup or fill takes these when it is accepted, and they hold through
  // its compare and write.
  logic [5:0]        request_set;
  logic [29:0]       request_tag;
  logic [VMID_W-1:0] request_vmid;
  logic [35:0]       request_hpa;

  always_ff @(posedge clk) begin
    if (take_fill) begin
      request_set <= pwc_fill_gpa[5:0];
      request_tag <= pwc_fill_gpa[35:6];
      request_vmid <= vmid;
      request_hpa <= pwc_fill_hpa;
    end else if (take_lookup) begin
      request_set <= pwc_lookup_gpa[5:0];
      request_tag <= pwc_lookup_gpa[35:6];
      request_vmid <= vmid;
    end
  end

  // MACROS
  // Macro m holds way 2m in the low half of its word and way 2m+1 in the
  // high half. FILL_CHOOSE reads the set again, so that FILL_WRITE finds the
  // other way of the word on the outputs of a read one cycle before, and
  // does not rely on the outputs holding while the macro is idle.
  way_t                stored [WAYS_PWC];
  logic [1:0]          fill_way;
  logic [WAYS_PWC-1:0] sweep_match;
  way_t                new_way;
  logic [5:0]          macro_set;
  logic                macro_read;

  assign new_way = '{valid: 1'b1, vmid: request_vmid, tag: request_tag, hpa: request_hpa};

  always_comb begin
    macro_set = set_count;
    if (take_fill) begin
      macro_set = pwc_fill_gpa[5:0];
    end else if (take_lookup) begin
      macro_set = pwc_lookup_gpa[5:0];
    end else if (state == FILL_CHOOSE || state == FILL_WRITE) begin
      macro_set = request_set;
    end
  end

  assign macro_read = take_fill | take_lookup | (state == FILL_CHOOSE) | (state == SWEEP_READ);

  for (genvar m = 0; m < 2; m++) begin : g_sram
    logic                macro_write;
    logic [2*HALF_W-1:0] write_word;

    // Bits above each way's fields are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2*HALF_W-1:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign macro_write = (state == FILL_WRITE) & (fill_way[1] == 1'(m)) | (state == SWEEP_WRITE) | (state == CLEAR);

    always_comb begin
      write_word = '0;
      for (int half = 0; half < 2; half++) begin
        if (state == FILL_WRITE) begin
          write_word[half*HALF_W +: WAY_W] = (fill_way == 2'(2*m + half)) ? new_way : stored[2*m+half];
        end else if (state == SWEEP_WRITE) begin
          write_word[half*HALF_W +: WAY_W] = stored[2*m+half];
          write_word[half*HALF_W + WAY_W - 1] = stored[2*m+half].valid & ~sweep_match[2*m+half];
        end
      end
    end

    vtu_sram_64x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_read | macro_write),
      .we      (macro_write),
      .addr    (macro_set),
      .wdata   (write_word),
      .rdata   (read_word)
    );

    assign stored[2*m] = read_word[WAY_W-1:0];
    assign stored[2*m+1] = read_word[HALF_W +: WAY_W];
  end

  // WAY COMPARE
  logic [WAYS_PWC-1:0] way_equal;
  logic [WAYS_PWC-1:0] way_hit;
  logic [35:0]         hit_hpa;
  logic                pwc_hit;

  always_comb begin
    hit_hpa = '0;
    for (int w = 0; w < WAYS_PWC; w++) begin
      way_equal[w] = stored[w].valid & (stored[w].vmid == request_vmid) & (stored[w].tag == request_tag);
      way_hit[w] = lookup_check & way_equal[w];
      sweep_match[w] = stored[w].vmid == inv_q.vmid;
      hit_hpa |= stored[w].hpa & {36{way_hit[w]}};
    end
  end

  assign pwc_hit = |way_hit;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      pwc_rsp_valid <= 1'b0;
      pwc_rsp_hit <= 1'b0;
    end else begin
      pwc_rsp_valid <= lookup_check;
      pwc_rsp_hit <= pwc_hit;
    end
  end

  always_ff @(posedge clk) begin
    pwc_rsp_hpa <= hit_hpa;
  end

  // PSEUDO-LRU
  // Same tree as the TLB banks: bit 0 points to the less recent pair, bits 1
  // and 2 to the less recent way of ways 0 and 1 and of ways 2 and 3.
  logic [2:0]          plru [SETS_PWC];
  logic [2:0]          plru_read;
  logic [1:0]          victim;
  logic [WAYS_PWC-1:0] invalid;
  logic [1:0]          chosen_way;
  logic                plru_write;
  logic [1:0]          touched_way;

  assign plru_read = plru[request_set];
  assign victim = plru_read[0] ? {1'b1, plru_read[2]} : {1'b0, plru_read[1]};

  // FILL WAY CHOICE
  // The way that holds the same page, else the lowest invalid way, else the
  // victim. It is registered, and the write follows a cycle later.
  always_comb begin
    for (int w = 0; w < WAYS_PWC; w++) begin
      invalid[w] = ~stored[w].valid;
    end
    chosen_way = victim;
    for (int w = WAYS_PWC - 1; w >= 0; w--) begin
      if (invalid[w]) begin
        chosen_way = 2'(w);
      end
    end
    for (int w = WAYS_PWC - 1; w >= 0; w--) begin
      if (way_equal[w]) begin
        chosen_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL_CHOOSE) begin
      fill_way <= chosen_way;
    end
  end

  assign plru_write = pwc_hit | (state == FILL_CHOOSE);
  assign touched_way = (state == FILL_CHOOSE) ? chosen_way : {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS_PWC; s++) begin
      if (rst) begin
        plru[s] <= '0;
      end else if (plru_write && request_set == 6'(s)) begin
        plru[s][0] <= ~touched_way[1];
        if (touched_way[1]) begin
          plru[s][2] <= ~touched_way[0];
        end else begin
          plru[s][1] <= ~touched_way[0];
        end
      end
    end
  end

endmodule
