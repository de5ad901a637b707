# signal pins
# The block's pins keep the places they have had since release 1.1, on which
# chip integration builds. The places were first found by the pin placer
# within regions by interface: pixel input, clk_core and rst_n at the north
# centre, pixel output at the south centre between the curve banks, the
# register file and light source on the west edge and test on the east edge.
# The derivative's were found the same way on its own placement
# (flow/pin_regions.tcl) and then fixed. PIN_PLACES names the layout's table.
source $::env(PIN_PLACES)
