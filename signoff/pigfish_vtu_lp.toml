include = "signoff/pigfish_vtu_lp.limits.toml"
design = "design_lp.json"
patience = 3

[files]
synth = "build/flow_lp/synth/pigfish_vtu.v"
def = "build/flow_lp/final.def"
gds = "build/flow_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan enable tree are inserted in the layout; the RTL only declares the ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from pclk flops to clk flops; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "l2_rsp_data[6]", "l2_rsp_data[7]", "l2_rsp_data[48]", "l2_rsp_data[49]", "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]", "l2_rsp_data[54]", "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]", "l2_rsp_data[58]", "l2_rsp_data[59]", "l2_rsp_data[60]", "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[63]"]
reason = "fields that the interface specification ignores: APB byte-address bits 1:0, pprot, write data and strobes above the CTRL byte, CTRL bits 6 to 2, and the ignored bits 6, 7 and 63:48 of a table entry"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_request_q", "u_regs.snap_request_q"]
reason = "four-phase requests of the CTRL transfer and the counter snapshot, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_ack_q", "u_regs.snap_ack_q", "u_regs.shadow_stale_q"]
reason = "acknowledges of the two handshakes and the core's request to resend CTRL, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_count_en_q", "u_regs.ctrl_fill_dis_q", "u_regs.ctrl_pwc_miss_q"]
reason = "CTRL is held while its request is high, because a CTRL write waits for the handshake; the shadow loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_hits_q", "u_regs.held_misses_q", "u_regs.held_walks_q", "u_regs.held_faults_q"]
reason = "counter snapshot held in the core while the acknowledge is high; the APB copy loads on the synchronized acknowledge"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/lp/pigfish_vtu.lef"
built = "build/views/lp/pigfish_vtu.lef"

[[rebuilt]]
committed = "views/lp/pigfish_vtu_*.lib"
built = "build/views/lp/pigfish_vtu_*.lib"

[[rebuilt]]
committed = "views/lp/pigfish_vtu_*.sdc"
built = "build/views/lp/pigfish_vtu_*.sdc"

# The manifest holds the size and checksum of the large views (GDS, DEF,
# netlist, SPEF), which are not kept in git: a rebuild must give them byte for
# byte.
[[rebuilt]]
committed = "views/lp/MANIFEST.txt"
built = "build/views/lp/MANIFEST.txt"
