Block rebuilt from the generalized scripts (runs block_18 to block_18d)
=======================================================================

The layout scripts now take the outline and the macro arrangement from the
layout configuration (``flow/config.mk`` for the block). The block was built
from a clean clone with ``make final NUM_CORES=8`` and compared with release
1.7's layout (run hold_17) by the SHA-256 of its placed and final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placed DEF
     - Final DEF
     - Result
   * - block_18
     - a2e3f66
     - ``cbf23561...`` (release 1.7's)
     - ``d2ccb24b...`` (release 1.7's)
     - same layout, 6.6 min
   * - block_18b
     - 6a37324
     - ``cbf23561...``
     - ``dcf89bcf...``
     - missed: the tree step's new divider-gate step moved the block's
       u_gate_quarter, which the tree builder leaves alone behind a buffer
       of its own, onto the root net
   * - block_18c
     - bd41a7e
     - ``cbf23561...``
     - ``d2ccb24b...``
     - same layout, 6.2 min; floorplan check clean, and its fault run
       (u_curve/u_bank0_0/u_macro turned from R180 to R0) failed three ways
       as it must

   * - block_18d
     - 24cea0d
     - ``cbf23561...``
     - ``d2ccb24b...``
     - same layout, after the tree step's curve-write settings for the
       derivative (the block keeps its BUFx4, two a leaf, 10 ps)

The full checksums, which CI (placed) and ``make signoff`` (final) compare:

- placed DEF: ``cbf235614daae31191a40b5fb0f61addd7076e8c7e69b571aec1b41feb549e52``
- final DEF: ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``

The synthesized netlist is unchanged: ``df8909d1daaf1bd74797f8d99fd5640ac23249f2684afb47282cae9e3efae2db``.
