# Trial arrangement of the derivative: the curve groups staggered, the south
# group at the west end and the north group at the east end, with the
# statistics macros on the free north edge span at the west.
include $(dir $(lastword $(MAKEFILE_LIST)))config_2x1.mk

export CURVE_GROUPS = south:west north:east
# pins found by the pin placer within the spans below
export PIN_PLACES =
export IO_CONSTRAINTS = $(LTM_FLOW)/pin_regions.tcl
export PRE_IO_PLACEMENT_TCL = $(LTM_FLOW)/pin_regions.tcl
export STATS_MACROS = north 0.035 12 MY
# Pixel output in the free south span at the east; the register file and
# light source on the west edge above the south group, test on the east
# edge below the north group.
export PIN_SPANS = pix_in_*:top:0.05:0.35 clk_core:top:0.45:0.55 rst_n:top:0.45:0.55 pix_out_*:bottom:0.65:0.95 \
	apb_*:left:0.37:1 pclk:left:0.37:1 presetn:left:0.37:1 ls_*:left:0.37:1 scan_*:right:0.02:0.63
