Release 1.4
===========

Release 1.4 is commit be1d83d. It adds 50 spare groups to the base layers
(Spare cells, run spares_1) and the metal-only ECO stage, tried in run
eco_trial_1, with the RTL of the freeze at d2d7e3c and the testbench of
release 1.2 unchanged. Its layout is that of run signoff_8, and its sign-off
record (``runs/signoff.csv``) was written there.

On a fresh clone of be1d83d, with an empty build folder and the lock copied
in, ``make signoff`` synthesized the RTL, built the layout to GDS with the
spare groups and the ECO stage, built the hand-off views, ran the sign-off
command in both modes at SS, TT and FF, and then the project's own scripts.
It took 27 minutes and ended with exit 0::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 380 s
   PASS  bench        13 of 13 items passed, 629 s
   PASS  power        4 of 4 items passed, 668 s
   PASS  gatesim      16 of 16 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is byte for byte that of signoff_8, so every layout figure of
that run stands. Its SHA-256, which the base of a later metal-only change
must match (``METAL_BASE_SHA256``), is::

   a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe  build/ltm/results/6_final.def

The project's scripts on the same build::

   outline 389.88 x 97.47 um (4.000:1), utilization 54.6%, 9022 scan flops, 62 unscanned
   slvt share: 774 of 31203 standard cells, 2.48% (limit 25%), 79752 taps and fill left out
   clock table: clean
   scan enable: clean
   hold buffers: 169 listed, 169 in the layout, 0 gone, 169 classified
   hold causes: 11 scan links, 37 light-source outputs
   liberty check: pass, limit 5 ps, SS -0.9 ps, FF -0.9 ps
   65528 cases, 247 steps raised to 1, 0 errors
   farthest standard cell: _44680_ at 23.4 um from group g18 (limit 30 um)
   spare check: clean

with the gate enable and curve kept-word proofs passing, the spare check
failing each of its four bad copies (a spare removed, resized, moved and
untied) on the finding put in, and scan shift of the routed netlist through
16 chains, the four-state simulation, the divider phase simulation and the
spare mapping simulation each ending in ``BENCH PASS``.

The mutation draw caught 26 of 30 (bar 26) and 19 of 20 control mutants
(bar 14, one set aside), and coverage was 99.00% of lines and 97.67% of
branches, the same as release 1.3, as expected with the testbench and RTL
unchanged.

``signoff run signoff/ltm.toml --release`` on the same build, which allows no
open item, then took 16 minutes::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 122 s
   PASS  bench        13 of 13 items passed, 141 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  gatesim      16 of 16 items passed, 934 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` holds no row. The test command (``.ci/run``) passed on a
clean clone of commit 8011c80, which differs from be1d83d in documents only,
with an empty ``HOME`` in 506 seconds.

Hold buffers by class against release 1.3, and the causes of the classes
that rose, are in the run record signoff_8.
