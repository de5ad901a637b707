Crinoline-LTM hand-off views
============================

Chip integration receives ``ltm`` as a hard block: its layout, two netlists,
extracted parasitics, constraints by mode and grade, an abstract and timing
models at SS and FF. ``make handoff`` builds all of them from the final
database of the layout into ``$(HANDOFF_DIR)``, which is
``build/ltm/handoff`` unless given. ``make views`` copies the abstract and
the four timing models into ``views/``, where they are committed, and the
sign-off command compares the committed copies with freshly built ones. A
metal-only change has views of its own, because its new wires change the
abstract's obstructions. ``make views BUILD_DIR=build/eco/NAME/layout
VIEWS_DIR=views/NAME`` commits them, and the change's sign-off configuration
compares those. The build is deterministic: two builds of the same layout
give files that are equal byte for byte.

The layout of release 1.9 (run layout_19) serves two grades, the speed grade
with ``clk_core`` at 1.25 GHz (800 ps) and the block's own grade at
1.125 GHz (889 ps). The constraints are written once for each grade, while
the GDS, the netlists, the parasitics, the abstract and the timing models are
one set for both. The sign-off's ``[[rebuilt]]`` check passed under both
configurations (``signoff/ltm_1250.toml`` and ``signoff/ltm.toml``) against
the same committed views in run signoff_19. The views of release 1.8.1, which
are those of release 1.7 (run hold_17), stay with its commit, 976781a, those
of release 1.6 with 04ed719 and those of release 1.5 with 1f134ec.

The 2:1 derivative, added in release 1.8, has a hand-off set of its own,
built by the same rules with ``make LAYOUT=2x1 handoff`` into
``build/ltm_2x1/handoff`` from its own final database (run layout_19),
at its one grade, 889 ps: ``ltm_func_889.sdc`` and ``ltm_shift_889.sdc``
with every reference register found on its own tree, and the timing models
written from those at 889 ps, one corner a session. ``make LAYOUT=2x1
views`` commits the abstract and models into ``views/ltm_2x1/``, which
``signoff/ltm_2x1.toml`` compares (``[[rebuilt]]`` passed in run
signoff_19). ``make LAYOUT=2x1 liberty-check`` runs the Liberty check
below with those constraints. On the derivative of release 1.9 (run
release_13) the abstract check passed for its die of 276.48 x 138.24 um,
and the Liberty check passed with a largest difference of +0.7 ps at SS and
of +0.8 ps at FF, both on the hold slack of ``pix_in_valid``. The block's
constraints and views do not serve the derivative (Crinoline-LTM 2:1
derivative: integration notes).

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
   * - ``ltm_func_800.sdc``, ``ltm_shift_800.sdc``
     - Constraints of the block's boundary in each mode at the speed grade,
       with ``clk_core`` at 800 ps and every value resolved on the final
       layout (see `Constraints`_).
     - ``handoff``
   * - ``ltm_func_889.sdc``, ``ltm_shift_889.sdc``
     - The same at the block's grade, with ``clk_core`` at 889 ps.
     - ``handoff``
   * - ``ltm.lef``
     - Abstract at the block's outline (see `Abstract`_).
     - ``handoff``, ``views``
   * - ``ltm_func_SS.lib``, ``ltm_func_FF.lib``, ``ltm_shift_SS.lib``,
       ``ltm_shift_FF.lib``
     - Timing models of the routed block, one mode and corner each, for both
       grades (see `Timing models`_).
     - ``handoff``, ``views``
   * - ``lef_check.rpt``
     - The abstract's check against the layout.
     - ``handoff``
   * - ``liberty_check.rpt``
     - The Liberty check's tables and verdict.
     - ``liberty-check``

Each generated SDC, LEF and Liberty file starts with a comment line that
names the make target that wrote it, and each SDC file's line also names its
grade. Intermediate files and the logs of each step are kept in
``$(HANDOFF_DIR)/work``.

Parasitics
----------

The parasitics are extracted by OpenROAD's extractor from the final DEF, with
the platform's rules and with the via resistances of the platform's RC
settings, which the technology LEF lacks. This is the extraction that the
sign-off command runs, and on release 1.9's layout the file equals the
``SS.spef`` of both sign-offs of run signoff_19 but for its date line, which
is left empty. ASAP7 has one rule set, so the SS and FF files are one
extraction under two names. The router's own extraction with the same rules
gave 7% more capacitance in total on the signoff_3 layout and was not used.
That comparison was not made again on grade_3, hold_17 or layout_19.

Constraints
-----------

