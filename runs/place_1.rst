First placement
===============

The first layouts of ``ltm`` at ``ZONE_COLS`` = 32 (runs place_1 to place_3),
from the RTL at commit 9c3de44 with the working tree of 25 December 2026, were
taken through detailed placement with ``make place``. They fixed the outline,
the macro rows and the power grid, and the results below are those of
place_3. Clocks are ideal at this stage, and timing is at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates and the setup
uncertainty of the locked limits.

Outline
-------

The outline is derived from the synthesized cell area at 54% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis
     - 4,471
   * - Scan swap, 8,981 flops at 0.073 um2
     - 655
   * - Taps, tie cells and placement repair, about 10%
     - 520
   * - Macros (8 curve, 2 histogram, 2 zone grid)
     - 14,416
   * - Total
     - 20,062
   * - Core at 54%
     - 37,152

With a margin of 1.08 um (four rows) on each side and a 4:1 die, the die is
390.96 x 97.74 um (7,240 sites by 362 rows) and the core 388.80 x 95.58 um
(37,162 um2). The curve row takes 8 x 33.25 + 4 x 18 = 338 um, which leaves a
capture column of 50.8 um between the west and east banks. Above the row,
48.8 um of core height holds the zone grid macros (42.0 um) in the north band.

Placed, the block holds 19,960 um2 of cells, taps and macros, 53.7% of the
core. Of the 5,545 um2 of standard cells 2.4% are SLVT.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Place
   * - ``u_curve/u_bank0_0`` to ``u_bank1_1``
     - R180, MX, R180, MX
     - south core edge, from the west core edge, 18 um channels inside each
       bank
   * - ``u_curve/u_bank2_0`` to ``u_bank3_1``
     - R180, MX, R180, MX
     - south core edge, ending at the east core edge
   * - ``u_hist/u_mem_even``, ``u_mem_odd``, ``u_zone/u_mem_even``,
       ``u_mem_odd``
     - MY, pins east
     - north band from 22% of the core width, 12 um apart

Soft blockages cover the four bank channels. Rows are cut 2 um around each
macro.

Results
-------

From ``build/ltm/reports/place_timing.rpt``::

   wns clk_core          75.9 ps
   wns clk_half         503.0 ps
   wns clk_quarter      469.6 ps
   wns ls_clk          1355.9 ps
   wns pclk            4012.3 ps
   tns 0.0 ps
   hold 9.1 ps

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Logic depth
   * - clk_core
     - 75.9
     - ``u_input/hist_busy``
     - ``u_input/ev_broken``
     - 10
   * - clk_core
     - 82.2
     - ``u_apply/wx_s8[6]``
     - ``u_apply/top_high_s9[14]``
     - 17
   * - clk_core
     - 92.4
     - ``u_apply/gain_s12[7]``
     - ``u_apply/green_high_s13[16]``
     - 25
   * - clk_half
     - 503.0
     - ``u_zone/store_busy``
     - ``u_zone/head_sum[25]``
     - 45
   * - clk_quarter
     - 469.6
     - ``u_clk_rst/u_sync_rst_core/u_stage2``
     - ``u_solver/state[2]``
     - 8
   * - pclk to clk_core (889 ps bound)
     - 741.0
     - ``u_regs/cfg_req``
     - ``u_regs/u_sync_cfg_req/meta``
     - 2

Every clock meets timing at placement. The clk_core margin of about 80 ps is
thin, because the tree has yet to take its skew and the derate on unshared
clock paths. The apply stages from ``s8`` to ``s13`` and the frame-end logic
of the input stage are the first candidates for another pipeline stage if the
tree costs more than that.

Global placement ended at an overflow of 0.10. A trial global route of the
placed design on M2 to M7 left 5 gcell edges over their adjusted capacity, by
5 tracks in all, each with free tracks beside it.

Fixes in this run
-----------------

The continuous-integration check found the four north macros 0.012 um above
the core. Placement snaps a macro up to the routing grid, so they now stand
0.5 um below the north core edge.

The first power grid put M8 straps over M6 straps, which run the same way, so
no via joined them and the M6 straps were dropped. Sparse M7 straps (0.544 um
at a pitch of 21.6 um) now carry the vias. The rails next to the curve macros
had no via to the M5 straps while the macro grids kept a 2 um halo, so those
grids use 1 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - North macros, top edge
     - 96.672 um, core at 96.66 um
     - 96.172 um
   * - Grid from M6 to M8
     - no vias, M6 dropped
     - through M7 straps
   * - Rails beside curve macros without vias
     - 8
     - 0
   * - clk_core WNS
     - 91.7 ps (place_1)
     - 75.9 ps (place_3)

The last row also moved with the constraint changes of ``early_1.rst``, and
with placement itself.

Not checked
-----------

The clock tree, routing, DRC, the fast corner, hold repair, the shift mode in
the flow and IR drop were not run in this record. The scan chains are not yet
stitched, so each scan flop takes its SI from its own D net.
