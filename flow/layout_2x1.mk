# The derivative in the 2:1 outline (LAYOUT=2x1): the block's synthesized
# netlist, laid out at the block's grade (clk_core 889 ps) with its flow
# configuration in flow/config_2x1.mk, in folders of its own.
BUILD_DIR ?= build/ltm_2x1
LAYOUT_CONFIG ?= flow/config_2x1.mk
export CORE_PERIOD_PS ?= 889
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
