Scan-chain order at branch boundaries
=====================================

On release 1.6's layout the functional round of the ECO stage took 53 hold
buffers on scan links, 51 of them in ``u_zone``, once the ECO timed like the
sign-off with a 4 ps margin (commit ab32ba1). Every link that needed one
joined two branches of the clock tree, so the chain order step now orders the
flops by branch and picks the flops at each boundary by their arrival. With
it the functional round takes 8 scan-link buffers. Run scan_1 stitched
the chains (Crinoline-LTM scan), so these runs are numbered from scan_2.
Each was a full ``make final NUM_CORES=4`` (from synthesis for scan_2, from
the floorplan for the others), measured by ``make hold-buffers hold-causes``
and checked by ``make scan-shift`` on its final layout.

Causes
------

Run scan_2 rebuilt the layout of commit ab32ba1. Its hold-buffer and
hold-cause reports were identical to the dry run's. The scan-link part of ``make hold-causes`` now
groups the links by the clock path that launch and capture share, as run
hold_3 did, and counts the links under the margin by group and by cause in
the order step. On scan_2 it gave:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Under the margin
     - Beyond the tolerance
     - Within it
     - Not early
     - Opening
   * - within one leaf
     - 8,267
     - 0
     - 0
     - 0
     - 0
     - 0
   * - between leaves under one unit gate
     - 206
     - 0
     - 0
     - 0
     - 0
     - 0
   * - between gates on one clock net
     - 338
     - 38
     - 0
     - 23
     - 15
     - 0
   * - between gates on different clock nets
     - 24
     - 7
     - 6
     - 1
     - 0
     - 0
   * - gated and plain leaf
     - 21
     - 5
     - 4
     - 0
     - 0
     - 1
   * - plain leaves
     - 147
     - 2
     - 0
     - 1
     - 1
     - 0

The leads within the tolerance did not come from leaf boundaries inside one
gate, where no link missed. They came from the boundaries between gates on
one net. In ``u_zone`` 16 of the 20 gates on ``clknet_leaf_2__11358_`` (18
``u_icg1`` gates and the ``u_icg0`` gates of columns 3 and 13) had mean
arrivals within 3.3 ps of each other at SS. A link between two of them kept
only 0.4 to 2.6 ps of slack beyond its routed lead when it was shorter than
4 um, and about 0.4 ps more per um of link. Within one gate that figure was
about 16 ps. The step also allowed 5 ps across the leaves of the current
gate, so a gate could be left on a leaf up to 5 ps earlier than the next
gate's.

The estimate the step ordered by (slow corner, placement parasitics) missed
two offsets per unit gate. Between SS and FF with placement parasitics the
gates moved by -3.3 to +3.3 ps against the fit over ``u_zone`` (the plain
leaves by +3.8 ps, ``u_zone/u_icg_read`` by -6.6 ps), and routing moved them
by about as much again. The fast scene's arrivals are in the tree step's
session already, and ordering by them removed the first part:

.. list-table::
   :header-rows: 1

   * - Link
     - Lead error, slow estimate (ps, sd)
     - Lead error, fast estimate (ps, sd)
   * - between gates on one clock net
     - 2.7
     - 1.6
   * - between gates on different clock nets
     - 6.7
     - 3.2
   * - gated and plain leaf
     - 7.5
     - 3.8
   * - plain leaves
     - 5.0
     - 1.4

The lead error is the routed FF lead less the order step's lead, from scan_2
and scan_4. The routing part stays. On scan_2's layout the per-gate offset of
the routed FF arrival against the FF estimate was about +1 ps on average for
the gates on ``clknet_leaf_1__11358_`` and ``clknet_leaf_2__11358_`` and
-1.2 to -1.4 ps for those on ``clknet_leaf_3__11358_`` and
``clknet_leaf_4__11358_``, and it grew with the gate's distance from the leaf
buffer that drives it (correlation 0.72 over 64 gates). The step cannot see
it before routing, and it was not corrected.

Fix
---

