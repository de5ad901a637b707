include = "signoff/ltm_2x1.limits.toml"
name = "ltm_2x1"
design = "designs/ltm_2x1.json"
# the derivative: the block's synthesized netlist laid out again in a 2:1
# outline, at the block's grade only (clk_core at 1.125 GHz). Its design file
# is the block's with its own flow configuration (flow/grade_design.py); its
# layout, views and sign-off output have folders of their own.

[files]
synth = "build/ltm_2x1/results/1_2_yosys.v"
def = "build/ltm_2x1/results/6_final.def"
gds = "build/ltm_2x1/results/6_final.gds"

[[rebuilt]]
committed = "views/ltm_2x1/*.lib"
built = "build/ltm_2x1/handoff/*.lib"

[[rebuilt]]
committed = "views/ltm_2x1/ltm.lef"
built = "build/ltm_2x1/handoff/ltm.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "889" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_mode and scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; transparent while their clock is low, they hold the last bit of the earlier tree for half a shift period"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the register file decodes word addresses and ignores the protection type, as the interface specification states for the APB port"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack", "u_regs.status_req"]
reason = "toggles of the configuration and status handshakes from the core into pclk, through the two-stage synchronizers u_sync_cfg_ack and u_sync_status_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.status_ack"]
gated_by = ["u_clk_rst.domain_reset"]
reason = "toggles of the configuration and status handshakes from pclk into the core, through u_sync_cfg_req and u_sync_status_ack; the core side clears them while the reset sequencer holds the core domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
reason = "configuration words held in pclk and taken into the core by the clock gate u_gate_cfg, whose enable follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_*"]
reason = "status words held in the core and taken into pclk where the synchronized status request differs from the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, asserted at once and released through the reset synchronizers u_sync_rst_core, u_sync_rst_pclk, u_sync_core_pclk and u_sync_pclk_core"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst.domain_reset"]
reason = "the reset sequencer holds the pclk side of the handshakes until the core domains leave reset, through the reset synchronizer u_sync_core_pclk"
