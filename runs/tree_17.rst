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

==============================  ==============  ==============  ==============
Pin                             1.5 SS / FF     1.6 SS / FF     tree_3 SS / FF
==============================  ==============  ==============  ==============
u_curve/u_bank0_0 clk           -1.6 / +4.6     -15.1 / -3.5    -10.2 / +1.0
u_curve/u_bank0_1 clk           -2.0 / +4.0     -16.3 / -4.6    -11.7 / -0.3
u_curve/u_bank1_0 clk           -15.2 / -7.5    -11.2 / -2.1    -18.7 / -9.2
u_curve/u_bank1_1 clk           -19.2 / -11.0   -13.3 / -3.8    -20.4 / -10.7
u_curve/u_bank2_0 clk           -20.5 / -12.6   -15.1 / -5.9    -21.3 / -12.0
u_curve/u_bank2_1 clk           -16.7 / -9.8    +7.5 / +9.3     -16.9 / -3.9
u_curve/u_bank3_0 clk           -8.7 / -2.4     +9.3 / +10.9    -15.2 / -2.2
u_curve/u_bank3_1 clk           -5.0 / +0.7     +13.0 / +13.9   -11.9 / +0.5
u_hist/u_mem_even rclk          -8.9 / -4.0     -25.8 / -15.6   -27.0 / -17.0
u_hist/u_mem_odd rclk           -11.1 / -6.1    -30.4 / -19.9   -31.6 / -21.3
u_zone/u_mem_even clk           -11.6 / -5.9    -29.9 / -19.1   -31.1 / -20.5
u_zone/u_mem_odd clk            -6.4 / +0.1     +8.9 / +2.2     +6.7 / -0.1
u_hist/u_mem_even wclk          -9.3 / -4.4     -26.3 / -16.0   -27.5 / -17.5
u_hist/u_mem_odd wclk           -10.6 / -5.6    -29.9 / -19.4   -31.1 / -20.8
==============================  ==============  ==============  ==============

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

Clock-tree power
----------------

Runs tree_4 to tree_6 give back the clock-tree power that run tree_3 added,
with the target of 0.8864 mW or less at TT. Each is a full ``make final
NUM_CORES=4``, measured with ``make clock-power``, ``make
clock-table-routed`` and ``make hold-buffers``, which ran side by side with
2, 1 and 1 threads. The baseline is run int1, the flow of commit d4c2248,
whose clock power equals that of run tree_3 but which has 165 hold buffers
where tree_3 had 186.

Cause
~~~~~

The timer's power of every clock cell on the routed layout of run int1
shows where the project's own cells spend more than their loads need. The
tree builder's 437 BUFx6f take 492 uW, almost all of it switching on the
leaf nets, and were left alone.

=========================  =======  ======  ========  ============  ==========
Cell                       Master   Loads   Slew, ps  Internal, uW  Total, uW
=========================  =======  ======  ========  ============  ==========
curve bank feeds (8)       BUFx12f  1       25 to 42  3.1 each      6.4 to 7.6
clk_half memory feeds (4)  BUFx12f  1 or 2  12 to 17  0.8 each      1.3 to 1.7
clk_core port feed         BUFx16f  1       13.4      9.36          13.85
split copy clkbuf_split_2  BUFx16f  3       13.9      4.45          7.28
split copy clkbuf_split_1  BUFx12f  3       29.8      3.37          9.00
clk_core root delay        BUFx4    1       11.2      1.10          1.77
=========================  =======  ======  ========  ============  ==========

Slews are the worst load pin at TT. A clk_core BUFx12f spends 3.1 uW of
internal power whatever it drives, where a BUFx6f spends 1.6 uW and a BUFx4
1.1 uW, so the eight curve bank feeds held about 12 uW more than a gate
needs. The split copies took their driver's size for three loads. The
clk_core port feed drives only the root mux, about 47 um away. On the
routed wires of run tree_4 a BUFx6f in its place came to 8.0 uW against
13.7 uW, with 16.2 ps of slew at the mux against 12.6 ps.

