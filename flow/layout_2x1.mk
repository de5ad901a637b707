# The derivative in the 2:1 outline (LAYOUT=2x1): the block's synthesized
# netlist, laid out at the block's grade (clk_core 889 ps) with its flow
# configuration in flow/config_2x1.mk, in folders of its own.
BUILD_DIR ?= build/ltm_2x1
LAYOUT_CONFIG ?= flow/config_2x1.mk
# set, not defaulted: the block's make exports its own 800 to a sub-make
export CORE_PERIOD_PS = 889
# the block's synthesis, at 800 ps, as the flow exports it
SYNTH_DIR = build/ltm/synth
SIGNOFF_CONFIG = signoff/ltm_2x1.toml
SIGNOFF_OUT ?= $(abspath build/signoff/final_2x1)
VIEWS_DIR ?= views/ltm_2x1
# one grade
HANDOFF_GRADES = 889
HANDOFF_MODEL_PERIOD = 889
FLOORPLAN_FAULT_MACRO = u_curve/u_bank2_0/u_macro
SIGNOFF_GRADES = 889
# its documents
CLOCK_DOC_889 = doc/ltm_2x1/clock_table.rst
PIN_DOC = doc/ltm_2x1/pins.rst
PIN_SLACK_DOC = doc/ltm_2x1/pin_slacks.rst
TIMING_DOC = doc/ltm_2x1/timing_groups.rst
# own checks on its layout; the proofs are of the RTL and run with the block
OWN_CHECKS = outline-check slvt-share clock-tables scan-enable-check
# the spare mapping is the block's (make spare-map)
SPARES_MAPPING = $(abspath build/ltm/spares/mapping.tsv)
PICTURE_DIR = doc/ltm_2x1
# release 1.9's DEFs (run layout_19), which the placed and final checks
# compare
LAYOUT_TITLE = derivative
LAYOUT_RELEASE = release 1.9
PLACED_SHA256 = 488d239ec17edc5073f78b8b5c905832e2fed2fbc4d837eeb08566cfb2b3c7e6
FINAL_SHA256 = ea8b158ba51ec2f46fca5cd909e0b53458eb3c54586e6b1cba90e0740dc1ee91
# the derivative's metal-only trial took release 1.8's final DEF (run
# signoff_2x1_2) as its base, and runs at commit 976781a
METAL_BASE_SHA256 = 7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb
# ECO hold margin and class uncertainties: measured again on the derivative's
# first routed layout (run signoff_2x1_1, make LAYOUT=2x1 eco-compare), where
# the ECO's figure less the sign-off's at the 30 worst FF hold ends was
# -0.05 to +0.87 ps in func and -0.17 to +0.87 ps in shift: +0.75 to +0.87
# at the histogram macros' inputs (the block's macro class: 0.9 ps), +0.24
# at the status crossings (0.6), +0.50 to +0.53 at the light-source outputs,
# +0.08 behind the pixel inputs (1.1), and -0.17 to +0.05 at the scan links;
# no end behind the scan inputs among them (1.6). Every class lies within
# the block's value, so the block's values are the derivative's.
ECO_HOLD_MARGIN = 3.1
ECO_MACRO_HOLD_UNCERTAINTY = 8.9
ECO_CROSSING_HOLD_UNCERTAINTY = 8.6
ECO_PORT_HOLD_UNCERTAINTY = 9.1
ECO_SCAN_PORT_HOLD_UNCERTAINTY = 9.6
