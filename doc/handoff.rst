Crinoline-LTM hand-off views
============================

Chip integration receives ``ltm`` as a hard block: its layout, two netlists,
extracted parasitics, constraints by mode, an abstract and timing models at
SS and FF. ``make handoff`` builds all of them from the final database of the
layout into ``$(HANDOFF_DIR)``, which is ``build/ltm/handoff`` unless given.
``make views`` copies the abstract and the four timing models into
``views/``, where they are committed, and the sign-off command compares the
committed copies with freshly built ones. A metal-only change has views of
its own, because its new wires change the abstract's obstructions: ``make
views BUILD_DIR=build/eco/NAME/layout VIEWS_DIR=views/NAME`` commits them,
and the change's sign-off configuration compares those. Release 1.5 is
handed off with the views of ``slew_rise`` in ``views/slew_rise/``. The build is deterministic: two
builds of the same layout give files that are equal byte for byte.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - File
     - Contents
     - Target
   * - ``ltm.gds``
     - The flow's merged GDS with fill, a copy of ``6_final.gds``.
     - ``handoff``
   * - ``ltm.v``
     - The final netlist, a copy of ``6_final.v``. It holds no physical
       cells and no supplies.
     - ``handoff``
   * - ``ltm_physical.v``
     - The netlist for chip-level LVS. It also holds every tap, filler and
       decap cell, and the ``VDD`` and ``VSS`` connections of every instance
       and of the block.
     - ``handoff``
   * - ``ltm_SS.spef``, ``ltm_FF.spef``
     - Parasitics of the final layout, extracted with the platform's
       ``rcx_patterns.rules``. The two files are equal (see `Parasitics`_).
     - ``handoff``
   * - ``ltm_func.sdc``, ``ltm_shift.sdc``
     - Constraints of the block's boundary in each mode, with every value
       resolved on the final layout (see `Constraints`_).
     - ``handoff``
   * - ``ltm.lef``
     - Abstract at the block's outline (see `Abstract`_).
     - ``handoff``, ``views``
   * - ``ltm_func_SS.lib``, ``ltm_func_FF.lib``, ``ltm_shift_SS.lib``,
       ``ltm_shift_FF.lib``
     - Timing models of the routed block, one mode and corner each (see
       `Timing models`_).
     - ``handoff``, ``views``
   * - ``lef_check.rpt``
     - The abstract's check against the layout.
     - ``handoff``
   * - ``liberty_check.rpt``
     - The Liberty check's tables and verdict.
     - ``liberty-check``

Each generated SDC, LEF and Liberty file starts with a comment line that
names the make target that wrote it. Intermediate files and the logs of each
session are kept in ``$(HANDOFF_DIR)/work``.

Parasitics
----------

The parasitics are extracted by OpenROAD's extractor from the final DEF, with
the platform's rules and with the via resistances of the platform's RC
settings, which the technology LEF lacks. This is the extraction that the
sign-off command runs, and on the signoff_8 layout the file equals the
sign-off's ``SS.spef`` but for its date line, which is left empty. The
router's own extraction with the same rules gave 7% more capacitance in total
and was not used. ASAP7 has one rule set, so the SS and FF files are one
extraction under two names.

Constraints
-----------

``flow/handoff_sdc.py`` writes each mode's file from ``constraints/``, so the
hand-off follows any change there. Every command and every comment is kept,
in its order: case analysis, clocks and generated clocks, ``ls_clk``,
uncertainty, derates, drivers and loads, port budgets and exceptions. The
variables are written out, and the ``source`` of the sign-off command's
procedures is left out. The call ``at_mean_arrival`` becomes ``-clock CLOCK
-reference_pin PIN``, for the register clock pin nearest the mean latency of
the clock, chosen with SS and FF loaded at once. A comment above the first budget of each clock
gives that mean. The script stops on any variable, ``source`` or procedure
call that it cannot resolve. The exceptions of ``ltm_shift.sdc`` also contain
the false path for hold to the D pins of the scan flops, which load SI while
``scan_en`` is 1.

Reference pins of the signoff_8 layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Mean latency SS (ps)
     - Mean latency FF (ps)
   * - clk_core
     - ``u_curve/write_bank[0]$_DFF_P_/CLK``
     - 275.4
     - 160.7
   * - pclk
     - ``u_regs/status_frame_count[15]$_SDFFE_PP0P_/CLK``
     - 313.8
     - 199.8
   * - scan_clk (shift)
     - ``u_input/ap_xz[3]$_DFF_P_/CLK``
     - 325.0
     - 200.6

Read by OpenSTA with ``ltm.v`` and the hand-off SPEF, the two files give the
worst slacks below on the signoff_8 layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +81.0
     - +13.0
     - +302.0
     - +3.4
   * - shift
     - +2199.6
     - +11.3
     - +2302.7
     - +3.7

