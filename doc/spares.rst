Spare cells
===========

The layout holds 50 groups of spare cells in the base layers, so that a
change of function after the base layers are made can be built in the metal
and via layers alone. A change takes spares from the groups near the logic
it alters and joins their pins to the nets it names; no cell is added,
removed, resized or moved.

Groups
------

Every group holds the cells below, all LVT. The xor column alternates
between ``XOR2x1`` and ``XNOR2x1`` from one group to the next. The four
solver groups carry more NOR2, NAND2 and inverters, the gates that the
planned change of the solver's rising step maps to (section Slew filter's rising step).

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Base group
     - Solver group
     - Inputs tied to
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - 4
     - low
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 5
     - high
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 12
     - low
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 1
     - high
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 1
     - low
   * - ``xor`` or ``xnor``
     - ``XOR2x1_ASAP7_75t_L`` or ``XNOR2x1_ASAP7_75t_L``
     - 1
     - 1
     - low
   * - ``buf``
     - ``HB1xp67_ASAP7_75t_L``, the hold repair's buffer
     - 1
     - 1
     - low
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 1
     - low (D and CLK)
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 1
     -
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 3
     -

A cell is named ``spare_<group>_<function><n>``, for example
``spare_g05_nor7``, and the tie nets ``spare_<group>_high<n>`` and
``spare_<group>_low<n>``. A tie cell drives at most 16 inputs. Outputs are
left open. The 46 base groups and 4 solver groups hold 718 cells, 2.3% of
the standard cells of the layout of run signoff_8.

The logic spares, the tie cells and the tie nets are dont_touch. The spare
flops are not, because a dont_touch flop stops the tree builder; their tied
clock keeps them off every tree, and they are plain flops, which the scan
stitch never takes. They are listed among the unscanned registers
(``spare_*_dff*`` in ``UNSCANNED_REGISTERS``, see Crinoline-LTM scan,
section Unscanned registers). A flop that a later change takes stays
unscanned and listed.

Placement
---------

The groups are created after global placement (``flow/spares.tcl``, a hook
of the global placement step) and legalized with the rest in detailed
placement, after which every spare is fixed. The tree, the hold ECO and the
power recovery therefore leave them where they are.

Candidate places lie on a 3 um grid over the core, where a group of about
3 um in two rows stays 2 um clear of every macro, 1 um clear of the core
edge, and outside a box of 32 by 8 um around the die centre, where the tree
step fixes the root muxes and the divider gates. The core is cut into 3 um bins, each
weighted by the standard cells and ports in it at global placement. The
groups are chosen in three passes:

#. Reach. Each round takes the candidate whose 22 um circle holds the most
   weight not yet within reach of a group, where every bin of the row area
   counts once and once more for each cell. This goes on until every bin of
   the row area, the channels between the curve macros included, is within
   22 um of a group. Groups whose bins are all reached by others are then
   dropped. Ports count because the tree step later places the clock feed
   buffers beside them, and empty bins count because repair moves buffers
   into gaps after placement. On the layout of run signoff_8 this took 40
   groups.
#. Density. Further groups go where the cells per group within reach are
   most, each at least 10 um from the others, up to 46 groups.
#. Solver. Four solver groups go to the candidates nearest the centroid of
   the slew-filter registers (``u_solver/level_*``, ``u_solver/ls_code_*``),
   each at least 7 um from every other group.

The groups are numbered from west to east. The 22 um reach leaves 8 um of
the 30 um aim for legalization and later moves (run spares_1).

Group table
-----------

The table below is the groups table that ``make spares-check``
(``flow/check_spares.py``) wrote on the final layout of run signoff_8. A
group's place is the centroid of its cells, and ``farthest_um`` is the
distance to the farthest standard cell whose nearest group it is.

.. csv-table::
   :file: spare_groups.tsv
   :delim: tab
   :header-rows: 1

On that layout the farthest standard cell lies 23.4 um from its nearest
group, against the aim of 30 um.

Slew filter's rising step
-------------------------

The first change made from the spares was the slew filter's rising step of
release 1.5 (change ``slew_rise``). Release 1.6 carries the step in the RTL
and lays the block out again, so on its layout every spare is free (run
grade_3: 50 groups, 718 spares, none in use, the farthest standard cell
23.3 um from its nearest group, 11 groups within 40 um of the slew-filter
registers with 30 inverters, 34 NAND2 and 62 NOR2). The layout of release
1.7 gives the same figures (run hold_17, with
``u_apply/bottom_low_s9[8]`` as the farthest cell, 23.3 um from group g26). The rest of this
section describes release 1.5's layout (commit 1f134ec). A positive difference *t* - *cur*
smaller than 2^\ ``SLEW_SHIFT`` gave a step of 0 up to release 1.4, so a
rising current stopped up to 2^\ ``SLEW_SHIFT`` - 1 codes short of its
target. The change makes such a step 1. For each colour it puts

   *step*\ :sub:`0`' = *step*\ :sub:`0` | (*step*\ :sub:`11:1` = 0 & *d*\ :sub:`6:0` != 0)