``flow/handoff_sdc.py`` writes each mode's files from ``constraints/``, so
the hand-off follows any change there. The constraints take the core period
as their one parameter, ``CORE_PERIOD_PS``. Each file has its grade's period
written in for it (800 in the ``_800`` files, 889 in the ``_889`` files), and
the check that the parameter is set is left out. Every other command and
every comment is kept, in its order: case analysis, clocks and generated
clocks, ``ls_clk``, uncertainty, derates, drivers and loads, port budgets and
exceptions. The uncertainties, drivers, loads and port budgets are the same
at both grades. The two func files differ in the core period and in the
bounds given in core periods, and the two shift files only in their first
line, because shift has no core period.

The variables are written out, and the ``source`` of the sign-off command's
procedures is left out. The call ``at_mean_arrival`` becomes ``-clock CLOCK
-reference_pin PIN``, for the register clock pin nearest the mean latency of
the clock, chosen with SS and FF loaded at once. A comment above the first
budget of each clock gives that mean. The script stops on any variable,
``source`` or procedure call that it cannot resolve, and where the
constraints take the parameter and no period is given. The exceptions of
the shift files also contain the false path for hold to the D pins of the
scan flops, which load SI while ``scan_en`` is 1.

Reference pins of release 1.9's layout (run release_13), the same in the
files of both grades:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Mean latency SS (ps)
     - Mean latency FF (ps)
   * - clk_core
     - ``u_apply/bottom_near_s8[7]$_SDFF_PP0_/CLK``
     - 284.9
     - 174.5
   * - pclk
     - ``u_regs/status_code_b[10]$_SDFFE_PP1P_/CLK``
     - 342.9
     - 214.9
   * - scan_clk (shift)
     - ``u_zone/g_col[12].set1[5]$_DFF_P_/CLK``
     - 330.5
     - 209.5

The sign-off command reported the worst slacks below for release 1.9's
layout at each grade (run signoff_19). The two shift files share one row.
Reading the hand-off files with ``ltm.v`` and the hand-off SPEF in OpenSTA
was not repeated on hold_17 or layout_19. On the grade_3 layout that reading
gave the sign-off's figures in every column but the hold slack of shift at
SS (see below).

.. list-table::
   :header-rows: 1

   * - Constraints
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``ltm_func_800.sdc``
     - +56.6
     - +9.7
     - +219.9
     - +3.3
   * - ``ltm_func_889.sdc``
     - +145.6
     - +9.7
     - +264.4
     - +3.3
   * - ``ltm_shift_800.sdc``, ``ltm_shift_889.sdc``
     - +2188.3
     - +7.1
     - +2295.9
     - +3.6

The sign-off resolves the reference pin at each corner on its own, while the
hand-off takes one pin for SS and FF together. On release 1.9's layout the
sign-off of run signoff_19 took ``u_zone/g_col[10].set1[34]$_DFF_P_/CLK`` for
shift at SS and ``u_apply/curve_low0_s6[15]$_DFF_P_/CLK`` at FF, and its
worst hold of shift at SS is on the path from ``scan_in[14]``. On the
grade_3 layout the hand-off files gave +13.7 ps for the hold of shift at SS,
against the sign-off's +15.8 ps on the same path from ``scan_in[6]``.

Note that timers differ on a budget against a reference pin at an output. The
router's timer captures setup at the pin's early arrival and hold at its late
one, and credits the clock path that the pin shares with the launch register.
OpenSTA takes the late arrival for setup and the early one for hold. On
``pix_out_r[0]`` at SS on the grade_3 layout, with ``ltm_func_800.sdc``, the
router's timer gave 261.5 ps of setup and 77.9 ps of hold slack, and OpenSTA
286.6 and 103.0 ps. With ``ltm_func_889.sdc`` OpenSTA gave 375.6 ps of
setup slack and the same hold slack. This comparison was not measured on
hold_17 or layout_19.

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

``make handoff`` fails and removes ``ltm.lef`` if any of these fails. On
release 1.9's layout every item passed (run release_13):

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal (% of die)
     - Obstructed (% of die)
     - Metal outside
   * - M1, M2
     - 48.1, 45.7
     - 91.1, 92.4
     - none
   * - M3, M4
     - 41.3, 43.6
     - 69.3, 77.9
     - none
   * - M5, M6, M7
     - 8.5, 20.9, 6.0
     - 33.4, 70.8, 20.0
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

