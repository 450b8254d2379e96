// Pigfish-VTU, the nested two-stage vector translation unit.
module pigfish_vtu
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // REQUEST LINK
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [7:0]           req_tag,
  input  logic [47:0]          req_vaddr,
  input  logic [31:0]          req_stride,
  input  logic [6:0]           req_count,
  input  logic [1:0]           req_esize,
  input  logic                 req_store,
  input  logic                 req_user,

  // TRANSLATION LINK
  output logic                 xlat_valid,
  input  logic                 xlat_ready,
  output logic [LANES-1:0]     xlat_lane_valid,
  output logic [8*LANES-1:0]   xlat_tag,
  output logic [6*LANES-1:0]   xlat_page,
  output logic [36*LANES-1:0]  xlat_ppn,
  output logic [4*LANES-1:0]   xlat_attr,
  output logic [2*LANES-1:0]   xlat_fault,
  output logic [LANES-1:0]     xlat_last,

  // CONTEXT LINK
  input  logic                 ctx_valid,
  output logic                 ctx_ready,
  input  logic [15:0]          ctx_vmid,
  input  logic [15:0]          ctx_asid,
  input  logic [35:0]          ctx_groot,
  input  logic [35:0]          ctx_hroot,

  // INVALIDATION LINK
  input  logic                 inv_valid,
  output logic                 inv_ready,
  input  logic [2:0]           inv_kind,
  input  logic [15:0]          inv_vmid,
  input  logic [15:0]          inv_asid,
  input  logic [35:0]          inv_vpn,

  // DISPATCH CREDITS
  output logic                 disp_credit_valid,
  output logic [2:0]           disp_credit_count,

  // L2 PORT
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic [47:3]          l2_req_addr,
  output logic [2:0]           l2_req_id,
  input  logic                 l2_rsp_valid,
  output logic                 l2_rsp_ready,
  input  logic [2:0]           l2_rsp_id,
  input  logic [63:0]          l2_rsp_data,
  input  logic                 l2_rsp_err,

  // APB
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // CORE RESET
  logic rst_n_sync;
  logic rst;

  vtu_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = !rst_n_sync;

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // SPLITTER
  logic [VMID_W-1:0]            ctx_vmid_q;
  logic [ASID_W-1:0]            ctx_asid_q;
  logic [35:0]                  ctx_groot_q;
  logic [35:0]                  ctx_hroot_q;
  inv_t                         inv_q;
  logic                         inv_accept;
  logic                         walk_hold;
  logic                         pwc_sweep_start;
  logic                         pwc_clear_start;
  logic                         dec_valid;
  logic [ENTRY_W-1:0]           dec_entry;
  op_t                          dec_op;
  logic [PCOUNT_W-1:0]          dec_pages;
  logic                         dec_malformed;
  bank_cmd_e                    gen_cmd;
  logic [LANES-1:0]             gen_lane_valid;
  logic [LANES-1:0][VPN_W-1:0]  gen_vpn;
  logic [LANES-1:0][1:0]        gen_bank;
  logic [LANES-1:0][PAGE_W-1:0] gen_page;
  logic [ENTRY_W-1:0]           gen_entry;
  logic [7:0]                   gen_tag;
  logic                         gen_store;
  logic                         gen_user;
  logic                         gen_malformed;
  logic [SET_W-1:0]             gen_set;
  logic                         fill_ack;
  logic                         credit_init;

  logic [ENTRY_W-1:0]           pvt_offer_entry;
  logic                         pvt_offer_ok;
  logic                         pvt_empty;
  logic                         walk_idle;
  logic                         pwc_busy;
  logic                         fill_valid;
  logic [VPN_W-1:0]             fill_vpn;
  logic                         hole_req;
  logic [3:0]                   outq_count;
  logic                         shadow_ready;
  logic                         credit_init_done;

  vtu_splitter #(
    .LANES (LANES)
  ) u_splitter (
    .clk              (clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_tag          (req_tag),
    .req_vaddr        (req_vaddr),
    .req_stride       (req_stride),
    .req_count        (req_count),
    .req_esize        (req_esize),
    .req_store        (req_store),
    .req_user         (req_user),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_vmid         (ctx_vmid),
    .ctx_asid         (ctx_asid),
    .ctx_groot        (ctx_groot),
    .ctx_hroot        (ctx_hroot),
    .inv_valid        (inv_valid),
    .inv_ready        (inv_ready),
    .inv_kind         (inv_kind),
    .inv_vmid         (inv_vmid),
    .inv_asid         (inv_asid),
    .inv_vpn          (inv_vpn),
    .pvt_offer_entry  (pvt_offer_entry),
    .pvt_offer_ok     (pvt_offer_ok),
    .pvt_empty        (pvt_empty),
    .walk_idle        (walk_idle),
    .pwc_busy         (pwc_busy),
    .fill_valid       (fill_valid),
    .hole_req         (hole_req),
    .outq_count       (outq_count),
    .shadow_ready     (shadow_ready),
    .credit_init_done (credit_init_done),
    .ctx_vmid_q       (ctx_vmid_q),
    .ctx_asid_q       (ctx_asid_q),
    .ctx_groot_q      (ctx_groot_q),
    .ctx_hroot_q      (ctx_hroot_q),
    .inv_q            (inv_q),
    .inv_accept       (inv_accept),
    .walk_hold        (walk_hold),
    .pwc_sweep_start  (pwc_sweep_start),
    .pwc_clear_start  (pwc_clear_start),
    .dec_valid        (dec_valid),
    .dec_entry        (dec_entry),
    .dec_op           (dec_op),
    .dec_pages        (dec_pages),
    .dec_malformed    (dec_malformed),
    .gen_cmd          (gen_cmd),
    .gen_lane_valid   (gen_lane_valid),
    .gen_vpn          (gen_vpn),
    .gen_page         (gen_page),
    .gen_entry        (gen_entry),
    .gen_tag          (gen_tag),
    .gen_store        (gen_store),
    .gen_user         (gen_user),
    .gen_malformed    (gen_malformed),
    .gen_set          (gen_set),
    .fill_ack         (fill_ack),
    .credit_init      (credit_init)
  );

  // LANE-TO-BANK CROSSBAR
  bank_cmd_e [BANKS-1:0]       bank_cmd;
  logic [BANKS-1:0][SET_W-1:0] bank_set;
  logic [BANKS-1:0][TAG_W-1:0] bank_tag;

  vtu_lane_xbar #(
    .LANES (LANES)
  ) u_lane_xbar (
    .gen_cmd        (gen_cmd),
    .gen_lane_valid (gen_lane_valid),
    .gen_vpn        (gen_vpn),
    .gen_set        (gen_set),
    .fill_vpn       (fill_vpn),
    .bank_cmd       (bank_cmd),
    .bank_set       (bank_set),
    .bank_tag       (bank_tag)
  );

  // TLB BANKS
  logic                   fill_global;
  logic [1:0]             fill_size;
  xlat_data_t             fill_data;
  logic [BANKS-1:0]       res_valid;
  logic [BANKS-1:0]       res_hit;
  xlat_data_t [BANKS-1:0] res_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vtu_tlb_bank #(
      .BANK (b)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .cmd         (bank_cmd[b]),
      .set         (bank_set[b]),
      .tag         (bank_tag[b]),
      .vmid        (ctx_vmid_q),
      .asid        (ctx_asid_q),
      .fill_global (fill_global),
      .fill_size   (fill_size),
      .fill_data   (fill_data),
      .sweep       (inv_q),
      .res_valid   (res_valid[b]),
      .res_hit     (res_hit[b]),
      .res_data    (res_data[b])
    );
  end

  // BANK-TO-LANE CROSSBAR
  logic                         mrg_valid;
  logic [LANES-1:0]             mrg_lane_valid;
  lane_xlat_t [LANES-1:0]       mrg_lane;
  logic                         miss_valid;
  logic [ENTRY_W-1:0]           miss_entry;
  logic [LANES-1:0]             miss_lane_valid;
  logic [LANES-1:0][PAGE_W-1:0] miss_page;
  logic [2:0]                   hit_count;
  logic [2:0]                   miss_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      gen_bank[lane] = gen_vpn[lane][1:0];
    end
  end

  vtu_return_xbar #(
    .LANES (LANES)
  ) u_return_xbar (
    .clk             (clk),
    .rst             (rst),
    .gen_cmd         (gen_cmd),
    .gen_lane_valid  (gen_lane_valid),
    .gen_bank        (gen_bank),
    .gen_page        (gen_page),
    .gen_entry       (gen_entry),
    .gen_tag         (gen_tag),
    .gen_store       (gen_store),
    .gen_user        (gen_user),
    .gen_malformed   (gen_malformed),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_data        (res_data),
    .mrg_valid       (mrg_valid),
    .mrg_lane_valid  (mrg_lane_valid),
    .mrg_lane        (mrg_lane),
    .miss_valid      (miss_valid),
    .miss_entry      (miss_entry),
    .miss_lane_valid (miss_lane_valid),
    .miss_page       (miss_page),
    .hit_count       (hit_count),
    .miss_count      (miss_count)
  );

  // OUTPUT QUEUE
  logic                   ret_valid;
  logic                   ret_ready;
  logic [LANES-1:0]       ret_lane_valid;
  lane_xlat_t [LANES-1:0] ret_lane;
  logic [ENTRIES-1:0]     entry_free;
  logic [2:0]             fault_count;

  vtu_xlat_out #(
    .LANES (LANES)
  ) u_xlat_out (
    .clk               (clk),
    .rst               (rst),
    .mrg_valid         (mrg_valid),
    .mrg_lane_valid    (mrg_lane_valid),
    .mrg_lane          (mrg_lane),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_lane_valid    (ret_lane_valid),
    .ret_lane          (ret_lane),
    .dec_valid         (dec_valid),
    .dec_entry         (dec_entry),
    .dec_pages         (dec_pages),
    .credit_init       (credit_init),
    .xlat_valid        (xlat_valid),
    .xlat_ready        (xlat_ready),
    .xlat_lane_valid   (xlat_lane_valid),
    .xlat_tag          (xlat_tag),
    .xlat_page         (xlat_page),
    .xlat_ppn          (xlat_ppn),
    .xlat_attr         (xlat_attr),
    .xlat_fault        (xlat_fault),
    .xlat_last         (xlat_last),
    .disp_credit_valid (disp_credit_valid),
    .disp_credit_count (disp_credit_count),
    .entry_free        (entry_free),
    .outq_count        (outq_count),
    .hole_req          (hole_req),
    .credit_init_done  (credit_init_done),
    .fault_count       (fault_count)
  );

  // PENDING-VECTOR TABLE
  logic               alloc_valid;
  logic [VPN_W-1:0]   alloc_vpn;
  logic [ENTRY_W-1:0] alloc_entry;
  logic [PAGE_W-1:0]  alloc_page;
  logic               alloc_grant;
  logic [SLOT_W-1:0]  alloc_slot;
  logic               done_valid;
  logic [SLOT_W-1:0]  done_slot;
  walk_result_t       done_result;
  logic               done_ack;

  vtu_pvt #(
    .LANES (LANES)
  ) u_pvt (
    .clk             (clk),
    .rst             (rst),
    .req_ready       (req_ready),
    .dec_valid       (dec_valid),
    .dec_entry       (dec_entry),
    .dec_op          (dec_op),
    .dec_pages       (dec_pages),
    .dec_malformed   (dec_malformed),
    .pvt_offer_entry (pvt_offer_entry),
    .pvt_offer_ok    (pvt_offer_ok),
    .pvt_empty       (pvt_empty),
    .miss_valid      (miss_valid),
    .miss_entry      (miss_entry),
    .miss_lane_valid (miss_lane_valid),
    .miss_page       (miss_page),
    .entry_free      (entry_free),
    .alloc_valid     (alloc_valid),
    .alloc_vpn       (alloc_vpn),
    .alloc_entry     (alloc_entry),
    .alloc_page      (alloc_page),
    .alloc_grant     (alloc_grant),
    .alloc_slot      (alloc_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_result     (done_result),
    .done_ack        (done_ack),
    .ret_valid       (ret_valid),
    .ret_lane_valid  (ret_lane_valid),
    .ret_lane        (ret_lane),
    .ret_ready       (ret_ready)
  );

  // WALK SEQUENCER
  logic               ctrl_count_en;
  logic               ctrl_fill_dis;
  logic               walk_done;
  logic               pwc_lookup_valid;
  logic [VPN_W-1:0]   pwc_lookup_gpa;
  logic               pwc_lookup_ready;
  logic               pwc_rsp_valid;
  logic               pwc_rsp_hit;
  logic [PPN_W-1:0]   pwc_rsp_hpa;
  logic               pwc_fill_valid;
  logic [VPN_W-1:0]   pwc_fill_gpa;
  logic [PPN_W-1:0]   pwc_fill_hpa;
  logic               pwc_fill_ready;

  vtu_walker u_walker (
    .clk              (clk),
    .rst              (rst),
    .ctx_vmid         (ctx_vmid_q),
    .ctx_asid         (ctx_asid_q),
    .ctx_groot        (ctx_groot_q),
    .ctx_hroot        (ctx_hroot_q),
    .walk_hold        (walk_hold),
    .inv_accept       (inv_accept),
    .ctrl_fill_dis    (ctrl_fill_dis),
    .alloc_valid      (alloc_valid),
    .alloc_vpn        (alloc_vpn),
    .alloc_entry      (alloc_entry),
    .alloc_page       (alloc_page),
    .alloc_grant      (alloc_grant),
    .alloc_slot       (alloc_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_result      (done_result),
    .done_ack         (done_ack),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_ready     (l2_rsp_ready),
    .l2_rsp_id        (l2_rsp_id),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_err       (l2_rsp_err),
    .pwc_lookup_valid (pwc_lookup_valid),
    .pwc_lookup_gpa   (pwc_lookup_gpa),
    .pwc_lookup_ready (pwc_lookup_ready),
    .pwc_rsp_valid    (pwc_rsp_valid),
    .pwc_rsp_hit      (pwc_rsp_hit),
    .pwc_rsp_hpa      (pwc_rsp_hpa),
    .pwc_fill_valid   (pwc_fill_valid),
    .pwc_fill_gpa     (pwc_fill_gpa),
    .pwc_fill_hpa     (pwc_fill_hpa),
    .pwc_fill_ready   (pwc_fill_ready),
    .fill_valid       (fill_valid),
    .fill_vpn         (fill_vpn),
    .fill_global      (fill_global),
    .fill_size        (fill_size),
    .fill_data        (fill_data),
    .fill_ack         (fill_ack),
    .walk_idle        (walk_idle),
    .walk_done        (walk_done)
  );

  // PARTIAL-WALK CACHE
  vtu_pwc u_pwc (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vmid             (ctx_vmid_q),
    .pwc_lookup_valid (pwc_lookup_valid),
    .pwc_lookup_gpa   (pwc_lookup_gpa),
    .pwc_lookup_ready (pwc_lookup_ready),
    .pwc_rsp_valid    (pwc_rsp_valid),
    .pwc_rsp_hit      (pwc_rsp_hit),
    .pwc_rsp_hpa      (pwc_rsp_hpa),
    .pwc_fill_valid   (pwc_fill_valid),
    .pwc_fill_gpa     (pwc_fill_gpa),
    .pwc_fill_hpa     (pwc_fill_hpa),
    .pwc_fill_ready   (pwc_fill_ready),
    .sweep_start      (pwc_sweep_start),
    .inv_q            (inv_q),
    .clear_start      (pwc_clear_start),
    .pwc_busy         (pwc_busy)
  );

  // APB REGISTERS
  vtu_apb_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst           (rst),
    .hit_count     (hit_count),
    .miss_count    (miss_count),
    .walk_done     (walk_done),
    .fault_count   (fault_count),
    .ctrl_count_en (ctrl_count_en),
    .ctrl_fill_dis (ctrl_fill_dis),
    .shadow_ready  (shadow_ready)
  );

endmodule