These are the worst slacks that the sign-off command reported for signoff_8,
except the hold slack of shift at SS, which the sign-off put at +9.2 ps on the
same path from ``scan_in[15]``. The sign-off resolves the reference pin at
each corner on its own (``u_zone/head_key[4]$_DFFE_PP_/CLK`` for shift at SS),
while the hand-off takes one pin for SS and FF together.

Note that timers differ on a budget against a reference pin at an output. The
router's timer captures setup at the pin's early arrival and hold at its late
one, and credits the clock path that the pin shares with the launch register.
OpenSTA takes the late arrival for setup and the early one for hold. On
``pix_out_r[0]`` at SS on the signoff_8 layout the router's timer gives
362.0 ps of setup and 80.7 ps of hold slack, and OpenSTA 381.3 and 100.0 ps.

Abstract
--------

The router writes the abstract from the final database, with each layer's
metal grown until the shapes merge. ``flow/handoff_lef.py`` keeps the
obstructions on M1 to M8 and drops those on the implant layers and on M9.
M8 keeps its obstructions because it carries the supply straps that feed the
M9 pins. The same script checks the result against the layout, read from the
final DEF with the cell and macro LEF views:

- the size equals the die, 389.88 x 97.47 um,
- the 243 signal pins have the names, directions, layers and rectangles of
  the DEF's pins, each on an edge of the die (M4 and M5),
- ``VDD`` and ``VSS`` are on M9 only, with the 18 straps of each,
- all metal on M1 to M9 lies inside an obstruction or a pin of the abstract,
  and nothing is obstructed on other layers.

``make handoff`` fails and removes ``ltm.lef`` if any of these fails. On the
signoff_8 layout every item passed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal (% of die)
     - Obstructed (% of die)
     - Metal outside
   * - M1, M2
     - 48.1, 45.6
     - 91.1, 92.6
     - none
   * - M3, M4
     - 41.2, 43.5
     - 69.1, 77.3
     - none
   * - M5, M6, M7
     - 8.5, 20.6, 6.0
     - 32.2, 70.2, 19.6
     - none
   * - M8
     - 15.6
     - 23.3
     - none
   * - M9
     - 14.4 (supply pins)
     - 0
     - none

Timing models
-------------

Each model is written by the router's ``write_timing_model`` in a session of
its own, with one corner's libraries, the final database, the extracted
parasitics and propagated clocks, because with several corners loaded a fast
model gets the slow corner's clock-to-output. The constraints are those of the
hand-off without a driving cell on the clock ports (``clk_core``, ``pclk``,
``scan_clk``), since a writer may count that driver into every arc. The other
inputs keep theirs. As in the clock table, the SEQ libraries are read from a
copy without the condition on the ICG arcs, so that the clock passes the gates
that shift holds open, the gates of the macro clock pins among them.

The models are for timing at a top that uses the block's own constraints:

- The clock-to-output arcs carry no derate, while the setup and hold arcs
  hold the derated paths inside the block. The top must apply the block's
  derates of 0.95 and 1.05, as ``ltm_func.sdc`` does, which leave the setup
  and hold arcs alone.
- Each output arc stands twice, the late times plainly and the early times in
  a group marked with ``sdf_cond``. A timer takes the larger for setup and the
  smaller for hold.
- The clock paths that a port budget shares with its reference pin inside the
  block cannot be carried, so the top sees outputs with less slack than flat
  timing does (see `Liberty check`_).
- The ``max_delay`` exceptions of the shift mode, which leave out the clock
  latency, are not in the shift models. Their bounds stand in
  ``ltm_shift.sdc``.

Liberty check
-------------

