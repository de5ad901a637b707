Release 1.7
===========

Release 1.7 is commit 565db9e. On a fresh clone of it, with an empty build
folder, the locked set in place (``signoff lock``: LOCK PASS) and
the locked set beside it, ``make signoff`` synthesized the RTL at 800 ps,
built the layout to GDS with the ECO stage, built the hand-off views, ran
the sign-off command under both configurations on the one layout, and then
the project's own scripts. It took 73.4 minutes, beside the test command on
another clone and the first ``--release`` run, and ended with exit 0. The
final DEF has the SHA-256
``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``, the
same as run hold_17's, whose records the sign-off compared under each
configuration::

   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the two runs::

   ltm_1250: power_mw=52.924 period_ns=0.8 setup_slack_ns=0.059476 hold_slack_ns=0.003355
             pixel_rate_gpps=1.25 bench_latency_cycles=16 bench_solve_quarter_cycles=1209
   ltm:      power_mw=47.740 period_ns=0.889 setup_slack_ns=0.148476 hold_slack_ns=0.003355
             pixel_rate_gpps=1.1249 bench_latency_cycles=16 bench_solve_quarter_cycles=1209

The project's own scripts in the same run, every one passing::

   clock table: clean                        (speed grade, on the ltm_1250 parasitics)
   clock table: clean                        (block's grade, on the ltm parasitics)
   floorplan check: clean
   slvt share: 1039 of 31587 standard cells, 3.29% (limit 25%), 79921 taps and fill left out
   scan enable: clean
   gate enable proof: passed
   curve kept proof: passed
   hold buffers: 136 listed, 136 in the layout, 0 gone, 136 classified
   hold causes: 1 scan links, 37 light-source outputs
   last_round: estimate less sign-off -0.06 to +0.93 ps   (ECO comparison, func)
   last_round: estimate less sign-off -0.03 to +1.60 ps   (ECO comparison, shift)
   pin slacks: setup at SS, clk_core at 800 ps: 216 timed ports, worst 259.8 ps at pix_in_sof
   pin slacks: hold at FF, clk_core at 800 ps: 198 timed ports, worst 3.4 ps at ls_code_r[10]
   liberty check: pass, limit 5 ps, 800 ps SS -0.7 ps, FF -0.6 ps; 889 ps SS -0.7 ps, FF -0.6 ps
   chain 15: length 564, counted 564, not inverting, 628 bits checked   (scan shift, last chain)
   BENCH PASS                                (scan shift, four-state, divider phase, spare mapping)
   spare check: clean
   spares fault: the check fails the removed, resized, moved and untied copies

Release runs on the same build, side by side with the steps above::

   signoff run signoff/ltm_1250.toml --release   SIGNOFF PASS ltm_1250: 30 passed (47.5 minutes, 4 threads)
   signoff run signoff/ltm.toml --release        SIGNOFF PASS ltm: 30 passed (47.7 minutes, 4 threads)

``signoff/pending`` has no rows. The test command passed on a clean clone
of commit 4247ff8 with an empty ``HOME`` in 738 seconds.
