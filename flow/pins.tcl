# signal pins
# Every signal pin keeps the place it has had since release 1.1, on which chip
# integration builds. The places were first found by the pin placer within
# regions by interface: pixel input, clk_core and rst_n at the north centre,
# pixel output at the south centre between the curve banks, the register file
# and light source on the west edge and test on the east edge.
source [file join [file dirname [info script]] pin_places.tcl]
