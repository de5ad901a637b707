Release 1.2
===========

Release 1.2 is commit 2423751. It adds a scan capture test to the testbench
and the curve kept-word proof to the project's checks, and drops the
mutants row from ``signoff/pending``. The RTL is that of the freeze at
d2d7e3c and the flow is unchanged since the candidate 0afaf7a (run
release_4).

On a fresh clone of 2423751, with an empty build folder and the lock copied
in, ``make signoff`` synthesized the RTL, built the layout to GDS with the
ECO stage, built the hand-off views, ran the sign-off command in both modes
at SS, TT and FF, and then the project's own scripts. It took 29 minutes and
ended with exit 0::

   PASS  bench        13 of 13 items passed, 493 s
   PASS  coverage     3 of 3 items passed, 952 s
   PASS  gatesim      16 of 16 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1299 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/ltm.toml --release`` on the same build, which allows no
open item, then took 17 minutes::

   PASS  slack        45 of 45 items passed, 142 s
   PASS  bench        13 of 13 items passed, 599 s
   PASS  gatesim      16 of 16 items passed, 983 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts after the sign-off in ``make signoff``::

   outline 389.88 x 97.47 um (4.000:1), utilization 54.4%, 9022 scan flops, 12 unscanned
   floorplan check: clean
   slvt share: 2456 of 30933 standard cells, 7.94% (limit 25%)
   clock table: clean
   scan enable: 9022 pins in ::shift_unselected_data_pins, 9022 scan flops in the layout, 0 left out
   scan enable: clean
   gate enable proof: passed
   curve kept proof: passed
   hold buffers: 638 listed, 638 in the layout, 0 gone, 638 classified
   liberty check: pass, limit 5 ps, SS -0.9 ps, FF -0.9 ps
   scan shift (16 chains), four-state and divider phase simulations: BENCH PASS

The final DEF of this build equals that of signoff_5 byte for byte, so the
layout figures of the run record signoff_5, the timing-group tables,
the clock table and the pin table are those of release 1.2, and
the record check held every figure within its band, so no new record was
written.

Mutation draw
-------------

The draw is unchanged, since the RTL is. The capture part of the ``shift``
run catches mutant 11.

.. list-table::
   :header-rows: 1

   * - Draw
     - release_4 (testbench of release 1.0)
     - release_5
   * - all, caught
     - 25 of 30
     - 26 of 30 (bar 26)
   * - all, survivors
     - 0, 3, 4, 11, 16
     - 0, 3, 4, 16
   * - control, caught
     - 19 of 20
     - 19 of 20 (bar 14)
   * - control, survivors
     - 105 (99 set aside)
     - 105 (99 set aside)
   * - coverage, lines and branches
     - 99.00 %, 97.67 %
     - 99.00 % (1,189 of 1,201), 97.67 % (461 of 472)

Answers of the survivors (testbench description, section Mutation
survivors):

- 11, caught: the sign-off's repeat of its run fails first with ``apb:
  transfer at 0x010 never completed``.
- 0: proved to change no output of the curve store in functional mode
  (``make curve-kept-proof``, which fails on its faulty copy).
- 3 and 16: ``make gate-enable-proof`` shows the gate enables equal to the
  macro's enables, so the macro acts in the same cycles; the last step is
  reasoning from the macro model.
- 4 and 105: the interface specification bounds only the age of the status
  registers, so no port can show the newer snapshots; reasoning, unchanged
  since release 1.0.

Every bench run passes on the RTL and, from three random starts and from all
ones, on the synthesized and the final netlist (``gatesim`` above). The
``shift`` run now simulates 18.3 us against 17.9 us.

The test command (``.ci/run``) passed on a clean clone of commit 2423751 with
an empty ``HOME`` in 10.4 minutes.