Change
~~~~~~

Run tree_4 sized every memory feed after the taps to the smallest of BUFx4,
BUFx6f, BUFx8 and BUFx12f whose gate pins meet the trunk aim with the gate
allowance, and then gave back every trunk driver above the tree builder's
size (BUFx6f for a copy or repeater) while its own ends stayed within 70 ps.
The drivers were stepped together, and the BUFx24 of the ``u_icg1`` gates
went from 69.9 to 77.2 ps at the estimate. The clk_half memories came 15
to 33 ps later against their mean, and the macro input hold buffers rose
from 13 to 65, 56 of them in ``u_hist``.

Run tree_5 is the flow of commits 6b55de8 and c077bac. Only the eight
clk_core feeds are sized (three BUFx4, four BUFx6f and one BUFx8 for bank
3_1), and the clk_half feeds keep the BUFx12f. A driver is given back one
size at a time only while its own ends stay within 60 ps and no other trunk
end goes over the aim. The split copies and the repeater came down to
BUFx6f, ``clkbuf_4_6__f__11338_`` stayed a BUFx12f, and
``clkbuf_1_0_0__11338_`` (64.7 ps as a BUFx12f) and
``clkbuf_leaf_0__11358_`` (75.0 ps as a BUFx8) kept their size. The
clk_core port feed is a BUFx6f. Run tree_6 is run tree_5 with the port feed
left at BUFx16f.

Results
~~~~~~~

Routed layout after the ECO stage, SS unless stated, latencies in ps:

============================  =================  =================  =================  =================
Figure                        int1               tree_4             tree_5             tree_6
============================  =================  =================  =================  =================
clock-tree power at TT, mW    0.8932             0.8675             0.8703             0.8710
tree buffers, uW              737.1              726.4              734.0              728.2
macro feeds, uW               61.0               45.8               47.5               47.9
clock gates, uW               71.5               72.6               71.8               72.0
port feeds, uW                15.8               15.7               9.9                15.9
delay buffers, uW             5.7                5.0                5.0                5.0
other clock cells, uW         2.0                2.0                2.1                2.0
trunk ends over 70 ps, worst  0, 68.7            0, 68.4            0, 69.0            1, 70.0
clk_core SS latency, skew     240.2-305.8, 65.6  247.8-314.9, 67.1  248.1-312.1, 64.0  247.9-313.9, 66.0
clk_half SS latency, skew     251.3-302.9, 51.5  265.5-311.1, 45.6  247.8-297.8, 50.0  250.4-302.2, 51.8
clk_quarter SS latency, skew  261.8-324.3, 62.5  263.3-324.7, 61.4  257.9-321.1, 63.2  261.9-324.0, 62.1
clk_core FF latency, skew     148.4-183.8, 35.3  147.6-185.2, 37.6  148.3-183.5, 35.2  148.6-184.9, 36.3
clk_half FF latency, skew     147.5-186.0, 38.5  153.6-183.4, 29.8  144.0-179.0, 35.0  146.7-185.3, 38.7
clk_quarter FF latency, skew  152.0-188.3, 36.2  152.6-189.1, 36.5  147.2-184.8, 37.6  151.9-188.2, 36.3
widest crossing skew at SS    49.5               53.6               49.1               52.6
func FF hold before the ECO   -21.5              -23.4              -23.0              -25.9
func SS worst setup           39.9               57.5               42.8               60.9
============================  =================  =================  =================  =================

Memory clock pins against their domain's mean, ps:

======================  ================  ================  ================  ================
Pin                     int1 SS / FF      tree_4 SS / FF    tree_5 SS / FF    tree_6 SS / FF
======================  ================  ================  ================  ================
u_curve/u_bank0_0/clk   -10.2 / 1.0       1.6 / 4.9         0.7 / 4.2         1.7 / 4.7
u_curve/u_bank0_1/clk   -11.7 / -0.3      17.0 / 12.7       14.7 / 11.2       16.9 / 12.4
u_curve/u_bank1_0/clk   -18.7 / -9.2      -18.8 / -10.8     -24.7 / -14.7     -17.9 / -9.7
u_curve/u_bank1_1/clk   -20.4 / -10.7     -4.3 / -3.7       -10.5 / -7.6      -3.9 / -3.3
u_curve/u_bank2_0/clk   -21.3 / -12.0     -4.3 / -4.3       -10.8 / -8.3      -4.7 / -4.2
u_curve/u_bank2_1/clk   -16.9 / -3.9      -14.9 / -5.6      -5.6 / -1.9       -16.1 / -6.6
u_curve/u_bank3_0/clk   -15.2 / -2.2      -12.6 / -3.6      -3.4 / 0.2        -13.3 / -4.3
u_curve/u_bank3_1/clk   -11.9 / 0.5       -3.9 / 3.0        5.9 / 7.0         -4.4 / 2.5
u_hist/u_mem_even/rclk  -27.0 / -17.0     5.4 / -1.6        -26.5 / -16.5     -27.8 / -17.7
u_hist/u_mem_odd/rclk   -31.6 / -21.3     1.4 / -5.5        -29.7 / -19.5     -32.3 / -22.0
u_zone/u_mem_even/clk   -31.1 / -20.5     0.2 / -5.8        -29.3 / -18.7     -31.8 / -21.2
u_zone/u_mem_odd/clk    6.7 / -0.1        21.4 / 7.8        8.7 / 1.4         6.8 / -0.3
u_hist/u_mem_even/wclk  -27.5 / -17.5     5.0 / -2.0        -26.9 / -16.9     -28.2 / -18.2
u_hist/u_mem_odd/wclk   -31.1 / -20.8     1.1 / -5.7        -29.1 / -18.9     -31.8 / -21.5
======================  ================  ================  ================  ================

Hold buffers of the ECO stage:

===========================  ====  ======  ======  ======
Class                        int1  tree_4  tree_5  tree_6
===========================  ====  ======  ======  ======
SI scan links, func round    38    40      44      36
SI scan links, shift round   12    14      14      13
H2 core to quarter           9     11      0       9
H2 quarter to core           30    38      38      42
H2 core to half              0     5       0       6
H3 behind a unit clock gate  1     1       1       1
H4 light-source outputs      16    0       9       2
H5 macro inputs              13    65      18      14
other, gate A                6     3       5       4
other, register D            1     1       1       1
other, scan flop D           39    39      46      39
total                        165   217     176     167
===========================  ====  ======  ======  ======

Run tree_5 meets the power target with 16.1 uW to spare, with no trunk end
over the aim and every latency and skew within its limit. The smaller port
feed gave 6.0 uW on its own, but the tree builder's tree came out
differently behind it and its buffers took 5.8 uW more than in run tree_6,
so the two runs end 0.7 uW apart. Run tree_6 has one trunk end at the aim
(70.0 ps at a ``u_zone/g_col[26].u_icg1`` gate) and is not taken.

What is left
~~~~~~~~~~~~

In run tree_5 the hold buffers rose from 165 to 176. The scan links of the
func round rose by 6, the scan flop data inputs by 7 (all in ``u_clk_rst``)
and the macro inputs by 5, while H2 fell by 1 and H4 by 7. The same flow
gave 165 and 186 in runs int1 and tree_3, so part of this is the spread
between trees, but it was not traced. The ``u_curve/u_bank1_0`` pin came 6.0
ps earlier at SS and 5.5 ps at FF than in run int1, on the same higher tap
and with a BUFx6f feed, so the move comes from the tree above it. Every other
memory pin stayed or came later, the curve banks by up to 26 ps.

The clk_core root delay BUFx4 is still placed, and a smaller delay cell was
not tried. The memory feed taps are still chosen with the BUFx12f before
the feeds are sized. The sign-off, ``make ci``, utilization and the scan
shift of these layouts were not run.
