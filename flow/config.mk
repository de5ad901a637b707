LTM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
LTM_FLOW := $(LTM_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = ltm
export DESIGN_NICKNAME = ltm

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(LTM_ROOT)/build/ltm/synth/ltm.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(LTM_ROOT)/constraints/func.sdc

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# setup at the slow corner, hold also at the fast one; the macros have one view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(LTM_FLOW)/setrc.tcl

# floorplan
# 4:1, with the core at 54% of the placed area with macros (19,960 um2 at
# run place_3); the height is a whole number of rows, the width of M1 tracks
export DIE_AREA ?= 0 0 389.88 97.47
export CORE_AREA ?= 1.08 1.08 388.80 96.39
# what the floorplan check holds the outline to: die width over height
# (within 1%), and the utilization band in percent
export OUTLINE_RATIO ?= 4
export UTILIZATION_BAND ?= 51 57
export POST_FLOORPLAN_TCL = $(LTM_FLOW)/scan_swap.tcl
# signal pins: the fixed places of flow/pins.tcl, or with PIN_PLACES empty
# the pin placer within each interface's span (flow/pin_regions.tcl)
export PIN_PLACES ?= $(LTM_FLOW)/pin_places.tcl
export IO_CONSTRAINTS ?= $(LTM_FLOW)/pins.tcl
# pin spans by interface: port pattern, die edge, and the span along the edge
# as fractions of its length (the floorplan check reads them too); the first
# pattern that a port matches counts
export PIN_SPANS ?= pix_in_*:top:0.3:0.7 clk_core:top:0.3:0.7 rst_n:top:0.3:0.7 pix_out_*:bottom:0.3:0.7 \
	apb_*:left:0:1 pclk:left:0:1 presetn:left:0:1 ls_*:left:0:1 scan_*:right:0:1
# divider counter, reset sequencer and reset synchronizers stay off the chains,
# and so do the spare flops, whose clocks are tied. The ls_clk register stays
# off too: it is held at 0 through shift and capture, so the block leaves
# shift with ls_clk low until the quarter domain leaves reset.
export UNSCANNED_REGISTERS = u_clk_rst/core_phase* u_clk_rst/quarter_seen* u_clk_rst/domain_reset* u_clk_rst/ls_clk_q* u_clk_rst/u_sync_* spare_*_dff*

# macros
export MACRO_PLACEMENT_TCL = $(LTM_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The arrangement (flow/macros.tcl, and the floorplan check): the curve
# groups' edges and places along them, the banks' orientations by edge, the
# channel in each bank, the least space between the two groups (the block's
# capture column between curves 3 and 4), and the statistics macros' edge,
# start as a fraction of the core width, gap in um and orientation.
export CURVE_GROUPS ?= south:west south:east
export CURVE_ORIENTS ?= south:R180:MX north:MY:R0
export CURVE_CHANNEL_UM ?= 18
export CURVE_GROUP_GAP_UM ?= 20
export STATS_MACROS ?= north 0.22 12 MY

# power grid
export PDN_TCL = $(LTM_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY ?= 0.50
export PRE_IO_PLACEMENT_TCL ?= $(LTM_FLOW)/pins.tcl
export TNS_END_PERCENT = 100
# scan stitch and spare groups after global placement
export POST_GLOBAL_PLACE_TCL = $(LTM_FLOW)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(LTM_FLOW)/spares_fix.tcl

# spare groups for metal-only changes
# 50 groups of 13 cells, and 30 in the four nearest the solver, are about 2%
# of the standard cells. Every cell and port lies within 22 um of a group at
# global placement, which leaves 8 um of the 30 um aim for legalization and
# later moves: repair moved a scan input buffer 29 um on the first layout
# with spares (run spares_1). The groups nearest the slew-filter
# registers carry the gates that the planned change of the solver's rising
# step maps to (spare cell description).
export SPARE_GROUPS = 50
export SPARE_SOLVER_GROUPS = 4
export SPARE_SOLVER_EXTRA = nor 10 nand 3 inv 2
export SPARE_REACH_UM = 22

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(LTM_FLOW)/cts.tcl
# Clusters of up to 40 registers and no buffer below BUFx6f keep the tree
# to about 330 ps. The slow library sizes the buffers. CTS_TOOL_ARGS adds the
# tree builder's own limits on slew and skew.
export CTS_ARGS = -buf_list "BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
	-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -apply_ndr none -sink_clustering_size 40 $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# setup and design rules are repaired after the tree and in the ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
# Hold is repaired once, in the ECO stage on the routed layout, one corner at
# a time (flow.mk). Before routing the flow can't judge it within a useful
# margin: from the tree to the routed layout, hold slack at FF fell by up to
# 8.9 ps (run release_1), gated branches came out up to 30 ps later than
# their estimate, and with both corners in one session the divided clocks and
# ls_clk are misjudged by tens of ps (run eco_1).
export POST_CTS_TCL = $(LTM_FLOW)/post_cts.tcl
# The delay buffers in front of the solver's curve-write leaves aim at the
# write registers' latest estimate itself, as the derivative's do. At 10 ps
# beyond it the curve-write registers came out at 338.8 ps at SS and
# clk_quarter's skew at 80.0 ps on the first layout of the mended netlist,
# so those hold paths are left to the ECO stage.
export CLOCK_WRITE_LAG_PS = 0
export LTM_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1
