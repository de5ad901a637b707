Release 1.1
===========

Release 1.1 is commit 68a373e. On a fresh clone of it, with an empty build
folder and the lock holding the testbench of release 1.0, ``make signoff``
synthesized the RTL, built the layout to GDS with the ECO stage, built the
hand-off views, ran the sign-off command in both modes at SS, TT and FF, and
then the project's own scripts. It took 23.9 minutes and ended with exit 0.
``signoff run signoff/ltm.toml --release`` on the same build then passed in
14.8 minutes (run release_3)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        45 of 45 items passed, 113 s
   PASS  bench        13 of 13 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 316 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 886 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The run in ``make signoff`` gave the same verdict, 30 passed. The project's
scripts after it::

   outline 389.88 x 97.47 um (4.000:1), utilization 54.2%, 8981 scan flops, 12 unscanned
   floorplan check: clean
   slvt share: 2136 of 30118 standard cells, 7.09% (limit 25%)
   clock table: clean
   scan enable: 8981 pins in ::shift_unselected_data_pins, 8981 scan flops in the layout, 0 left out
   scan enable: clean
   hold buffers: 472 listed, 472 in the layout, 0 gone, 472 classified
   liberty check: pass, limit 5 ps, SS -0.9 ps, FF -0.6 ps
   scan shift, four-state and divider phase simulations: BENCH PASS

The final DEF of this build equals that of signoff_4 byte for byte, so the
figures of the run record signoff_4, the timing-group tables,
the clock table and the pin table are those of release 1.1, and
the record check held every figure within its band.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release_2)
     - release 1.1 (release_3)
   * - hold buffers
     - 2,609 (2,621 in the earlier tally)
     - 472
   * - standard cells in the layout
     - 32,374
     - 30,118
   * - cell area, sign-off figure
     - 5,632.8 um2
     - 5,490.1 um2
   * - utilization
     - 54.6%
     - 54.2%
   * - worst setup, func SS
     - +95.4 ps
     - +75.0 ps
   * - worst hold, any mode and corner
     - +2.8 ps (shift SS)
     - +0.2 ps (func FF)
   * - power, total / clock tree and gates / flops and latches
     - 79.56 / 2.03 / 4.32 mW
     - 79.56 / 2.04 / 4.32 mW

Not run again for this release: the CI command on the release commit itself
(it ran on the commit that records this release, see Releases, section
Release 1.1).
