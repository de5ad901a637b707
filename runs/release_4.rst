Release 1.2 candidate
=====================

The candidate for release 1.2 is commit 0afaf7a. On a fresh clone of it, with
an empty build folder and the lock holding the testbench of release 1.0,
``make signoff`` synthesized the RTL, built the layout to GDS with the ECO
stage, built the hand-off views, ran the sign-off command in both modes at SS,
TT and FF, and then the project's own scripts. It took 28.0 minutes and ended
with exit 0, and its sign-off gave ``SIGNOFF OPEN ltm (not signed off): 29
passed; open: mutants``. ``signoff run signoff/ltm.toml --release`` on the
same build, which allows no open item, then took 18.0 minutes (run
release_4)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        45 of 45 items passed, 155 s
   PASS  bench        13 of 13 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1031 s
   FAIL  mutants      1 of 2 items passed, 1075 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ltm (not signed off): 29 passed; failed: mutants; not applicable:
   frozen, antenna, levels, faults

Release 1.2 is therefore not signed off. The one failing item is the mutation
draw of the gated RTL against the testbench of release 1.0, which is held
fixed. Its two new survivors change only when a macro is clocked
(testbench description, section Mutation survivors), and the check that would
catch them looks at the gate enables inside the design, a test for the
testbench once it is open. Every other check passed, the control draw
included (19 of 20).

The project's scripts after the sign-off in ``make signoff``::

   outline 389.88 x 97.47 um (4.000:1), utilization 54.4%, 9022 scan flops, 12 unscanned
   floorplan check: clean
   slvt share: 2456 of 30933 standard cells, 7.94% (limit 25%)
   clock table: clean
   scan enable: 9022 pins in ::shift_unselected_data_pins, 9022 scan flops in the layout, 0 left out
   scan enable: clean
   gate enable proof: passed
   hold buffers: 638 listed, 638 in the layout, 0 gone, 638 classified
   liberty check: pass, limit 5 ps, SS -0.9 ps, FF -0.9 ps
   scan shift, four-state and divider phase simulations: BENCH PASS

The final DEF of this build equals that of signoff_5 byte for byte, so the
figures of the run record signoff_5, the timing-group tables,
the clock table and the pin table are those of this candidate, and
the record check held every figure within its band.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (release_3)
     - release 1.2 candidate (release_4)
   * - power, total (TT, workload)
     - 79.56 mW
     - 47.82 mW
   * - power, macros' views
     - 34.83 mW
     - 3.48 mW
   * - hold buffers
     - 472
     - 638
   * - standard cells in the layout
     - 30,118
     - 30,933
   * - cell area, sign-off figure
     - 5,490.1 um2
     - 5,573.2 um2
   * - utilization
     - 54.2%
     - 54.4%
   * - worst setup, func SS
     - +75.0 ps
     - +94.9 ps
   * - worst hold, all modes and corners
     - +0.2 ps (func FF)
     - +1.2 ps (func and shift FF)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 29 passed, mutants failed

The test command (``.ci/run``) passed on a clean clone of commit 0afaf7a with
an empty ``HOME`` in 7.8 minutes; its mutation step reports the item as open.
