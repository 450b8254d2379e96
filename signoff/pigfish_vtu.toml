include = "signoff/pigfish_vtu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pigfish_vtu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
from = ["u_regs.ctrl_count_en_q", "u_regs.ctrl_fill_dis_q"]
reason = "CTRL is held while its request is high, because a CTRL write waits for the handshake; the shadow loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_hits_q", "u_regs.held_misses_q", "u_regs.held_walks_q", "u_regs.held_faults_q"]
reason = "counter snapshot held in the core while the acknowledge is high; the APB copy loads on the synchronized acknowledge"
