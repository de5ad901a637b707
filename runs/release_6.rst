Release 1.3
===========

Release 1.3 is commit 584f33d. It balances the clock at the gated branches
and recovers the hold buffers that the memory clock gating of release 1.2
added (run hold_3), with the RTL of the freeze at d2d7e3c and the
testbench of release 1.2 unchanged. Its layout is that of run signoff_6,
and its sign-off record (``runs/signoff.csv``) was written there.

On a fresh clone of 584f33d, with an empty build folder and the lock copied
in, ``make signoff`` synthesized the RTL, built the layout to GDS with the
ECO stage, built the hand-off views, ran the sign-off command in both modes
at SS, TT and FF, and then the project's own scripts. It took 24 minutes and
ended with exit 0::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 122 s
   PASS  bench        13 of 13 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 606 s
   PASS  power        4 of 4 items passed, 677 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  gatesim      16 of 16 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is byte for byte that of signoff_6, so every layout figure of
that run stands. The project's scripts on the same build::

   outline 389.88 x 97.47 um (4.000:1), utilization 54.4%, 9022 scan flops, 12 unscanned
   slvt share: 950 of 30450 standard cells, 3.12% (limit 25%), 79708 taps and fill left out
   clock table: clean
   scan enable: clean
   hold buffers: 198 listed, 198 in the layout, 0 gone, 198 classified
   hold causes: 36 scan links, 37 light-source outputs
   liberty check: pass, limit 5 ps, SS -0.8 ps, FF -0.9 ps

with the gate enable and curve kept-word proofs passing, and scan shift of
the routed netlist through 16 chains, the four-state simulation and the
divider phase simulation each ending in ``BENCH PASS``.

The mutation draw caught 26 of 30 (bar 26) and 19 of 20 control mutants
(bar 14, one set aside), and coverage was 99.00% of lines and 97.67% of
branches, the same as release 1.2, as expected with the testbench and RTL
unchanged.

``signoff run signoff/ltm.toml --release`` on the same build, which allows no
open item, then took 15 minutes::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 112 s
   PASS  bench        13 of 13 items passed, 170 s
   PASS  drc          3 of 3 items passed, 870 s
   PASS  gatesim      16 of 16 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

Hold buffers by class, release 1.2 against release 1.3:

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.2
     - release 1.3
   * - SI, func round
     - 122
     - 36
   * - SI, shift round
     - 14
     - 15
   * - H2 core to half
     - 25
     - 1
   * - H2 half to quarter
     - 162
     - 0
   * - H2 quarter to core
     - 14
     - 23
   * - H2 quarter to half
     - 9
     - 3
   * - H3 behind a unit clock gate
     - 29
     - 33
   * - H4 light-source outputs
     - 164
     - 1
   * - H5 macro inputs
     - 37
     - 22
   * - other
     - 62
     - 64
   * - total
     - 638
     - 198

The test command (``.ci/run``) passed on a clean clone of commit 914e2d4,
which differs from 584f33d in documents only, with an empty ``HOME`` in
9.0 (541 s) minutes.
