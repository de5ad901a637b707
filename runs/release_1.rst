Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit aa9c518 (run
release_1), with an empty build folder. It synthesized the RTL, built the
layout to GDS, ran the sign-off command in both modes at SS, TT and FF, and
then the project's own scripts. It took 28 minutes on 8 threads and ended
with exit 0::

   PASS  slack        45 of 45 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 722 s
   PASS  ir           2 of 2 items passed, 1055 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   floorplan check: clean   (outline 390.96 x 97.74 um, 4.000:1, utilization 55.8%)
   slvt share: 1266 of 38882 standard cells, 3.26% (limit 25%)
   clock table: clean
   scan shift, four-state and divider phase simulations: BENCH PASS

The layout was the same as that of signoff_2, so the recorded figures in
``runs/signoff.csv`` held within their 2% band.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +79.6 (``u_apply`` interpolation)
     - +24.4
   * - func, TT
     - +299.0
     - +17.3
   * - func, FF
     - +320.5
     - +10.7
   * - shift, SS
     - +2211.8
     - +24.4
   * - shift, TT
     - +2281.7
     - +17.3
   * - shift, FF
     - +2321.2
     - +10.7

Static IR drop was 0.99% on VDD and 1.20% on VSS, fed at the M9 supply pins,
with 79.7 mW in all (71.8 mW in the macros at the limits' figures). The
antenna, rebuilt, levels, faults and frozen checks had nothing to judge, by
the sign-off's own notes: the kit has no antenna rules, no committed view is
listed under ``[[rebuilt]]``, no macro is a hardened block, no project fault
is listed, and the configuration freezes nothing.
