// Lane-to-bank request crossbar of the GEN stage.
module vtu_lane_xbar
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  bank_cmd_e                       gen_cmd,
  input  logic [LANES-1:0]                gen_lane_valid,
  input  logic [LANES-1:0][VPN_W-1:0]     gen_vpn,
  input  logic [SET_W-1:0]                gen_set,
  input  logic [VPN_W-1:0]                fill_vpn,
  output bank_cmd_e [BANKS-1:0]           bank_cmd,
  output logic [BANKS-1:0][SET_W-1:0]     bank_set,
  output logic [BANKS-1:0][TAG_W-1:0]     bank_tag
);

  // LANE SELECT
  // A group holds at most one page per bank, so the lanes are merged by AND-OR.
  logic [BANKS-1:0][LANES-1:0] lane_select;
  logic [BANKS-1:0][SET_W-1:0] lookup_set;
  logic [BANKS-1:0][TAG_W-1:0] lookup_tag;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_set[b] = '0;
      lookup_tag[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_select[b][l] = gen_lane_valid[l] && gen_vpn[l][1:0] == b[1:0];
        lookup_set[b] |= gen_vpn[l][8:2] & {SET_W{lane_select[b][l]}};
        lookup_tag[b] |= gen_vpn[l][35:9] & {TAG_W{lane_select[b][l]}};
      end
    end
  end

  // BANK COMMANDS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_cmd[b] = CMD_IDLE;
      bank_set[b] = '0;
      bank_tag[b] = '0;
      case (gen_cmd)
        CMD_LOOKUP: begin
          if (|lane_select[b]) begin
            bank_cmd[b] = CMD_LOOKUP;
          end
          bank_set[b] = lookup_set[b];
          bank_tag[b] = lookup_tag[b];
        end
        CMD_FILL_READ, CMD_FILL_WRITE: begin
          if (fill_vpn[1:0] == b[1:0]) begin
            bank_cmd[b] = gen_cmd;
          end
          bank_set[b] = fill_vpn[8:2];
          bank_tag[b] = fill_vpn[35:9];
        end
        CMD_SWEEP_READ, CMD_SWEEP_WRITE, CMD_CLEAR: begin
          bank_cmd[b] = gen_cmd;
          bank_set[b] = gen_set;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
