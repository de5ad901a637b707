Release 1.0
===========

Release 1.0 is commit e8c8d3f. On a fresh clone of it, with an empty build
folder, ``make signoff`` synthesized the RTL, built the layout to GDS with
the ECO stage, built the hand-off views, ran the sign-off command in both
modes at SS, TT and FF, and then the project's own scripts. It took 23.5
minutes and ended with exit 0. ``signoff run signoff/ltm.toml --release`` on
the same build then passed in 12.8 minutes (run release_2)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        45 of 45 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 730 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The run in ``make signoff`` gave the same verdict, 30 passed. The project's
scripts after it::

   floorplan check: clean   (outline 389.88 x 97.47 um, 4.000:1, utilization 54.6%)
   slvt share: 1818 of 32374 standard cells, 5.62% (limit 25%)
   clock table: clean
   liberty check: pass, limit 5 ps, SS +0.8 ps, FF -0.6 ps
   scan shift, four-state and divider phase simulations: BENCH PASS

The layout, its figures and the views equal those of signoff_3: the record
check held every figure within its band, and the rebuilt check found the
committed abstract and timing models equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1
     - release_2
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks (with ``rebuilt``), and ``--release``
   * - worst setup, func SS
     - +79.6 ps
     - +95.4 ps
   * - worst hold, func FF and shift FF
     - +10.7 ps
     - +7.9 ps
   * - worst hold, any mode and corner
     - +10.7 ps
     - +2.8 ps (shift SS)
   * - hold buffers
     - 9,148
     - 2,621
   * - standard cells in the layout
     - 38,882
     - 32,374
   * - die, utilization
     - 38,212 um2, 55.8%
     - 38,002 um2, 54.6%
   * - power, IR drop VDD and VSS
     - 79.7 mW, 0.99%, 1.20%
     - 79.6 mW, 1.00%, 1.20%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Not run: the frozen, antenna, levels and faults checks had nothing to judge
(no frozen table, no antenna rules in the kit, no hardened block, no planted
fault). The hold-buffer aim stays open in ``signoff/pending`` as a row of the
project's own, which the release bars do not count.