Each model is written by the router's timing model writer in a run of its
own, with one corner's libraries, the final database, the extracted
parasitics and propagated clocks, because with several corners loaded a fast
model gets the slow corner's clock-to-output. The constraints are those of
the speed grade's hand-off files without a driving cell on the clock ports
(``clk_core``, ``pclk``, ``scan_clk``), since a writer may count that driver
into every arc. The other inputs keep theirs. As in the clock table, the SEQ
libraries are read from a copy without the condition on the ICG arcs, so
that the clock passes the gates that shift holds open, the gates of the macro
clock pins among them.

The models are written at 800 ps, and their arcs do not follow the period,
so the same four models serve both grades. The top sets the period of its
own grade. Written from the model constraints at 889 ps on the layout of run
checks_1, the four models came out equal byte for byte to those at 800 ps,
but for the minimum period of ``clk_core`` in the func model at FF (438.66571
against 438.66565 ps). They are for timing at a top that uses the block's own
constraints:

- The clock-to-output arcs carry no derate, while the setup and hold arcs
  hold the derated paths inside the block. The top must apply the block's
  derates of 0.95 and 1.05, as the func files of both grades do, which leave
  the setup and hold arcs alone.
- Each output arc stands twice, the late times plainly and the early times in
  a group marked with ``sdf_cond``. A timer takes the larger for setup and the
  smaller for hold.
- The clock paths that a port budget shares with its reference pin inside the
  block cannot be carried, so the top sees outputs with less slack than flat
  timing does (see `Liberty check`_).
- The ``max_delay`` exceptions of the shift mode, which leave out the clock
  latency, are not in the shift models. Their bounds stand in the shift
  files.

Liberty check
-------------

``make liberty-check`` times the block's ports in func at SS and FF twice,
at each grade. The flat side reads ``ltm.v`` with the corner's SPEF and the
grade's func file (``ltm_func_800.sdc`` or ``ltm_func_889.sdc``). The model
side reads a top (``ltm_top``) that holds the block as one instance of
``ltm_func_<corner>.lib``, the same model at both grades, with the same clocks,
drivers, loads, uncertainty, derates and exceptions. Budgets against a
reference pin become plain budgets against the clock, offset by the pin's
arrival on the flat side (the late arrival where an input launches and for
an output's hold, the early one for an output's setup). For every port, each
side gives the worst setup and hold slack, and the early and late arrival at
the rising clock edges. The check fails where a compared figure differs by
more than 5 ps, where a port is timed on one side only, and where a file is
missing or a line cannot be read. Each table of ``liberty_check.rpt`` names
its grade and corner, and the last line gives the largest difference of each.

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
the block carries. On the grade_3 layout, with ``ltm_func_800.sdc`` and the
router's timer, that credit reached 42.7 ps at SS and 25.5 ps at FF
(``apb_prdata`` hold), and 22.4 ps at SS on ``pix_out``. The credit was not
measured on hold_17 or layout_19. Without it, ``apb_prdata`` has +17.4 ps of
hold slack at FF on the flat side and on the model side of release 1.9's
layout (run release_13).

Ports that neither side times are listed in the report: ``apb_paddr[0]``,
``apb_paddr[1]`` and ``apb_pprot``, which nothing reads, the clock ports, and
the scan ports, held by case analysis in func.

Results on release 1.9's layout (run release_13) at the speed grade, worst
flat figure of each group and the largest difference (model less flat) in ps:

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
     - 277.1
     - -0.2
     - 11.4
     - +0.1
   * - ``pix_out_*``
     - SS
     - 196.5
     - -0.5
     - 52.8
     - -0.4
   * - APB inputs
     - SS
     - 3978.0
     - -0.9
     - 24.8
     - +0.7
   * - APB outputs
     - SS
     - 4432.0
     - -0.5
     - 48.6
     - -0.2
   * - ``rst_n``, ``presetn``
     - SS
     - 661.2
     - -0.1
     - -
     - -
   * - ``ls_clk`` (arrival)
     - SS
     - 497.8
     - +0.5
     - 388.4
     - -0.1
   * - ``ls_strobe``, ``ls_code_*`` (arrival)
     - SS
     - 655.4
     - +0.7
     - 511.8
     - -0.2
   * - ``scan_out*`` (arrival)
     - SS
     - 666.5
     - -0.4
     - 358.0
     - -0.6
   * - ``pix_in_*``
     - FF
     - 356.8
     - -0.2
     - 6.3
     - +0.2
   * - ``pix_out_*``
     - FF
     - 302.5
     - -0.3
     - 23.5
     - -0.1
   * - APB inputs
     - FF
     - 4310.6
     - -0.9
     - 4.6
     - +0.8
   * - APB outputs
     - FF
     - 4557.2
     - -0.3
     - 17.4
     - 0.0
   * - ``rst_n``, ``presetn``
     - FF
     - 615.1
     - -0.1
     - -
     - -
   * - ``ls_clk`` (arrival)
     - FF
     - 279.9
     - +0.3
     - 228.7
     - 0.0
   * - ``ls_strobe``, ``ls_code_*`` (arrival)
     - FF
     - 356.6
     - +0.4
     - 289.7
     - +0.1
   * - ``scan_out*`` (arrival)
     - FF
     - 407.3
     - -0.1
     - 209.0
     - -0.2

