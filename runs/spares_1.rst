Layouts with spare groups
=========================

Runs spares_1a to spares_1d built the layout with the spare groups of
release 1.4 (``flow/spares.tcl``), each from synthesis to the final
database with ``make final``, about 2.5 minutes each. The RTL (freeze
d2d7e3c) and every other step are those of release 1.3. Each layout was
judged on the routed database after the ECO stage with ``make hold-buffers``
and, from spares_1b on, ``make spares-check``.

First layout
------------

Run spares_1a placed 50 groups so that every standard cell at global
placement lay within 24 um of one. The hold ECO added 457 buffers, against
198 in release 1.3. Almost all of the rise was one class::

   H2       data inputs across quarter to core            237        211

The 211 ends were the curve write registers behind ``u_curve/u_icg_write``
(``write_data``, ``write_addr``, ``write_bank``), each fed through one
inverter by a solver register on ``clk_quarter`` (``u_solver/cw_data`` and
its neighbours). Their hold slack at FF, read on the routed database before
the ECO with the router's extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``write_data`` D pins
     - Worst hold slack at FF
     - Below 5 ps
   * - release 1.3 (signoff_6)
     - 204
     - +6.1 ps
     - 0
   * - spares_1a
     - 204
     - -7.9 ps
     - 198

On ``write_data[104]`` the launch came 4.6 ps earlier (149.1 against
153.7 ps at the clock pin) and the capture 2.2 ps later (182.1 against
179.9 ps), while the inverter path lost 8 ps of wire: the groups near the
solver moved its registers and the tree above them. Release 1.3 had met
these paths by 6 ps of luck, with no step that held them. The data inputs of
the solver registers had 33.4 ps of hold slack at FF, so they can be clocked
later.

The tree step now gives each leaf of these solver registers a BUFx2 in
front of their clock pins where the earliest of them is estimated less than
10 ps after the latest write register (``flow/post_cts.tcl``, curve
writes). A first version added buffers until 30 ps of lag; one BUFx2 added
38 ps at SS on a leaf of 22 registers, so each leaf now takes at most one.

Reach of the groups
-------------------

The spare check on spares_1a found a clock feed buffer beside the ``pclk``
port 30.8 um from its nearest group: the tree step places the feed buffers
after the groups are set, in a corner that held no cell at global placement.
Run spares_1b counted every port as a cell when the groups are set. Its
farthest cell was a scan input buffer at 29.0 um, which the repair had
resized to BUFx12f and moved 29 um from its place at detailed placement.
Run spares_1c set the reach to 22 um and failed on the same buffer at
31.4 um. Run spares_1d therefore requires every bin of the row area to be
reached, whether it holds cells at global placement or not, with each cell
adding weight to its bin: 40 groups for reach, 6 for density and 4 near the
solver. Its farthest cell lies 23.4 um from its group.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_6 (1.3)
     - spares_1a
     - spares_1b
     - spares_1c
     - spares_1d
     - spares_1e
     - spares_1f
   * - SI func round
     - 36
     - 25
     - 29
     - 28
     - 12
     - 10
     - 11
   * - SI shift round
     - 15
     - 10
     - 12
     - 11
     - 10
     - 8
     - 10
   * - H2 core->half
     - 1
     - 8
     - 0
     - 16
     - 43
     - 41
     - 40
   * - H2 core->quarter
     - 0
     - 25
     - 14
     - 1
     - 0
     - 0
     - 0
   * - H2 quarter->core
     - 23
     - 237
     - 0
     - 0
     - 2
     - 8
     - 10
   * - H2 quarter->half
     - 3
     - 14
     - 0
     - 9
     - 16
     - 16
     - 16
   * - H3 behind a unit gate
     - 33
     - 37
     - 3
     - 26
     - 14
     - 13
     - 14
   * - H4 light-source outputs
     - 1
     - 3
     - 17
     - 1
     - 1
     - 3
     - 2
   * - H5 macro inputs
     - 22
     - 48
     - 2
     - 18
     - 19
     - 14
     - 18
   * - other
     - 64
     - 50
     - 56
     - 48
     - 49
     - 57
     - 48
   * - total
     - 198
     - 457
     - 133
     - 158
     - 166
     - 170
     - 169

Between spares_1b, 1c and 1d only the places of the groups changed, and
the classes between the domains moved by tens of buffers, as they did in
release 1.3 (run hold_3).

Clock slew
----------

The sign-off of spares_1d (run signoff_7) failed one check::

   FAIL  clocks       14 of 16 items passed, 831 s
           fail slew/func/TT: 82.065 ps (at most 60), scan_lockup_5_0/CLK; 116 of 9037 pins over

Read at TT with the sign-off's parasitics, the pins over 60 ps were the
registers on five of the BUFx2 delay buffers of the curve writes (60.4 to
62.8 ps, 22 to 24 registers each) and one lockup latch at 82.2 ps. The
crossing skew step of the tree had put a BUFx2 in front of that latch's
clock pin, and the chain order step, which runs after it, then placed the
latch 113 um away from the buffer. Run spares_1e gives the curve writes up
to two BUFx4 a leaf and places each skew buffer beside its register; the
same latch still came out at 71.2 ps with the router's extraction, as the
chain order step had moved it again. Run spares_1f leaves the lockup
latches out of the crossing skew step, since their place and clock are set
by the chain order step; no clock pin then exceeds 50 ps at TT with the
router's extraction. The layout of spares_1f is the one signed off (run
signoff_8).

Core to half
------------

In spares_1f the 40 buffers of the core-to-half class serve the input stage
of ``u_zone`` (``col0_a``, ``col1_a``, ``row0_a``, ``row1_a``, ``max0_a``,
``max1_a``, ``threshold_a``), each fed through one inverter by a pixel
register of ``u_input`` on ``clk_core``. Read before the ECO at FF, the
worst of these 67 ends went from +7.1 ps in release 1.3 to -10.0 ps, and 47
of them fell below 5 ps. On ``col1_a[1]`` the capture came at 181.8 ps (the
same end in release 1.3 at 179.3 ps), while the launch
``u_input/pr_col1[1]`` came at 140.8 ps against 155.2 ps, on a leaf one
level nearer the root of the ``clk_core`` tree (5 levels against 6). No
step holds this group. A delay on the pixel registers' leaves would take
hold slack from their own data inputs against the pixel input budget (the
scan flop D class), so the rise of 39 stays listed with this cause.
