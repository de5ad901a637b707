Metal-only trial on the release 1.6 layout
==========================================

Run eco_trial_2 repeats release 1.4's function-neutral trial (run
eco_trial_1) on the new layout, so that the metal-only stage is known to
work on release 1.6's base. It is recorded and not released, and its files
are not kept in the repository. The base is the layout of run grade_3,
whose final DEF has the SHA-256
``88919a6320f4c475849255fb5b0f6ab49d3ae29b7522dfd1d3100585a5aba4af``, which
the stage checked before it started (``METAL_BASE_SHA256``).

Patch
-----

The spare buffer of group g02, 19.0 um from the register, is put into the
data input of bit 20 of the APB read-data register, whose data net is
``_15098_`` in this netlist. Given to ``make eco-metal METAL_NAME=trial_2
METAL_PATCH=FILE``::

   # trial: spare buffer of group g02 in front of the APB read-data register, bit 20
   net eco_trial_rdata_20
   connect spare_g02_buf1 A _15098_
   connect spare_g02_buf1 Y eco_trial_rdata_20
   connect u_regs/rdata_q[20]$_SDFF_PP0_ D eco_trial_rdata_20

The stage took 23 seconds, with the flow's last step and the GDS merge::

   eco metal: line 3, connect spare_g02_buf1/A to _15098_
   eco metal: line 4, connect spare_g02_buf1/Y to eco_trial_rdata_20
   eco metal: line 5, connect u_regs/rdata_q[20]$_SDFF_PP0_/D to eco_trial_rdata_20
   eco metal: 4 statements, 3 nets routed again, 34590 held
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Configuration and sign-off
--------------------------

The trial's configuration was ``signoff/ltm_1250.toml`` of commit 3af1091
with the same locked limits, without its ``[[rebuilt]]`` entries, named
``ltm_1250-trial_2``, with the trial's DEF and GDS in ``[files]``, and with
the ``[frozen]`` table and goals of run eco_trial_1 (start at the base's
final DEF, keep base layers, pins and outline; cells added, removed,
resized and moved at most 0). ``signoff run CONFIG --only
frozen,equiv,rtl,structure,routing,drc,lvs,timing -j 6`` took 14 minutes::

   PASS  structure    7 of 7 items passed, 46 s
   PASS  frozen       3 of 3 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        45 of 45 items passed, 146 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  sdc          22 of 22 items passed, 357 s
   PASS  routing      5 of 5 items passed, 456 s
   PASS  rtl          7 of 7 items passed, 596 s
   PASS  drc          3 of 3 items passed, 855 s
   SIGNOFF PARTIAL ltm_1250-trial_2 (not signed off): 15 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir,
   rebuilt, levels, goals, faults, record

The frozen check gave base layers, pins and outline 0 changes, cells
added, removed, resized and moved 0, and 3 nets routed again. Worst setup
and hold (+61.7 ps at SS, +2.6 ps at FF) are the base's, on other paths.
``flow/changed_nets.py`` on the two final DEFs found the new net
``eco_trial_rdata_20`` and two changed nets, ``_15098_`` and the group's
tie net ``spare_g02_low1``, and no clock net; no neighbour moved, as the
stage holds every other net's wiring since release 1.5.

Not checked
-----------

The trial ran no testbench, gate simulation, power or IR drop, and the
``goals`` check was left out because the locked goals need bench and die
figures that this partial run does not measure (as in run eco_trial_1).
The clock table was not measured again on the trial.
