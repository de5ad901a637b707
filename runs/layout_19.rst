Layouts of release 1.9 (layout_19, signoff_19)
===============================================

The mended RTL (run record mends_19) changes the block's netlist, which the
speed grade and the derivative share: 27,260 synthesized cells against
27,274, with ``cfg_take`` and ``snap_take`` added and the ``ls_clk``
register left unscanned (9,023 scan flops). Both layouts were built again
by the flow from synthesis, with ``make final`` and ``make final-2x1`` at 8
threads, and signed off with ``--record``. The derivative's final DEF came
out the same at 6 and 8 threads.

First layout (layout_19a)
-------------------------

Checksums recorded in commit d278a0f. Block placed DEF ``69f82e5b...``, final ``af3affda...``;
derivative placed ``488d239e...``, final ``4acd09fc...``. The sign-off
with ``--record`` gave ``SIGNOFF PASS`` with 29 passed for ``ltm_1250``,
``ltm`` and ``ltm_2x1`` (run signoff_19a, started at commit d240b18; the
testbench's revised streaming-frame test, commits a939d64 and 8dd2104,
landed while it ran, and its bench check read that testbench). The block's
own clock table
failed on the sign-off's SS parasitics::

   func   SS      clk_core      3293 (8)  235.3  287.0  316.7  350.0      81.4  80.0        FAIL
   FAIL func SS: clk_core skew 81.4 ps, over 80.0 ps

The two earliest ``clk_core`` sinks were ``u_clk_rst/u_sync_rst_core/u_stage1``
and ``u_clk_rst/ls_clk_q`` at 235.3 ps, 24 ps ahead of the next register
(259.7 ps). The tree step moves these registers to the ``ls_clk`` pin and
clocked them one level above their nearest leaf, ``clkbuf_leaf_5``, 60 um
away. The latest sinks were the curve capture registers
``u_curve/rd_data2`` at 316.7 ps. In the derivative the same registers were
29 ps ahead of the rest and its skew was 57.6 ps.

Registers on their leaf (layout_19b)
------------------------------------

The tree step now connects those registers to the output of their leaf
buffer. On the flow's extraction the block's ``clk_core`` skew fell to
57.9 ps and the derivative's to 29.7 ps. The block's ``clk_quarter`` skew
was then 80.0 ps (``FAIL`` at the limit): its latest sinks, the solver's
curve-write registers ``u_solver/cw_data`` at 338.8 ps, sit behind the
delay buffers that aim 10 ps beyond the write registers' latest estimate,
and its earliest, ``u_solver/fe_peak_g_q[7]``, at 258.8 ps. The
derivative, which aims at the estimate itself, had 66.3 ps (final DEF
``ea8b158b...``).

Block's curve-write lag at 0 ps (layout_19c)
--------------------------------------------

Commit 9b1c2a8. The block's delay buffers aim at the estimate itself, as the
derivative's do. Skew at SS on the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core``
     - ``clk_half``
     - ``clk_quarter``
     - Crossings
   * - block, layout_19a
     - 81.4 (fail)
     - 50.5
     - 78.8
     - -57.6 to +68.0
   * - block, layout_19c
     - 56.3
     - 50.5
     - 63.8
     - -56.7 to +68.0
   * - derivative, layout_19c
     - 29.7
     - 22.3
     - 66.3
     - -53.8 to +34.4

The ECO stage closed hold in both layouts. On the block the func FF round
added 245 cells (worst hold -41.0 ps before), the shift FF round 17 and the
shift SS round 3, and the check rounds were clean after one pass. The
hold buffers by class (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Block, release 1.8
     - Block, release 1.9
     - Derivative, release 1.8
     - Derivative, release 1.9
   * - scan links, both rounds
     - 15
     - 16
     - 14
     - 13
   * - core to quarter
     - 1
     - 53
     - 0
     - 0
   * - quarter to core
     - 39
     - 0
     - 35
     - 39
   * - quarter to half, core to half
     - 0
     - 0
     - 15
     - 18
   * - behind a unit clock gate
     - 0
     - 11
     - 0
     - 0
   * - light-source outputs
     - 15
     - 58
     - 3
     - 73
   * - macro inputs
     - 18
     - 14
     - 15
     - 24
   * - other
     - 48
     - 113
     - 66
     - 57
   * - total
     - 136
     - 265
     - 148
     - 224

The release 1.8 columns are those of runs hold_17 and signoff_2x1_2. The
light-source class grew in both layouts: ``ls_clk`` now leaves a register
clocked from its leaf, one buffer later, so the codes need more delay to
hold against it. In the block 53 ends moved into the core-to-quarter class
(captures in ``u_solver``) and the quarter-to-core class emptied, and
``other`` holds 64 pixel-pipeline ends in ``u_apply`` and 40 in ``u_input``.
These were not traced end by end. No limit of the specification bounds the
count.

Final DEF SHA-256, which ``make ci`` (placed) and ``make signoff`` (final)
compare:

- block placed ``69f82e5be22de4b4f3e541b51c848a7946d336c01c9aa6566af802b8fc75d9c9``,
  final ``daf3d5010729e7738894ee891872c26c9f8379211c57cb65a870c789d3d66cd1``;
- derivative placed ``488d239ec17edc5073f78b8b5c905832e2fed2fbc4d837eeb08566cfb2b3c7e6``,
  final ``ea8b158ba51ec2f46fca5cd909e0b53458eb3c54586e6b1cba90e0740dc1ee91``.

Sign-off (signoff_19)
---------------------

On layout_19c, commit 38eae32 with its views, ``signoff run ... --record``
ran for the three configurations side by side at 5 threads each (about 37
minutes) and wrote ``runs/signoff.csv``:

::

   SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ltm_2x1: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_1250``
     - ``ltm``
     - ``ltm_2x1``
   * - worst setup, ps
     - +56.6
     - +145.6
     - +63.8
   * - worst hold, ps
     - +3.3
     - +3.3
     - +3.7
   * - power, mW
     - 52.969
     - 47.780
     - 47.686
   * - cell area, um2
     - 5,690.9
     - 5,690.9
     - 5,615.5
   * - wire length, mm
     - 372.9
     - 372.9
     - 309.6
   * - mutants (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Mutation survivors in each: 3, 4 and 16, and control mutant 104 (the old
105); mutant 98 is set aside by the sign-off's own rule.
The project's own scripts passed on both layouts (clock tables, outline,
SLVT share, scan enable, proofs, hold causes, ECO comparison, path classes
with their fault runs, scan shift of the final netlists, spares with their
fault runs); the Liberty checks were left to the release run.
