Metal-only trial on the release 1.7 layout
==========================================

Run eco_trial_3 repeats release 1.4's function-neutral trial (runs
eco_trial_1 and eco_trial_2) on the layout of release 1.7, so that the
metal-only stage is known to work on the new base. It is recorded and not
released, and its files are not kept in the repository. The base is the
layout of run hold_17, whose final DEF has the SHA-256
``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``, which
the stage checked before it started (``METAL_BASE_SHA256``, commit b2ced16).

Patch
-----

The patch of run eco_trial_2, unchanged: the spare buffer of group g02 goes
into the data input of bit 20 of the APB read-data register, whose data net
is still ``_15098_``, as the netlist is release 1.6's. Given to ``make
eco-metal METAL_NAME=trial_3 METAL_PATCH=FILE``, the stage took 45 seconds
with the flow's last step and the GDS merge::

   eco metal: line 3, connect spare_g02_buf1/A to _15098_
   eco metal: line 4, connect spare_g02_buf1/Y to eco_trial_rdata_20
   eco metal: line 5, connect u_regs/rdata_q[20]$_SDFF_PP0_/D to eco_trial_rdata_20
   eco metal: 4 statements, 3 nets routed again, 34455 held
   eco metal: database written

Configuration and sign-off
--------------------------

The trial's configuration was that of run eco_trial_2 with the trial's DEF
and GDS, named ``ltm_1250-trial_3``, the ``[frozen]`` table starting at the
base's final DEF. ``signoff run CONFIG --only
frozen,equiv,rtl,structure,routing,drc,lvs,timing -j 4`` took 22 minutes,
beside the release run::

   PASS  structure    7 of 7 items passed, 47 s
   PASS  frozen       3 of 3 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 286 s
   PASS  slack        45 of 45 items passed, 286 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  routing      5 of 5 items passed, 476 s
   PASS  rtl          7 of 7 items passed, 746 s
   PASS  clocks       16 of 16 items passed, 749 s
   PASS  exceptions   3 of 3 items passed, 749 s
   PASS  constrained  19 of 19 items passed, 749 s
   PASS  sdc          22 of 22 items passed, 749 s
   PASS  drc          3 of 3 items passed, 1291 s
   SIGNOFF PARTIAL ltm_1250-trial_3 (not signed off): 15 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir,
   rebuilt, levels, goals, faults, record

The frozen check gave base layers, pins and outline 0 changes, cells
added, removed, resized and moved 0, and 3 nets routed again. Worst setup
and hold (+59.5 ps at SS, +3.4 ps at FF) are the base's, on other paths.
``flow/changed_nets.py`` on the two final DEFs found the new net
``eco_trial_rdata_20`` and two changed nets, ``_15098_`` and the group's
tie net ``spare_g02_low1``, and no clock net.

Not checked
-----------

The trial ran no testbench, gate simulation, power or IR drop, and the
``goals`` check was left out, as in runs eco_trial_1 and eco_trial_2. The
clock table was not measured again on the trial.
