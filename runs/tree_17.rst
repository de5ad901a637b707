Clock trunks and memory feeds on the speed-grade layout
=======================================================

Runs tree_1 to tree_3 rework the tree step of ``flow/post_cts.tcl`` on the
release 1.6 netlist, floorplan and constraints. Each full run is ``make final
NUM_CORES=4`` and is measured on its routed layout after the ECO stage with
``make clock-table-routed``, ``make hold-buffers hold-causes`` and ``make
clock-power``, all with 4 threads. Run tree_1 is the flow of commit ab32ba1;
its final DEF equals that of the earlier dry run, whose hold-buffer table it
therefore shares. Runs tree_2 and tree_3 are the flow of commit 3d9e696, tree_2
with one threshold of 63 ps for every trunk end and tree_3 as committed.

Cause
-----

The 22 trunk ends over the tree's 70 ps aim at SS lay on two nets. Sixteen
are the clock pins of the ``u_zone/g_col[even].u_icg1`` gates on the
``clk_half`` net ``clknet_leaf_2__11358_`` (73.4 to 76.0 ps), whose driver was
already a BUFx16f, the largest buffer the step would choose, so its own check
fired and changed nothing. The other six lie on ``clknet_2_0__f__11338_``, the
``clk_core`` trunk below the root, which reached 260 um across the die from a
BUFx16f in its middle (74.2 to 100.4 ps).

The late curve banks come from the split of the trunk step. The memory feeds
of banks 2_1, 3_0 and 3_1 hung a level above their leaf on a net east of the
die centre. The split cut that net at its widest gap, which left the three
feeds alone behind the copy and the BUFx2 in front of it, one stage more than
the other banks, and the copy's input hung on the far end of the ``clk_core``
trunk, which made that trunk worse. The banks came out 7.5 to 13.0 ps after
the mean at SS and 9.3 to 13.9 ps after it at FF.

The memories of ``u_hist`` and ``u_zone/u_mem_even`` hang on
``clkbuf_leaf_0__11358_``, whose 195 ``u_hist`` and ``u_zone`` registers are
themselves the earliest of ``clk_half`` at SS (256 to 260 ps against a mean
of 281 ps). The pins sit only 2 to 6 ps ahead of those registers, and these
registers launch the macro inputs, so a later pin costs hold at the inputs.

Change
------

The trunk step of commit 3d9e696 splits a ``clk_core`` or ``pclk`` trunk over
the aim when its driver is a BUFx16f or its loads span more than 150 um. The
cut goes where the wider group spans least, the copy takes the far group from
its centre straight off the net above, with no buffer in front, and the
driver moves halfway towards its own group. Other trunk drivers are sized up
to BUFx24, and a split is never fed from a root mux. The threshold comes from
run tree_1: at the 44 buffer inputs estimated over 50 ps, the routed slew at
SS came out 1.7 to 15.4 ps under the tree step's estimate, and at the 37 gate
clock pins from 7.5 ps under to 6.6 ps over it. A buffer input is judged at
70 ps and a gate pin at its estimate plus 7 ps. Run tree_2 used 63 ps for
every end and sized more drivers further, at 13.2 uW over release 1.6 against
6.8 uW in run tree_3.

The memory feeds are tapped after the trunks are sized. Each goes on the
net above its leaf or a level higher, whichever brings its pin nearer 10 ps
ahead of the domain's mean at the estimate, and a later tap is never taken.
Because the trunk work brought the ``clk_core`` registers earlier against
the divided clocks, one BUFx4 above ``clkbuf_1_0_0__11338_`` restores
the domain's mean. Without it the crossing step delayed 39 registers (run
tree_2b) where it had delayed 2.

Results
-------

Routed layout after the ECO stage, sign-off extraction, SS unless stated:

================================  ==================  ===================  ===================
Figure                            tree_1 (rel. 1.6)   tree_2               tree_3
================================  ==================  ===================  ===================
trunk ends over 70 ps             22, worst 100.4     0, worst 69.0        0, worst 68.7
clk_core latency, skew            237.2-295.7, 58.6   243.0-307.4, 64.4    240.2-305.8, 65.6
clk_half latency, skew            250.6-302.0, 51.4   251.8-303.2, 51.3    251.3-302.9, 51.5
clk_half registers only           256.0-302.0, 46.1   257.1-303.2, 46.1    256.7-302.9, 46.2
clk_quarter latency, skew         265.0-328.1, 63.1   262.9-324.7, 61.8    261.8-324.3, 62.5
core to quarter skew, max         58.8                58.2                 49.5
func FF hold, ECO before / after  -25.9 / +4.1        -22.0 / +4.1         -21.5 / +4.1
clock-tree power at TT, mW        0.8864              0.8996               0.8932
================================  ==================  ===================  ===================

