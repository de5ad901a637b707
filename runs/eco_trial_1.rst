Metal-only trial on the release layout
======================================

Run eco_trial_1 tries the metal-only ECO stage (``make eco-metal``,
``flow/eco_metal.tcl``) on a change that leaves the function as it is: the
spare buffer of group g02 is put into the data input of bit 20 of the APB
read-data register, 1.1 um from it. The base is the routed layout of run
signoff_8, whose final DEF has the SHA-256
``a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe``. The
trial is not released and its files are not kept in the repository.

Patch
-----

The patch, as given to ``make eco-metal METAL_NAME=trial_1
METAL_PATCH=FILE``::

   # trial: spare buffer of group g02 in front of the APB read-data register, bit 20
   net eco_trial_rdata_20
   connect spare_g02_buf1 A _15018_
   connect spare_g02_buf1 Y eco_trial_rdata_20
   connect u_regs/rdata_q[20]$_SDFF_PP0_ D eco_trial_rdata_20

The stage took 18 seconds, the flow's last step and the GDS merge a minute
more::

   eco metal: line 3, connect spare_g02_buf1/A to _15018_
   eco metal: line 4, connect spare_g02_buf1/Y to eco_trial_rdata_20
   eco metal: line 5, connect u_regs/rdata_q[20]$_SDFF_PP0_/D to eco_trial_rdata_20
   eco metal: 4 statements, 3 nets routed again
   eco metal: base layers unchanged, database written
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Configuration
-------------

The trial's sign-off configuration is ``signoff/ltm.toml`` of commit
be1d83d with the same locked limits (``include``), without its
``[[rebuilt]]`` entries, and with these lines in place of its ``[files]``
table::

   name = "ltm-trial_1"

   [files]
   synth = "build/ltm/results/1_2_yosys.v"
   def = "build/eco/trial_1/results/6_final.def"
   gds = "build/eco/trial_1/results/6_final.gds"

   [frozen]
   start = "build/ltm/results/6_final.def"
   keep = ["base_layers", "pins", "outline"]
   reason = "metal-only change on the routed base: a spare buffer joins one net of the APB register block, and no cell is added, removed, resized or moved"

   [[goal]]
   figure = "cells_added"
   max = 0

   [[goal]]
   figure = "cells_removed"
   max = 0

   [[goal]]
   figure = "cells_resized"
   max = 0

   [[goal]]
   figure = "cells_moved"
   max = 0

   [[goal]]
   figure = "nets_rerouted"

Sign-off
--------

The run with the checks that the stage must pass, ``signoff run CONFIG
--only frozen,equiv,rtl,structure,routing,drc,lvs,timing -j 6 --out
build/signoff/eco_trial_1b``, took 13 minutes::

   PASS  structure    7 of 7 items passed, 41 s
   PASS  frozen       3 of 3 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  corners      11 of 11 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  exceptions   3 of 3 items passed, 354 s
   PASS  sdc          22 of 22 items passed, 355 s
   PASS  routing      5 of 5 items passed, 398 s
   PASS  rtl          7 of 7 items passed, 551 s
   PASS  drc          3 of 3 items passed, 786 s
   SIGNOFF PARTIAL ltm-trial_1 (not signed off): 15 passed; not run: lock, design, bench,
   coverage, mutants, gatesim, size, crossings, placement, macros, grid, antenna, power, ir,
   rebuilt, levels, goals, faults, record

Every run check passed. The frozen check found no change of base layers,
pins or outline, and gave the figures cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 4. Worst setup and hold
(+81.0 ps at SS, +3.4 ps at FF) are those of the base, on other paths; the
read-data register's own path has 10 ns of period.

A first run that also took the ``goals`` check (``--out
build/signoff/eco_trial_1``) passed the same fifteen checks and the four
goals on the frozen figures, but failed ``goals`` as a whole: the locked
limits hold goals on the testbench and the die area, figures that a run
without ``bench`` and ``placement`` does not measure. The own goals read::

   cells_added pass 0 (at most 0)
   cells_removed pass 0 (at most 0)
   cells_resized pass 0 (at most 0)
   cells_moved pass 0 (at most 0)

Wires that moved
----------------

A comparison of the NETS sections of the base's and the trial's final DEF
found one new net (``eco_trial_rdata_20``) and three nets whose wiring
changed: the two that the patch touched (``_15018_`` and the group's tie net
``spare_g02_low1``) and one neighbour (``_14881_``). No clock net changed.
The clock table, measured again on the trial with its own extracted
parasitics, is the same as the base's in every
row of insertion, skew, macro pins, crossings and trunks
(``make clock-table CHECK_DEF=build/eco/trial_1/results/6_final.def
CLOCK_SPEF_DIR=build/signoff/eco_trial_1b/parasitics``).

Not checked
-----------

The trial ran no testbench, gate-level simulation, power or IR drop; the
function is covered by ``equiv`` and ``rtl``, and the change adds one buffer
to a path with 10 ns of period. Holding the wiring of every other net, which
a larger change may need, was not tried.
