Release 1.5
===========

Release 1.5 is the slew filter's rising step, made in metal on the base of
release 1.4 (the change ``slew_rise``; run records joins_1, slew_rise_1 and
signoff_9). Its sources are those of commit 1f134ec, whose sign-off record
holds the rows of ``ltm-slew_rise`` from the ``--record`` run of signoff_9.

Build
-----

On a fresh clone of 1f134ec, with an empty build folder and the lock copied
in, ``make signoff`` rebuilt release 1.4 from its frozen RTL and scripts,
signed it off, made the change's copy, synthesis, join proof and its fault
copy, metal patch and layout on the rebuilt base, built the change's
hand-off views, signed the change off and ran the project's own scripts on
both layouts. It took 61 minutes (3,649 s) and ended with exit 0. The base::

   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The change::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  slack        45 of 45 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 536 s
   PASS  rtl          7 of 7 items passed, 645 s
   PASS  bench        14 of 14 items passed, 719 s
   PASS  power        4 of 4 items passed, 1035 s
   PASS  gatesim      18 of 18 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm-slew_rise: 31 passed; not applicable: antenna, levels, faults

Both final DEFs are byte for byte those of signoff_9, so every layout
figure of that run stands::

   a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe  build/ltm/results/6_final.def
   d90b9add0b737f4ab2cd4e4851853ccf0211e03110cb5e8494df3011a25911ef  build/eco/slew_rise/layout/results/6_final.def

The project's scripts on the change's layout, in the same build::

   clock table: clean
   clock compare: largest change of a sink 0.4 ps
   outline 389.88 x 97.47 um (4.000:1), utilization 54.6%, 9022 scan flops, 62 unscanned
   slvt share: 774 of 31203 standard cells, 2.48% (limit 25%), 79752 taps and fill left out
   hold buffers: 169 listed, 169 in the layout, 0 gone, 169 classified
   hold causes: 11 scan links, 37 light-source outputs
   eco case: run slew_rise fails on the base's RTL, as it must:
   BENCH FAIL 27088 errors
   spare groups: 50, spares: 718, in use: 68
   used by kind: inv 11 nand 21 nor 33 aoi 0 oai 0 xor 2 xnor 1 buf 0 dff 0 tiehi 0 tielo 0
   free by kind: inv 97 nand 91 nor 107 aoi 50 oai 50 xor 23 xnor 24 buf 50 dff 50 tiehi 50 tielo 58
   spares fault: the check fails the idle copy (1 findings)
   level slack: level_b at SS +1245.8 ps from u_solver/level_b[2]$_DFFE_PP_/QN
   changed nets: 149 (68 added), clock nets among them: 0
   all                       110967    47.767       1.602

with scan shift through all 16 chains, the four-state and divider-phase
simulations on the copy's RTL each ending in ``BENCH PASS``, and the spare
check failing each of its five bad copies on the finding put in. The base's
own scripts gave the figures of release 1.4 (clock table clean, Liberty
check -0.9 ps at SS and FF, spare check clean, farthest standard cell 23.4
um from its group).

Release runs
------------

On the same build, with their own output folders:

``signoff run signoff/ltm_slew_rise.toml --release -j 8 --out
build/signoff/release_eco`` took 23 minutes (1,372 s)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 122 s
   PASS  slack        45 of 45 items passed, 179 s
   PASS  bench        14 of 14 items passed, 632 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  gatesim      18 of 18 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm-slew_rise: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/ltm.toml --release -j 6 --out
build/signoff/release_base``, begun while ``make signoff`` was still
signing off the change, took 30 minutes (1,788 s)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 393 s
   PASS  bench        13 of 13 items passed, 990 s
   PASS  gatesim      16 of 16 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1720 s
   PASS  mutants      2 of 2 items passed, 1785 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

Mutants on the change's copy: 26 of 30 and 19 of 20 control, survivors 0,
3, 4, 16 and 105 as in release 1.4.

``signoff/pending`` holds no row. The test command (``.ci/run``) passed on
a clean clone of commit 7d54417, which differs from 1f134ec in the
sign-off record and documents only, with an empty ``HOME`` in 545 seconds,
and on a clean clone of eee00b9, which adds this record, in 605 seconds.
