Release 1.6
===========

Release 1.6 is commit 04ed719. On a fresh clone of it, with an empty build
folder, the lock of release 1.6 in place (``signoff lock``: LOCK PASS) and
the locked set beside it, ``make signoff`` synthesized the RTL at 800 ps,
built the layout to GDS with the ECO stage, built the hand-off views, ran
the sign-off command under both configurations on the one layout, and then
the project's own scripts. It took 55.2 minutes and ended with exit 0. The
final DEF has the SHA-256
``88919a6320f4c475849255fb5b0f6ab49d3ae29b7522dfd1d3100585a5aba4af``, the
same as run grade_3's, whose records the sign-off compared (record 19 of
19 under each configuration)::

   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the two runs::

   ltm_1250: power_mw=52.948 period_ns=0.8 setup_slack_ns=0.061689 hold_slack_ns=0.002567
             pixel_rate_gpps=1.25 bench_latency_cycles=16 bench_solve_quarter_cycles=1209
   ltm:      power_mw=47.761 period_ns=0.889 setup_slack_ns=0.15069 hold_slack_ns=0.002567
             pixel_rate_gpps=1.1249 bench_latency_cycles=16 bench_solve_quarter_cycles=1209

The project's own scripts in the same run, every one passing::

   clock table: clean                        (speed grade, on the ltm_1250 parasitics)
   clock table: clean                        (block's grade, on the ltm parasitics)
   floorplan check: clean
   slvt share: 851 of 31723 standard cells, 2.68% (limit 25%), 79982 taps and fill left out
   scan enable: clean
   gate enable proof: passed
   curve kept proof: passed
   hold buffers: 351 listed, 351 in the layout, 0 gone, 351 classified
   hold causes: 134 scan links, 37 light-source outputs
   liberty check: pass, limit 5 ps, SS -0.9 ps, FF -0.8 ps
   chain 15: length 564, counted 564, not inverting, 628 bits checked   (scan shift, last chain)
   BENCH PASS                                (scan shift, four-state, divider phase, spare mapping)
   spare check: clean
   spares fault: the check fails the removed, resized, moved and untied copies

On the same build, ``signoff run signoff/ltm_1250.toml --release`` passed
in 23.0 minutes and ``signoff run signoff/ltm.toml --release`` in 22.0
minutes, one after the other with 8 threads each::

   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` holds no rows. The test command (``.ci/run``) passed on
clean clones with an empty ``HOME``: of commit be58f68, the fold, in 655
seconds, and of commit 2910e86, whose changes after 04ed719 are documents
and run records only, in 618 seconds.
