Metal-only trial on the derivative's layout
===========================================

Run eco_trial_2x1 repeats release 1.4's function-neutral trial (runs
eco_trial_1 to eco_trial_3) on the derivative's layout, so that the
metal-only stage is known to work on the derivative's base. It is recorded
and not released, and its files are not kept in the repository. The base is
the layout of run signoff_2x1_2, whose final DEF has the SHA-256
``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``, which
the stage checked before it started (``METAL_BASE_SHA256`` of
``flow/layout_2x1.mk``).

Patch
-----

The patch of runs eco_trial_2 and eco_trial_3, unchanged: the spare buffer of
group g02 goes into the data input of bit 20 of the APB read-data register,
whose data net is ``_15098_`` in the derivative too, as the netlist is the
block's. ``make LAYOUT=2x1 eco-metal METAL_NAME=trial_2x1 METAL_PATCH=FILE``
took about 1.5 minutes with the flow's last step and the GDS merge::

   eco metal: line 3, connect spare_g02_buf1/A to _15098_
   eco metal: line 4, connect spare_g02_buf1/Y to eco_trial_rdata_20
   eco metal: line 5, connect u_regs/rdata_q[20]$_SDFF_PP0_/D to eco_trial_rdata_20
   eco metal: 4 statements, 3 nets routed again, 33625 held
   eco metal: database written

Configuration and sign-off
--------------------------

The trial's configuration was ``signoff/ltm_2x1.toml`` with the trial's DEF
and GDS, named ``ltm_2x1-trial_1``, with a ``[frozen]`` table starting at the
base's final DEF (keeping base layers, pins and outline) and the goals of no
cell added, removed, resized or moved. ``signoff run CONFIG --only
frozen,equiv,rtl,structure,routing,drc,lvs,timing -j 4`` took 27 minutes,
beside the derivative's recorded sign-off::

   PASS  structure    7 of 7 items passed, 60 s
   PASS  frozen       3 of 3 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  electrical   13 of 13 items passed, 652 s
   PASS  routing      5 of 5 items passed, 652 s
   PASS  parasitics   3 of 3 items passed, 654 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  corners      11 of 11 items passed, 654 s
   PASS  slack        45 of 45 items passed, 656 s
   PASS  exceptions   3 of 3 items passed, 980 s
   PASS  clocks       16 of 16 items passed, 981 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  sdc          22 of 22 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1640 s
   SIGNOFF PARTIAL ltm_2x1-trial_1 (not signed off): 15 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir,
   rebuilt, levels, goals, faults, record

The frozen check gave cells added, removed, resized and moved 0, and 3 nets
routed again. Worst setup and hold (+63.8 ps at SS in func, +3.2 ps at FF)
are the base's. ``flow/changed_nets.py`` on the two final DEFs found the new
net ``eco_trial_rdata_20`` and two changed nets, ``_15098_`` and the group's
tie net ``spare_g02_low1``, and no clock net.

Not checked
-----------

The trial ran no testbench, gate simulation, power or IR drop, and the
``goals`` check was left out, as in runs eco_trial_1 to eco_trial_3. The
clock table was not measured again on the trial.
