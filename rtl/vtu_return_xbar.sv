// Bank-to-lane result crossbar and permission check of the MRG stage.
module vtu_return_xbar
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // GEN STAGE
  input  bank_cmd_e                     gen_cmd,
  input  logic [LANES-1:0]              gen_lane_valid,
  input  logic [LANES-1:0][1:0]         gen_bank,
  input  logic [LANES-1:0][PAGE_W-1:0]  gen_page,
  input  logic [ENTRY_W-1:0]            gen_entry,
  input  logic [7:0]                    gen_tag,
  input  logic                          gen_store,
  input  logic                          gen_user,
  input  logic                          gen_malformed,

  // BANK RESULTS
  input  logic [BANKS-1:0]              res_valid,
  input  logic [BANKS-1:0]              res_hit,
  input  xlat_data_t [BANKS-1:0]        res_data,

  // HITS AND FAULTS
  output logic                          mrg_valid,
  output logic [LANES-1:0]              mrg_lane_valid,
  output lane_xlat_t [LANES-1:0]        mrg_lane,

  // MISSES
  output logic                          miss_valid,
  output logic [ENTRY_W-1:0]            miss_entry,
  output logic [LANES-1:0]              miss_lane_valid,
  output logic [LANES-1:0][PAGE_W-1:0]  miss_page,

  // COUNTS
  output logic [2:0]                    hit_count,
  output logic [2:0]                    miss_count
);

  typedef struct packed {
    logic                         lookup;
    logic                         malformed;
    logic [LANES-1:0]             lane_valid;
    logic [LANES-1:0][1:0]        bank;
    logic [LANES-1:0][PAGE_W-1:0] page;
    logic [ENTRY_W-1:0]           entry;
    logic [7:0]                   tag;
    logic                         store;
    logic                         user;
  } stage_t;

  // CMP AND MRG STAGES
  stage_t gen_stage;
  stage_t cmp_stage;
  stage_t mrg_stage;

  always_comb begin
    gen_stage.lookup = gen_cmd == CMD_LOOKUP;
    gen_stage.malformed = gen_malformed;
    gen_stage.lane_valid = (gen_cmd == CMD_LOOKUP || gen_malformed) ? gen_lane_valid : '0;
    gen_stage.bank = gen_bank;
    gen_stage.page = gen_page;
    gen_stage.entry = gen_entry;
    gen_stage.tag = gen_tag;
    gen_stage.store = gen_store;
    gen_stage.user = gen_user;
  end

  always_ff @(posedge clk) begin
    cmp_stage <= gen_stage;
    mrg_stage <= cmp_stage;
    if (rst) begin
      cmp_stage.lookup <= 1'b0;
      cmp_stage.malformed <= 1'b0;
      cmp_stage.lane_valid <= '0;
      mrg_stage.lookup <= 1'b0;
      mrg_stage.malformed <= 1'b0;
      mrg_stage.lane_valid <= '0;
    end
  end

  // LANE RESULTS
  logic [LANES-1:0] hit_lane;
  logic [LANES-1:0] miss_lane;
  xlat_data_t       lane_data;
  logic [1:0]       lane_fault;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data = res_data[mrg_stage.bank[lane]];
      hit_lane[lane] = mrg_stage.lookup && mrg_stage.lane_valid[lane]
                       && res_valid[mrg_stage.bank[lane]] && res_hit[mrg_stage.bank[lane]];
      miss_lane[lane] = mrg_stage.lookup && mrg_stage.lane_valid[lane] && !hit_lane[lane];

      if (mrg_stage.malformed) begin
        lane_fault = FAULT_ACCESS;
      end else begin
        lane_fault = access_fault(lane_data.perm, mrg_stage.store, mrg_stage.user);
      end

      mrg_lane_valid[lane] = hit_lane[lane] || (mrg_stage.malformed && mrg_stage.lane_valid[lane]);
      mrg_lane[lane].entry = mrg_stage.entry;
      mrg_lane[lane].tag = mrg_stage.tag;
      mrg_lane[lane].page = mrg_stage.page[lane];
      mrg_lane[lane].fault = lane_fault;
      mrg_lane[lane].ppn = lane_fault == FAULT_NONE ? lane_data.ppn : '0;
      mrg_lane[lane].attr = lane_fault == FAULT_NONE ? lane_data.attr : '0;
    end
  end

  assign mrg_valid = |mrg_lane_valid;
  assign miss_valid = |miss_lane;
  assign miss_entry = mrg_stage.entry;
  assign miss_lane_valid = miss_lane;
  assign miss_page = mrg_stage.page;

  always_comb begin
    hit_count = '0;
    miss_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit_count = hit_count + {2'd0, hit_lane[lane]};
      miss_count = miss_count + {2'd0, miss_lane[lane]};
    end
  end

endmodule
