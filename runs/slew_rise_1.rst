Routing the slew filter's rising step in metal
==============================================

Run slew_rise_1 routes the metal patch of the change ``slew_rise``
(``eco/slew_rise/metal.patch``) on the rebuilt base of release 1.4, whose
final DEF has the SHA-256
``a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe``. The
patch joins 68 spare gates (23 for red, 23 for green, 22 for blue) to the
join nets of run joins_1 and moves the two loads of each colour's step bit
0 onto the new bit. It touches 149 nets, 68 of them new.

The attempts below were scripted trials in a scratch folder, each from the
base's routed database. Only the last is kept, as ``flow/eco_metal.tcl``.

Neighbours free to move
-----------------------

The first stage opened the global router's incremental mode, applied the
patch, removed the wires of the touched nets and called the detailed
router on the whole layout. The router then also rips up and moves
untouched wires that stand in the way. The spares of a group abut in two
rows (about 820 pin shapes in the 6 um around group g05), and with every
spare of a group in use the new wires crowd there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares a group
     - Violations after detailed routing
   * - Nearest spares first
     - any
     - 74, all around group g05
   * - Second call of the detailed router on the result
     - any
     - 74
   * - Longer run (time limit raised)
     - any
     - 74
   * - Off-track spreading disabled
     - any
     - 82
   * - Fill cells removed before routing
     - any
     - 74
   * - Group g05 skipped
     - any
     - 177
   * - At most 12 of a group's 24 logic spares
     - 12
     - 206
   * - At most 8
     - 8
     - 1,524
   * - Every net with a pin in a box of 26 to 46 um by 56 to 72 um
       routed again
     - 12
     - 4,705
   * - Every signal net routed again
     - 12
     - about 120,000

Freeing more wires made the result worse, because the base was routed in
many iterations that the incremental call does not repeat. Capping the
groups spread the gates over more groups and lengthened the new wires,
which then crossed more of the free neighbours.

Held nets
---------

The kept stage holds every untouched net. Its wire is detached from the
net, and its shapes are written as fixed special wiring of the same layers,
so the router sees them as obstructions that it can neither rip up nor
move. The touched nets are routed by the global router and the detailed
router with the base's settings (routing adjustment 0.25, signal layers M2
to M7, clock layers M4 to M7). The wires are then attached to their nets
again and the router checks the whole layout without routing, through the
hook that ``tools/`` gives, and the stage stops on any violation.

.. list-table::
   :header-rows: 1

   * - Trial
     - Violations
     - Antenna violations
   * - Held nets, any number of a group's spares
     - 106
     - not run
   * - Held nets, at most 12 of a group's 24 logic spares
     - 0
     - 0

With held nets and the cap of 12 the patch routes clean. The cap is the
default of ``make eco-patch`` (``ECO_PATCH_ARGS``). Nine groups give
spares: g03 3, g04 12, g05 12, g06 12, g08 12, g09 2, g11 7, g12 7 and
g13 1. The farthest spare lies 28.8 um from the loads of its colour's step
bit. The stage's log on the release build::

   eco metal: 267 statements, 149 nets routed again, 34078 held
   eco metal: database written
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Held nets keep the rest of the layout as the base drew it: only the 149
touched nets change wiring, and no clock net is among them (the list that
``flow/changed_nets.py`` writes). The new wires take longer detours around
the held ones, which the quarter-rate path into ``level_*`` can afford.

The stage's own check was seen to fail on a bad input: the same stage on
a patch made with no cap on the groups (``flow/spare_patch.py patch
--group-limit 99``, farthest spare 14.1 um) stops with::

   [INFO DRT-0199]   Number of violations = 106.
   [ERROR FLW-0550] 106 routing violations after the metal-only change

What was not tried
------------------

A patch that prefers spares in groups with free routing tracks, instead of
the nearest, was not tried, because the cap already routed clean.