The step in ``flow/scan_reorder.tcl`` now works on branches, a branch being
the flops behind one unit gate or under one leaf without a gate. Within a
branch any lead is safe (8.6 ps or more of slack at FF with estimated leads
down to -6.5 ps in scan_8), so each branch is entered at its earliest flop
and left at its latest, and only the boundary link depends on the arrivals.
The order goes by the late arrival of the fast scene. Each segment opens
with the first branch's flop nearest its source. Two-opt moves shorten the
path inside each branch between its fixed first and last flop. A branch of
another group that can follow the flop just taken, but could not follow the
next branch of the current group, is taken out of turn, because left to the
end of its segment such a branch was entered up to 17 ps late. The order
listing names the scene it was taken from, and the hold-cause report prints
that basis above its link table.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 8 8 10 10 8

   * - Run
     - Change
     - SI func
     - SI shift
     - Total
     - Func FF (ps)
     - Shift FF (ps)
     - Wire (mm)
   * - scan_2
     - layout of commit ab32ba1
     - 53
     - 15
     - 199
     - -25.9
     - -44.5
     - 30.5
   * - scan_3
     - by branch, entered at the earliest flop, left at the latest
     - 14
     - 15
     - 150
     - -26.7
     - -46.4
     - 36.2
   * - scan_4
     - as scan_3, fast scene's arrivals
     - 9
     - 12
     - 144
     - -27.3
     - -42.4
     - 36.2
   * - scan_5
     - as scan_4, opening in the first branch, groups interleaved by
       arrival with a 2 ps tolerance
     - 15
     - 10
     - 156
     - -25.8
     - -49.4
     - 36.2
   * - scan_6
     - as scan_4, opening in the first branch
     - 7
     - 11
     - 154
     - -27.9
     - -47.9
     - 36.2
   * - scan_7
     - as scan_6, two-opt paths within a branch
     - 9
     - 10
     - 141
     - -27.2
     - -50.7
     - 32.3
   * - scan_8
     - as scan_7, branch out of turn
     - 8
     - 13
     - 157
     - -27.8
     - -47.0
     - 33.2
   * - scan_9
     - the flow of commit 7901033, scan_8 with its comments revised
     - 8
     - 13
     - 157
     - -27.8
     - -47.0
     - 33.2

SI func and SI shift are the buffers of the two scan-link classes of
``reports/hold_buffers.rpt``, Total all hold buffers. The hold figures are
the worst func and shift ends at FF before the ECO's first rounds, from
``reports/eco.rpt``. Both rounds ended at 4.0 to 4.2 ps in every run. Wire is
the chain wire that the order step prints, flop to flop. Scan_5 interleaved
the groups by arrival and took more links between gates on different nets
(33 against 25), whose routed lead is least certain. More of them missed (9
against 6), and the change was dropped.

The links under the margin by cause on scan_9::

   link                              links  error    sd  under  leaf opening  beyond  within not early
   within one leaf                    7988    0.0   0.3      0     0       0       0       0         0
   leaves under one unit gate          581    0.1   0.7      0     0       0       0       0         0
   gates on one clock net              204   -0.2   1.5      1     0       0       0       0         1
   gates on different clock nets        62   -0.4   2.2      6     0       0       0       0         6
   gated and plain leaf                 31   -0.6   4.2      1     0       0       0       0         1
   plain leaves                        137   -0.2   1.3      0     0       0       0       0         0

No link between gated branches was ordered with a negative lead. Among
the plain leaves the 5 ps tolerance still allowed leads down to -2.3 ps, and
none of those missed. The eight links left are branch boundaries whose
estimated leads of 0.0 to 4.2 ps came out at -3.9 to +2.2 ps at FF after
routing, six of them between gates on different clock nets.

Checks and what was not run
---------------------------

``make scan-shift`` on the final layout of each run from scan_3 on shifted
all 16 chains with the counted lengths of the stitching step (563 or 564
flops, chains 4 and 12 inverting) and ended ``BENCH PASS``. The three lockup latches, the segment
lengths and the chain balance are unchanged, as the order step only permutes
flops within a segment.

The other classes move with any change to the layout. Quarter to core went
from 23 to 36 buffers between scan_4 and scan_6, whose layouts differ only in
the chain order, so the totals compare the runs only roughly. Neither the
sign-off, the power, the equivalence check nor the CI target was run on these
layouts, and setup was judged only by the ECO's own figures (func SS worst
setup 58.8 ps in scan_2 and 56.8 ps in scan_9). The routing part of the
arrival error is described above and was not corrected.
