Clock trees
===========

The clock trees of ``ltm`` were built in runs cts_1 to cts_3 and route_2 on the
placed design with the scan chains stitched, from commit 36e141f and its
working tree of 25 December 2026. The tree step runs ``flow/cts.tcl`` before
the tree builder and ``flow/post_cts.tcl`` after it. Latencies below are at
the slow corner with the late derate of 5%, from placement estimates with the
clock wires priced as M5, unless marked as routed.

Structure
---------

The clk_core root mux stands at the die centre, with both divider gates and
the divider counter beside it. They are fixed there, since the builder had
moved the gates to (257, 77) and (123, 57) um in the first runs. One clock
tree is built from the root, with the divided clocks and the 73 register clock
gates as branches that the builder balances against the free registers. The
pclk root mux stands beside the clk_core root and has a tree of its own.

The clock pins of the twelve memories are taken off the clock nets before
the tree and hung on it afterwards. Each memory gets two BUFx12f, one beside the nearest
leaf buffer of its clock and fed from the same net, the other at its pin.

Nets that drive only tree buffers and clock gates (226) carry a rule of
double spacing. The width tables of M2 to M7 hold no double width (M2 steps
from 0.018 to 0.09 um), and with ``-width *2`` the router kept those wires at
the least width and dropped the spacing as well (``route_1.rst``).

Runs
----

The first tree (cts_1) used a BUFx24 root, buffers from BUFx4 to BUFx16f, a
slew aim of 55 ps and a skew limit of 40 ps. The builder put three buffer
levels on the 49 um from the clk_core port to the root mux and a BUFx24 at the
root of every gated branch. The registers sat far over the 350 ps limit, and
the memories, on a branch of their own, up to 496 ps. The clock gates were
reached 238 ps before the last register.

Each change below was added to those above it on the placed design and kept.

.. list-table::
   :header-rows: 1

   * - Change
     - clk_core registers (ps)
   * - first tree
     - 412 to 437
   * - one BUFx16f below the port in place of the builder's three levels
     - 372 to 410
   * - no fixed root cell, so that gated branches start with a smaller buffer
     - 346 to 373
   * - no BUFx4, clusters of up to 40 registers, slew aim 70 ps, skew limit 60 ps
     - 323 to 341

A skew limit of 40 ps with the last settings added 30 ps of insertion, and
a list from BUFx8 to BUFx24 added 35 ps.

In cts_2 each memory had one buffer at its pin, fed from above the nearest
leaf. The nearest free leaves lie 50 to 103 um from the curve memory pins, and
the long wire left those memories 21 to 74 ps after the mean of clk_core (353
to 406 ps). With a second buffer beside the leaf (cts_3) every memory lies
within 15 ps of its clock's mean.

In route_2 the drivers of the registers over 335 ps were made one size
stronger. Their larger inputs slowed the branches above them, and the latest
clk_core register moved from 358.2 to 364.6 ps at the tree and from 340.7 to
347.8 ps after routing, so the step was taken out again.

Results
-------

From the routed layout of final_2, with the flow's own extraction at the slow
corner and the late derate:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion (ps)
     - Skew (ps)
   * - clk_core
     - 3,248
     - 313.5 to 347.5
     - 33.9
   * - clk_half
     - 4,121
     - 320.3 to 343.7
     - 23.4
   * - clk_quarter
     - 1,119
     - 314.9 to 332.9
     - 18.0

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst skew (ps)
   * - clk_core and clk_half
     - 22.2
   * - clk_core and clk_quarter
     - 17.7
   * - clk_half and clk_quarter
     - 26.8

Every crossing is within the aim of 60 ps that the tree step holds, so the
step delayed no register. The three lockup latches are clocked 11 to 15 ps
before the last flop of the segment before them, so each still holds that
flop's old bit while the next tree takes it.

The sign-off of the same layout (``signoff_1.rst``) gives mean arrivals,
midway between early and late, of 294 ps (clk_core), 297 ps (clk_half), 296 ps
(clk_quarter) and 320 ps (pclk) at SS, a clock skew of 57 ps over all clocks
and modes, and a register clock slew of 45 ps at typical.

The project's clock table on the sign-off's parasitics, midway between early
and late arrival, passes in func at SS and FF:

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Insertion, min to max (ps)
     - Mean (ps)
     - Skew (ps)
   * - clk_core
     - 281.8 to 316.5
     - 294.2
     - 34.7
   * - clk_half
     - 280.4 to 310.2
     - 296.6
     - 29.8
   * - clk_quarter
     - 286.2 to 303.6
     - 295.8
     - 17.4

Its crossing skews lie between -22.0 and 11.2 ps. The scan shift simulation
of the routed netlist passed through all 16 chains.

Not checked
-----------

By the flow's own extraction with the late derate, the latest clk_core
register is 2.5 ps inside its 350 ps limit. Between final_1 and final_2, in
which the divider gates were fixed beside the root, it moved from 343.3 to
347.5 ps. The shift rows of the clock table carry no limit.