in front of bit 0 of the adder, where *step* is the shifted difference and
*d* the difference. A zero step means 0 <= *d* < 128, so the sign and the
upper bits of *d* need no gate, and a falling difference never gives a zero
step in 12 bits.

Before the base layers were made, ``flow/spare_trial.v`` held this logic,
and ``make spare-map`` mapped it with synthesis onto the spare kinds alone.
``make spare-map-sim`` runs the mapped netlist over every difference from
-4095 to 4095 and every shift from 0 to 7 (65,528 cases) against the
specified step, and passes. The spare check counts the kinds near the
solver against that mapping:

.. list-table::
   :header-rows: 1

   * - Kind
     - Per colour
     - Three colours
     - Within 40 um of the slew-filter registers (run signoff_8)
   * - ``inv``
     - 3
     - 9
     - 34
   * - ``nand``
     - 5
     - 15
     - 38
   * - ``nor``
     - 13
     - 39
     - 66
   * - other kinds
     - 0
     - 0
     - 52

A group counts as near when its place lies within 40 um of the nearest
slew-filter register; 13 groups do, the four solver groups among them. The
spare check fails where a kind falls short of the mapping.

The change itself joins the nets of the base that carry *step*, *d* and
the target's bit 0 (run joins_1). *d*\ :sub:`0` is not a net of the base
and is formed from the target's bit 0 and the code register's bit 0, so the
patch's mapping differs from the trial's and takes 68 spares: 11
inverters, 21 NAND2, 33 NOR2, 2 XOR2 and 1 XNOR2. ``make eco-patch`` puts
each gate on the nearest free spare of its kind, at most 12 of a group's 24
logic spares (run slew_rise_1), and writes the spare table of the change,
``spares_slew_rise.tsv`` in this folder, with each spare's colour, kind,
group and distance to the loads of its colour's step bit. The spares used
by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Colours
     - ``inv``
     - ``nand``
     - ``nor``
     - ``xor``
     - ``xnor``
     - Total
   * - g03
     - b
     - 0
     - 1
     - 2
     - 0
     - 0
     - 3
   * - g04
     - g, b
     - 1
     - 4
     - 7
     - 0
     - 0
     - 12
   * - g05
     - r, g
     - 1
     - 5
     - 5
     - 1
     - 0
     - 12
   * - g06
     - g
     - 1
     - 4
     - 7
     - 0
     - 0
     - 12
   * - g08
     - r
     - 4
     - 3
     - 5
     - 0
     - 0
     - 12
   * - g09
     - b
     - 0
     - 0
     - 2
     - 0
     - 0
     - 2
   * - g11
     - g
     - 2
     - 2
     - 2
     - 1
     - 0
     - 7
   * - g12
     - b
     - 2
     - 2
     - 2
     - 0
     - 1
     - 7
   * - g13
     - b
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
   * - Total
     -
     - 11
     - 21
     - 33
     - 2
     - 1
     - 68

The farthest spare lies 28.8 um from its loads. The spare check on the
change's final DEF reads the used spares from the patch, checks that each
one drives a load and has no tie left on a used input, and reports the
used and free spares by kind. No hold buffer was taken.

Metal-only changes
------------------

A change is written as a patch, a text file of three statements, one a
line, with ``#`` for comments:

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``net NAME``
     - A new net.
   * - ``connect CELL PIN NET``
     - The pin leaves its net, a tie net for a spare input, and joins NET.
   * - ``open CELL PIN``
     - The pin leaves its net.

Constants come from the group's own tie nets, for example ``connect
spare_g05_nand3 B spare_g05_high1``. Cell names are written as in the
netlist.

``make eco-metal METAL_NAME=NAME METAL_PATCH=FILE`` runs the stage
(``flow/eco_metal.tcl``) on the routed database of the base
(``build/ltm/results/6_final.odb``) in its own folder,
``build/eco/NAME/layout``, which is the only folder it clears. It applies
the patch and removes the wires of every net whose pins changed. Every
other net is held while those nets are routed: its wire is set aside and
its shapes stand in as fixed special wiring, so the router can neither move
nor reroute it. The wires are then put back and the whole layout is
checked, and a routing violation stops the stage. The flow's last step
writes the final database, DEF, netlist, parasitics and GDS in that folder.
With ``METAL_BASE_SHA256`` the base's final DEF must first match the
released one. Whether a cell was added, removed, resized or moved is judged
by the sign-off's frozen check.

Held nets were needed. With the neighbours free to move, the router moved
untouched nets around the spare groups and left 74 to 206 violations that
further calls did not close, and rerouting every net in a box around the
solver left thousands (run slew_rise_1).

A change of function follows the form that the requirements set for an ECO:
the RTL and scripts of the release stay as they are, so that ``make``
rebuilds the base; the RTL and test changes are a patch in ``eco/`` applied
to a copy; the patched netlist is proved equal to the patched RTL; and the
change has its own sign-off configuration with the same limits, a
``[frozen]`` table whose start is the release's final DEF with the base
layers, pins and outline kept, and its own targets. The stage was tried on a
function-neutral change (run eco_trial_1).