Release 1.6's own layout measures 0.8864 mW at TT as well. Its tree is the
same as that of run tree_1.

Memory clock pins against their domain's mean, ps:

==============================  ============  ============  ============
Pin                             1.5 SS / FF   1.6 SS / FF   tree_3 SS / FF
==============================  ============  ============  ============
u_curve/u_bank0_0 clk           -1.6 / +4.6   -15.1 / -3.5  -10.2 / +1.0
u_curve/u_bank0_1 clk           -2.0 / +4.0   -16.3 / -4.6  -11.7 / -0.3
u_curve/u_bank1_0 clk           -15.2 / -7.5  -11.2 / -2.1  -18.7 / -9.2
u_curve/u_bank1_1 clk           -19.2 / -11.0 -13.3 / -3.8  -20.4 / -10.7
u_curve/u_bank2_0 clk           -20.5 / -12.6 -15.1 / -5.9  -21.3 / -12.0
u_curve/u_bank2_1 clk           -16.7 / -9.8  +7.5 / +9.3   -16.9 / -3.9
u_curve/u_bank3_0 clk           -8.7 / -2.4   +9.3 / +10.9  -15.2 / -2.2
u_curve/u_bank3_1 clk           -5.0 / +0.7   +13.0 / +13.9 -11.9 / +0.5
u_hist/u_mem_even rclk          -8.9 / -4.0   -25.8 / -15.6 -27.0 / -17.0
u_hist/u_mem_odd rclk           -11.1 / -6.1  -30.4 / -19.9 -31.6 / -21.3
u_zone/u_mem_even clk           -11.6 / -5.9  -29.9 / -19.1 -31.1 / -20.5
u_zone/u_mem_odd clk            -6.4 / +0.1   +8.9 / +2.2   +6.7 / -0.1
u_hist/u_mem_even wclk          -9.3 / -4.4   -26.3 / -16.0 -27.5 / -17.5
u_hist/u_mem_odd wclk           -10.6 / -5.6  -29.9 / -19.4 -31.1 / -20.8
==============================  ============  ============  ============

Hold buffers of the ECO stage (``make hold-buffers``):

================================  ======  ======  ======
Class                             tree_1  tree_2  tree_3
================================  ======  ======  ======
SI scan links, func round         53      50      52
SI scan links, shift round        15      13      12
H2 core to half                   0       0       2
H2 core to quarter                0       0       9
H2 quarter to core                26      40      32
H3 behind a unit clock gate       32      1       2
H4 light-source outputs           11      2       16
H5 macro inputs                   14      13      13
other                             48      48      48
total                             199     167     186
================================  ======  ======  ======

What is left
------------

The clock-tree power of run tree_3 is 6.8 uW over release 1.6, so the target
is not met. The larger trunk drivers and the new copies add 5.4 uW to the
tree buffers, and the delay buffers, which now include the ``clk_core`` root
delay, add 1.7 uW. The split removed the BUFx2 and no feed lost a level, so
nothing has yet been given back. Smaller feeds for the ``clk_half``
memories, whose ways are 8 to 25 um long, were not tried.

The ``u_hist`` and ``u_zone/u_mem_even`` pins stay 27 to 32 ps ahead of the
``clk_half`` mean at SS, where release 1.5 had 9 to 12 ps. Their tap did not
move, and no run tried a later tap, so the cost in H5 buffers was not
measured. The ``clk_half`` skew therefore stays at 51.5 ps, and the
registers' own spread is 46.2 ps against 46.1 ps in release 1.6. The
``clk_core`` spread rose from 58.6 to 65.6 ps at SS. The latest registers
were not traced.

Steps that ran the tree step alone on tree_1's placement are named by
letters:

- tree_2a: trunk driver sized up to BUFx24 and not split. The
  ``clk_core`` trunk was still estimated at 101 ps.
- tree_2b: split by span. ``clk_core`` came out about 20 ps early, and the
  crossing step delayed 39 registers.
- tree_2c: a second split pass after the feed taps split the net below the
  ``clk_core`` root mux, and the mux's own net was estimated at 193 ps. The
  split now needs a buffer above the driver.

Utilization was not measured. The sign-off, ``make ci`` and the scan shift
of the new layouts were not run, and the chain order was left as it is.
