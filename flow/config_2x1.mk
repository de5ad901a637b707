# The derivative: the block's netlist laid out again in a 2:1 outline at the
# block's grade (flow/layout_2x1.mk). Every setting is the block's
# (flow/config.mk) but those set below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline 2:1 at 54% of the block's measured placed area with macros
# (20,140 um2: 54.5% of the block's core at placement, release 1.7), so the
# core is about 37,300 um2. The core is 504 rows high and 5,080 sites wide,
# and the die 276.48 x 138.24 um (38,220 um2).
export DIE_AREA = 0 0 276.48 138.24
export CORE_AREA = 1.08 1.08 275.40 137.16
export OUTLINE_RATIO = 2

# arrangement (chosen over the staggered trial, flow/config_2x1_staggered.mk;
# the specification gives the reasons): the curve groups face a middle band
# from the south and north edges, one above the other at the east end, and
# the statistics macros stand beside the north group at the west end
export CURVE_GROUPS = south:east north:east
export STATS_MACROS = north 0.035 12 MY

# pins: found by the pin placer within each interface's span on the
# placement of run floorplan_2x1_a (flow/pin_regions.tcl), then fixed
export PIN_PLACES = $(LTM_FLOW)/pin_places_2x1.tcl
# Pixel input over the statistics macros at the north-west, clk_core and
# rst_n at the north centre, pixel output in the free south span at the
# west, register file and light source on the west edge, test on the east
# edge within the band between the curve groups.
export PIN_SPANS = pix_in_*:top:0.05:0.35 clk_core:top:0.45:0.55 rst_n:top:0.45:0.55 pix_out_*:bottom:0.05:0.35 \
	apb_*:left:0:1 pclk:left:0:1 presetn:left:0:1 ls_*:left:0:1 scan_*:right:0.37:0.63

# clock tree: the delay buffers in front of the solver's curve-write leaves
# (tree step, curve writes) drive leaves of up to 40 registers spread wider
# than the block's; as BUFx4 they reached 66.2 ps of clock slew at TT, over
# the 60 ps limit (run signoff_2x1_1). A BUFx6f drives the registers, and
# up to three BUFx4 in front of it give the lag. The lag aim is the write
# registers' latest estimate itself: at the block's 10 ps beyond it, the
# third BUFx4 took the solver's registers to 315.1 ps at SS routed and
# clk_quarter's skew to 85.7 ps, over the 80 ps limit (run tree_2x1_3); at
# 0 ps the skew was 76.9 ps, the clock slew at TT 55.6 ps at most, and the
# ECO added 148 cells against 147 (run tree_2x1_4).
export CLOCK_WRITE_LAG_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_WRITE_LAG_MAX = 4
export CLOCK_WRITE_LAG_PS = 0