``make liberty-check`` times the block's ports in func at SS and FF twice.
The flat side reads ``ltm.v`` with the corner's SPEF and ``ltm_func.sdc``.
The model side reads a top (``ltm_top``) that holds the block as one instance
of ``ltm_func_<corner>.lib``, with the same clocks, drivers, loads,
uncertainty, derates and exceptions. Budgets against a reference pin become
plain budgets against the clock, offset by the pin's arrival on the flat side
(the late arrival where an input launches and for an output's hold, the early
one for an output's setup). For every port, each side gives the worst setup
and hold slack, and the early and late arrival at the rising clock edges. The
check fails where a compared figure differs by more than 5 ps, where a port
is timed on one side only, and where a file is missing or a line cannot be
read.

Some ports cannot be compared by slack. For these the check compares what the
model does carry:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - Why
     - Compared
   * - ``ls_strobe``, ``ls_code_*``
     - Timed against ``ls_clk``, whose latency the model has only as an arc
       to the ``ls_clk`` pin.
     - Early and late clock-to-output arrival, rise and fall.
   * - ``ls_clk``
     - The forwarded clock itself.
     - Early and late arrival of the rising output.
   * - ``scan_out*``
     - In func, bounded by a ``max_delay`` without clock latency, which the
       model's arcs contain.
     - Early and late clock-to-output arrival, rise and fall.
   * - ``rst_n``, ``presetn``
     - Bounded by a ``max_delay`` without clock latency, and the model folds
       the synchronizers' clock latency into its arcs.
     - Setup slack, with ``-ignore_clock_latency`` taken off that exception
       on both sides.

Both sides also time without clock reconvergence pessimism removal. A launch
register and a reference pin share part of the block's clock tree, and flat
timing credits the early and late difference of that part, which no model of
the block carries. On the signoff_8 layout that credit reached 30.7 ps at SS
and 18.8 ps at FF (``apb_prdata`` hold), and 30.4 ps at SS on ``pix_out``.
Without it, ``apb_prdata`` has +18.2 ps of hold slack at FF on the flat side
and +18.1 ps on the model side.

Ports that neither side times are listed in the report: ``apb_paddr[0]``,
``apb_paddr[1]`` and ``apb_pprot``, which nothing reads, the clock ports, and
the scan ports, held by case analysis in func.

Results on the signoff_8 layout, worst flat figure of each group and the
largest difference (model less flat) in ps:

.. list-table::
   :header-rows: 1
   :widths: 24 8 17 17 17 17

   * - Ports
     - Corner
     - Setup or late arrival
     - Difference
     - Hold or early arrival
     - Difference
   * - ``pix_in_*``
     - SS
     - 348.4
     - -0.9
     - 26.2
     - +0.8
   * - ``pix_out_*``
     - SS
     - 324.4
     - -0.4
     - 41.6
     - -0.1
   * - APB inputs
     - SS
     - 3983.1
     - -0.7
     - 31.5
     - +0.5
   * - APB outputs
     - SS
     - 4422.9
     - -0.5
     - 49.0
     - -0.2
   * - ``rst_n``, ``presetn``
     - SS
     - 780.8
     - 0.0
     -
     -
   * - ``ls_clk`` (arrival)
     - SS
     - 431.8
     - +0.4
     - 359.9
     - -0.1
   * - ``ls_strobe``, ``ls_code_*`` (arrival)
     - SS
     - 600.8
     - +0.6
     - 434.5
     - -0.6
   * - ``scan_out*`` (arrival)
     - SS
     - 631.9
     - -0.4
     - 374.6
     - -0.5
   * - ``pix_in_*``
     - FF
     - 443.6
     - -0.9
     - 4.9
     - +0.7
   * - ``pix_out_*``
     - FF
     - 418.6
     - -0.4
     - 14.0
     - +0.1
   * - APB inputs
     - FF
     - 4310.4
     - -0.7
     - 7.4
     - +0.6
   * - APB outputs
     - FF
     - 4547.1
     - -0.3
     - 18.2
     - 0.0
   * - ``rst_n``, ``presetn``
     - FF
     - 722.0
     - 0.0
     -
     -
   * - ``ls_clk`` (arrival)
     - FF
     - 245.0
     - +0.3
     - 210.1
     - 0.0
   * - ``ls_strobe``, ``ls_code_*`` (arrival)
     - FF
     - 328.4
     - +0.4
     - 248.2
     - -0.3
   * - ``scan_out*`` (arrival)
     - FF
     - 386.4
     - +0.2
     - 217.3
     - -0.3

The largest difference was -0.9 ps at SS and at FF, both on the setup slack
of ``pix_in_valid``, so the check passed. OpenSTA, timing the
same top with the same models, gave the same figures.

A model with the clock ports' driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-check LIBERTY_CHECK_MODEL=bad`` writes the check's models
from ``ltm_func.sdc`` itself, with the driving cell left on the clock ports,
and reports into ``liberty_check_bad.rpt``. The router's writer leaves that
driver out, and on signoff_3 its timing arcs came out equal to those of the
hand-off models (the files differ only in the supply pins, which the netlist
lacks), so the check passed. With ``LIBERTY_CHECK_WRITER='$(OPEN_LAYOUT_CMD)'``
the models are written by OpenROAD, which counts the driver into every arc,
and on signoff_3 the check failed on 1076 figures (largest -584.9 ps at SS,
the late arrival of ``ls_clk``). Much of that comes from OpenROAD's writer as
such, because its models lack the arcs of ``ls_strobe`` and ``ls_code_*`` and
put ``ls_clk`` at an arrival of 0. The other figures missed the flat ones by
up to 104.4 ps (``apb_prdata`` hold at SS). The driver's own share, taken
between OpenROAD models written with and without it, was not measured on
signoff_3.

Timing by path group
--------------------

The worst slacks under `Constraints`_ are split below by path group, as the
sign-off of run signoff_8 reported them. That timing reads the constraints
of ``constraints/`` and resolves each reference pin at its own corner.

.. include:: timing_groups.rst

Run times
---------

On 2 threads, ``make handoff`` took 89 s on the signoff_3 layout. The
extraction took 14 s, the abstract check 31 s and each timing session under
10 s. ``make liberty-check`` took 4 s, and with OpenROAD writing the models
115 s.
