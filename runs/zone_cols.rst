Cell counts by ZONE_COLS
========================

The RTL at commit 9c3de44 (working tree of 25 December 2026) was synthesized
with ``make synth`` at each allowed value of ``ZONE_COLS``, given to synthesis
as a parameter of the top. Synthesis ran at the slow corner, at the real clock
of 889 ps, with the registers of the RTL kept. The counts are of standard
cells after synthesis, before the scan swap, taps and placement repair. The 12
macros (14,416 um2 by their LEF) are not included.

.. list-table::
   :header-rows: 1

   * - ZONE_COLS
     - Cells
     - Area (um2)
     - Flops
   * - 24
     - 24,906
     - 4,135.3
     - 8,105
   * - 30
     - 26,004
     - 4,383.6
     - 8,771
   * - 32
     - 26,410
     - 4,470.7
     - 8,993

Each zone column adds about 188 cells, 42 um2 and 111 flops, mostly in the
zone-statistics register sets and their column fields. From 24 to 32 columns
the block grows by 6% in cells and 8% in area. Note that the scan swap adds
0.073 um2 per flop, 655 um2 at 32 columns.

All three met the clock by the synthesis estimate. The outline of the
floorplan was derived for 32 columns (see ``place_1.rst``) and leaves room for
the smaller values.