The largest difference was -0.9 ps at SS and at FF, both on the setup slack
of ``apb_pwdata[13]``, so the check passed. On the grade_3 layout OpenSTA,
timing the same top with the same models, gave the same figures. That
comparison was not made on hold_17 or layout_19.

Both grades
~~~~~~~~~~~

On release 1.9's layout (run release_13) the check passed at both grades
with the same largest differences:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Largest difference SS (ps)
     - Largest difference FF (ps)
   * - ``ltm_func_800.sdc``
     - -0.9
     - -0.9
   * - ``ltm_func_889.sdc``
     - -0.9
     - -0.9

Both grades have them on the same figure, the setup slack of
``apb_pwdata[13]`` at SS and at FF. Run checks_1 had found the same at both
grades on its layout (-0.9 ps at SS and -0.8 ps at FF, on the early falling
arrival of ``scan_out[2]``). From 800 to 889 ps the setup slack of the ports
timed against ``clk_core`` grew by 89.0 ps on both sides, as did that of
``rst_n`` and ``presetn``, whose bound is one core period. The APB ports,
every hold slack and every arrival stayed the same on both sides. Each of the
538 compared figures a corner differs from flat by the same amount at both
grades, within 0.001 ps. The models carry the arcs and the constraints carry
the period, so the models written at 800 ps serve the block's grade as well.

The setup slack of ``ls_strobe`` and ``ls_code_*``, which is not compared,
grew by 356 ps on the flat side (four core periods, one ``ls_clk`` period)
and by 89 ps on the model side. A top cannot take that slack from the models
at either grade.

A model with the clock ports' driver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-check LIBERTY_CHECK_MODEL=bad`` writes the check's models
from ``ltm_func_800.sdc`` itself, with the driving cell left on the clock
ports, times them at both grades, and reports into ``liberty_check_bad.rpt``.
The router's writer leaves that driver out: on the layout of run checks_1
its bad models came out with the timing arcs of the hand-off models (the
files differ only in the supply pins, which the netlist lacks, and in their
comment lines), and the check passed at both grades. The bad models are
therefore written by OpenROAD (``LIBERTY_CHECK_WRITER``, by default
``$(OPEN_LAYOUT_CMD)``), which counts the driver into every arc, and the
check fails at both grades on 1076 figures each, 538 a corner, the same at
800 and 889 ps (run checks_1):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference (ps)
     - Largest slack difference (ps)
     - Figures timed on one side only
   * - SS
     - -422.6 (``ls_clk`` late arrival)
     - +102.9 (``apb_pslverr`` hold)
     - 188
   * - FF
     - -252.7 (``ls_clk`` late arrival)
     - +60.8 (``apb_pslverr`` hold)
     - 188

Much of that comes from OpenROAD's writer as such, because its models lack
the arcs of ``ls_strobe`` and ``ls_code_*`` and put ``ls_clk`` at an arrival
of 0. The driver's own share, taken between OpenROAD models written with and
without it, was not measured.

Timing by path group
--------------------

The worst slacks under `Constraints`_ are split below by path group, as the
sign-off of run signoff_19 at the speed grade reported them. That timing reads
the constraints of ``constraints/`` with the grade's period and resolves each
reference pin at its own corner. At the block's grade every hold figure and
the whole shift table are the same, and the setup slack of func is larger in
every group but ``pclk`` (``clk_core`` +145.6 ps at SS).

.. include:: timing_groups.rst

Run times
---------

By the times of the files that it wrote, ``make handoff`` took about 94 s on
release 1.9's layout with 8 threads (run release_13). The extraction took
about 19 s, the abstract check 39 s and each timing model's run 5 to 6 s.
``make liberty-check`` took about 6 s at both grades on that layout, and
about 8 s on the layout of run checks_1. With OpenROAD writing the models
the check took 107 s at both grades on the layout of run checks_1.
