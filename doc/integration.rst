Crinoline-LTM integration
=========================

``ltm`` is the illumination and local tone-mapping unit of the 4K
laser-projector controller. It is one flat ASAP7 block with 12 SRAM macros,
placed in the pixel path between the color pipeline and the bit-plane
formatter. This manual gives what the chip must provide at the block's
boundary and what it can expect there. Every figure names the run it comes
from. Run layout_19 is the layout of release 1.9. It has the outline and
pins of release 1.6 (run grade_3) and the netlist of release 1.9, whose RTL
mends four defects of release 1.8.1 (run record mends_19), and was laid out
again from synthesis with ``clk_core`` at 800 ps. Run signoff_19 signed it
off at both grades of the block, and both sign-offs passed with 29 checks
each. The generated tables below are made again on the final run with
``make pin-table`` and ``make clock-tables-doc`` (with ``PIN_RUN`` and
``CLOCK_RUN`` set to that run).

The 2:1 derivative, added in release 1.8, is the same netlist in another
outline at the block's grade only. It has notes of its own (Crinoline-LTM
2:1 derivative: integration notes), and what this manual says of clocks,
resets and scan holds for it too.

Grades
------

The one layout of layout_19 serves two grades. The speed grade runs
``clk_core`` at 1.25 GHz, and the block's own grade at 1.125 GHz. The same
GDS, netlists, parasitics, abstract and timing models serve both, and the
constraints differ only in the core period. The divided clocks and
``ls_clk`` follow that period, while ``pclk``, ``scan_clk``, the
uncertainties and the port budgets are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Clock or file
     - Speed grade
     - Block's grade
   * - ``clk_core``
     - 1.25 GHz (800 ps)
     - 1.125 GHz (889 ps)
   * - ``clk_half``
     - 625 MHz (1.600 ns)
     - 562.5 MHz (1.778 ns)
   * - ``clk_quarter``, ``ls_clk`` and the light-source codes
     - 312.5 MHz (3.200 ns)
     - 281.25 MHz (3.556 ns)
   * - constraints of ``func``
     - ``ltm_func_800.sdc``
     - ``ltm_func_889.sdc``
   * - constraints of ``shift``
     - ``ltm_shift_800.sdc``
     - ``ltm_shift_889.sdc``
   * - sign-off configuration
     - ``signoff/ltm_1250.toml``
     - ``signoff/ltm.toml``

The chip must time the block with the constraints of the grade at which it
runs ``clk_core``. The two shift files differ only in their first line,
because shift has no core period. Where a figure of this manual differs
between the grades, both are given and each is named by its grade. This
holds for the setup slacks, which are smaller at the speed grade, and for the
power and the static drop, which are higher there, because its workload runs
at 800 ps and its limits state more power for the macros. Hold slacks, clock
latencies and the clock table are the same at both grades, because no
latency follows the period.

At the speed grade ``ls_clk`` and the light-source codes run at 312.5 MHz,
above the 281.25 MHz of the block's grade. A chip that runs the block at the
speed grade needs a light-source driver that captures at 312.5 MHz, with the
setup time and routing rule given under `ls_clk`_.

Outline and abutment
--------------------

The die of layout_19 is 389.880 x 97.470 um, an aspect ratio of 4.000:1. The
core area is set 1.08 um inside the die on every side. The long edges face
north and south. The color pipeline abuts the north edge and drives the pixel
input, and the bit-plane formatter abuts the south edge and takes the pixel
output. The register interface and the light-source outputs leave on the west
edge and the test ports on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 26

   * - Edge
     - Neighbour
     - Ports
     - Span in layout_19 (um)
   * - north
     - color pipeline
     - ``pix_in_*``, ``clk_core``, ``rst_n``
     - x 136.5 to 187.5
   * - south
     - bit-plane formatter
     - ``pix_out_*``
     - x 204.3 to 217.7
   * - west
     - register bus, light-source driver
     - ``apb_*``, ``pclk``, ``presetn``, ``ls_*``
     - y 54.8 to 93.4
   * - east
     - test access
     - ``scan_*``
     - y 51.9 to 93.4

Signals are routed on M2 to M7 inside the block, with M1 for pin access. The
supply grid uses M1, M2 and M5 to M9, and M8 and M9 carry only the supply
mesh. The eight curve macros stand in one row along the south edge, four west
and four east of the centre. What is left free for the chip's own
routing over the block is given by the abstract (see `Views`_).

Pins
----

.. include:: pins.rst

Pin slacks
~~~~~~~~~~

The slack at every signal pin in ``func``, setup at SS and hold at FF at both
grades, is given for run signoff_19 in the document Crinoline-LTM pin
slacks. It is made from the parasitics of each grade's sign-off with
``make pin-slacks``, with ``PIN_SLACK_RUN`` set to the run. Each figure there
is the margin that the block keeps at the pin beyond the budgets and bounds
of its grade's constraints, taken over every path that starts at an input or
ends at an output, and a bus is given by its worst bit.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Both are vertical M9
stripes of the block's mesh (see the supply table under `Pins`_), 1.6 um wide
at a pitch of 21.6 um, and they end 1.071 um inside the north and south die
edges. The chip's grid must connect to every stripe. The block has one
voltage domain.

The specification allows a static drop of 3% of the supply on each rail. The
two sign-offs of signoff_19 measured the drop from the M9 pins, fed as ideal
sources, to the cells, each with the workload at its own grade:

.. list-table::
   :header-rows: 1

   * - Rail
     - Speed grade, worst drop (mV)
     - Share of 0.7 V
     - Block's grade, worst drop (mV)
     - Share of 0.7 V
   * - ``VDD``
     - 5.05
     - 0.722%
     - 4.55
     - 0.650%
   * - ``VSS``
     - 5.48
     - 0.782%
     - 4.94
     - 0.705%

These are the shares of the chip's drop budget that the block takes. The drop
in the chip's grid up to the M9 pins comes on top.

The same sign-offs give the block's power at TT on the workload, by group of
cells. The macros' stated power is what each grade's limits give for them
beyond their views, and no design change moves it. The 718 unused spare cells
add 0.62 uW of leakage at both grades.

.. list-table::
   :header-rows: 1

   * - Group
     - Speed grade (mW)
     - Block's grade (mW)
   * - macros, stated by the limits
     - 41.180
     - 37.000
   * - macros, their views
     - 3.698
     - 3.483
   * - flops and latches
     - 4.544
     - 4.098
   * - clock tree and gates
     - 1.933
     - 1.742
   * - other logic
     - 1.613
     - 1.456
   * - spare cells
     - 0.001
     - 0.001
   * - total
     - 52.969
     - 47.780

Clocks
------

The chip provides three clocks: ``clk_core`` in functional mode, ``pclk`` for
the register interface, and ``scan_clk`` in shift. ``clk_half`` and
``clk_quarter`` are made inside the block, and ``ls_clk`` is a clock that the
block forwards to the light-source driver. The constraints of both modes
assume every input to be driven by a ``BUFx2_ASAP7_75t_L`` and every output
to see 4 fF, except the ``ls_*`` outputs, which see 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 16 48

   * - Clock
     - Dir
     - Period
     - Uncertainty, setup and hold (ps)
     - Use
   * - ``clk_core``
     - in
     - by grade (see `Grades`_)
     - 27, 8
     - Core clock, 50% duty cycle. Source of ``clk_half``, ``clk_quarter``
       and ``ls_clk``.
   * - ``pclk``
     - in
     - 10 ns
     - 300, 8
     - APB clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``scan_clk``
     - in
     - 5 ns
     - 27, 8
     - Shift clock, 200 MHz, used only while ``scan_mode`` is 1.
   * - ``ls_clk``
     - out
     - 4 core periods
     - 27, 8
     - Capture clock of the light-source driver, made from ``clk_core``.

clk_core
~~~~~~~~

A ``BUFx6f`` beside the ``clk_core`` pin drives the way to the root scan mux
(``u_clk_rst/u_mux_core/u_cell``) at the die centre, where the tree starts.
The ``BUFx2`` that the constraints assume gave a rising transition of 12.8 ps
at the pin at SS in signoff_19. The clock that the chip delivers must be no
slower, and its jitter must fit in the uncertainty above.

The pixel ports are timed against the mean latency of the block's
``clk_core`` registers. The inputs ``pix_in_*`` must arrive at most 320 ps and
at least 0 ps after the ``clk_core`` edge at that mean, and the outputs
``pix_out_*`` leave 355 ps of the period to the formatter, with no hold
requirement beyond 0 ps. These budgets are the same at both grades. The
chip's tree must therefore reach the ``clk_core`` pin earlier than the
neighbours' registers by the block's mean insertion delay. The sign-offs of
signoff_19 put that mean at 285.3 ps at SS and 174.7 ps at FF, at both
grades. Note that it moves with every new layout. Releases 1.7 to 1.8.1 had
280.8 ps at SS and 163.9 ps at FF (run hold_17), so a chip tree balanced for
them must be adjusted.

Divided clocks
~~~~~~~~~~~~~~

``clk_half`` and ``clk_quarter`` are made by two clock gates beside the root,
from a 2-bit divider counter on ``clk_core``. Each is a pulse of the
``clk_core`` high phase, every second or every fourth core cycle, and both
rise together on the core edge where the counter returns to 0. Their high time
is the high time of ``clk_core``. They do not leave the block, and the chip
needs to provide nothing for them beyond ``clk_core`` and ``rst_n``.

ls_clk
~~~~~~

``ls_clk`` comes from a ``clk_core`` register, gated low by ``scan_mode`` and
by the core reset. It runs at the quarter rate, is high for two core periods,
and rises on the core edge on which ``clk_quarter`` rises. It is low while
``rst_n`` is low, until the quarter domain has left reset, and while
``scan_mode`` is 1. Its rate follows the grade (see `Grades`_).

The codes ``ls_code_r``, ``ls_code_g``, ``ls_code_b`` and ``ls_strobe`` are
launched by ``clk_quarter``. They change only at the quarter edge before an
``ls_clk`` rising edge, and the driver samples them at that rising edge, one
quarter period (four core periods) after the launch. The constraints time
them against ``ls_clk`` at its own pin.

The block gives ``ls_clk`` a planned lead over the codes at the pins. The
``ls_clk`` register, its output gate and output buffer and the core reset
synchronizer, whose output also enters that gate, sit beside the ``ls_clk``
pin and take their clock from the output of the nearest ``clk_core`` leaf
buffer, and the 37 code registers are clocked later than the other
``clk_quarter`` registers, as far as their own data inputs allow. On the
layout of layout_19, with the sign-off's extraction at FF before the ECO
stage (``make hold-causes``), ``ls_clk`` reached its pin at 279.9 ps (late)
and the codes and ``ls_strobe`` at 242.1 to 307.8 ps (early). Against the
ECO stage's hold margin of 3.1 ps, with 0.6 ps of hold uncertainty added at
these crossings, every bit of ``ls_code_r``, ``ls_code_g`` and ``ls_code_b``
needed hold buffers and ``ls_strobe`` needed none. The 36 code outputs took
58 of the layout's 265 hold buffers.

The sign-offs of signoff_19 timed the pins as follows. Hold does not depend
on the grade. The worst hold at FF is on ``ls_code_g[5]`` and the worst at SS
on ``ls_code_b[3]``.

.. list-table::
   :header-rows: 1

   * - Check at the pins
     - Constraint (ps)
     - Slack at the speed grade (ps)
     - Slack at the block's grade (ps)
   * - setup: codes valid before the next ``ls_clk`` rising edge
     - 1950
     - +965.5 at SS, +1100.1 at FF
     - +1321.5 at SS, +1456.1 at FF
   * - hold: codes still stable after the ``ls_clk`` rising edge
     - 0
     - +6.6 at FF, +15.2 at SS
     - +6.6 at FF, +15.2 at SS

The 1950 ps are the driver's setup time together with any skew that the
chip's routing adds between ``ls_clk`` and the codes, at both grades. The
driver must need no hold time. The chip must route ``ls_clk`` and the codes
so that the delay of the ``ls_clk`` route to the driver exceeds that of any
code route by no more than the hold slack at FF above, and falls short of it
by no more than the setup slack at SS of the grade at which the chip runs.
Routed together, with matched lengths, both hold.

pclk and scan_clk
~~~~~~~~~~~~~~~~~

The APB inputs must arrive at most 5000 ps and at least 0 ps after the
``pclk`` edge at the mean latency of the block's ``pclk`` registers, and the
APB outputs leave 5000 ps of the period. That mean was 342.6 ps at SS and
214.7 ps at FF in signoff_19. ``pclk`` has a tree of its own, rooted at
``u_clk_rst/u_mux_pclk/u_cell`` beside the ``clk_core`` root.

In shift, ``scan_clk`` passes a ``BUFx12f`` beside its pin, as ``pclk`` does,
and reaches every register through both root muxes and the divider gates.
``scan_in`` must arrive at most 2000 ps and at least 0 ps after the
``scan_clk`` edge at the mean register latency (330.3 ps at SS and 209.4 ps at
FF in signoff_19), and ``scan_out`` leaves 2000 ps of the period. ``clk_core``
and ``pclk`` must be held low in shift.

Clock table
-----------

Each of the 14 macro clock pins is driven by a clock gate of its own, placed
at the pin, which opens only in cycles that access the macro and which
``scan_en`` holds open in shift. The gated pins remain sinks of their domains
and are counted with them below, so the chip sees no change at the ports.

The table below is that of the speed grade. The table of the block's grade,
made from its own sign-off, has the same figure in every row, because no
latency follows the period.

.. include:: clock_table.rst

Resets
------

``rst_n`` resets the core, half and quarter domains, and ``presetn`` resets
the register file. Both are active low and independent of each other. Each is
asserted asynchronously and released through synchronizers inside the block,
so the chip needs no timing relation between either reset and any clock. The
constraints bound them from the pin to the synchronizers and waive hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Value
   * - ``rst_n`` low
     - at least 4 ``pclk`` cycles and 16 core cycles (40 ns)
   * - ``presetn`` low
     - at least 4 ``pclk`` cycles and 16 core cycles
   * - clocks during a reset
     - ``clk_core`` and ``pclk`` must both run
   * - release of the core domains
     - within 16 core cycles after ``rst_n`` rises
   * - first ``pix_in_sof`` that can be taken
     - sampled at core edge 267 at the earliest, counting the first
       ``clk_core`` rising edge after ``rst_n`` rises as edge 1
       (Crinoline-LTM interface, section Resets)
   * - pixel input open, with ``presetn`` high
     - at most 8 ``pclk`` cycles plus 320 core cycles after ``rst_n`` rises
   * - ``apb_pready`` held at 0
     - while ``presetn`` is low and for 3 ``pclk`` cycles after it rises
   * - after scan shift
     - one ``rst_n`` pulse

While ``rst_n`` is low the divider is stopped, ``ls_clk`` is low and
``pix_out_valid`` is 0. After release the reset sequencer starts the divider
and releases all three domains together once each divided clock has had two
edges. The pixel input opens at the first ``pix_in_sof`` after the core
domains have received the configuration from the register file and the
histogram has been cleared. Within 8 quarter cycles of the quarter domain
leaving reset, one ``ls_strobe`` with the reset codes (4095 on each color) is
sent to the driver. A ``presetn`` alone leaves pixels, statistics and the
light-source outputs undisturbed.

Scan
----

Every register except thirteen in the clock and reset unit is a mux-D scan flop
on one of 16 chains. The 50 spare flops of the layout, one in each spare
group, are unused and left off the chains. Shift runs at up to 200 MHz on
``scan_clk`` at both grades.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk_core``, ``pclk``; ``scan_clk`` held low
   * - shift
     - 1
     - 1
     - ``scan_clk``; ``clk_core`` and ``pclk`` held low

``scan_mode`` must change only while all clocks are stopped. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``, with a buffer on each pin. In
layout_19 hold buffers lie between 14 of the 16 inputs and their first flop.
The scan flops have an inverting output only, so a chain of odd length
returns its input inverted. A lockup latch (``DLLx1_ASAP7_75t_L``, on chains
13 and 15 ``DLLx2_ASAP7_75t_L``) sits where a chain passes from one clock
tree to the next, and adds no shift cycle. The chains are stitched after
placement and reordered after the clock tree, and the reorder keeps the
length, the lockup latches and the clock trees of every chain. From the scan
report written at stitching on release 1.9's layout (run layout_19):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Output
     - Lockup latches
     - Clock trees
   * - 0 to 4
     - 564
     - true
     - 0
     - clk_core
   * - 5
     - 564
     - true
     - 1
     - clk_core (456), then clk_half (108)
   * - 6, 7, 9, 10, 11, 12
     - 564
     - true
     - 0
     - clk_half
   * - 8
     - 563
     - inverted
     - 0
     - clk_half
   * - 13
     - 564
     - true
     - 1
     - clk_half (72), then clk_quarter (492)
   * - 14
     - 564
     - true
     - 0
     - clk_quarter
   * - 15
     - 564
     - true
     - 1
     - clk_quarter (63), then pclk (501)

The 16 chains hold 9,023 flops. The divider counter, the reset sequencer, the
reset synchronizers and the ``ls_clk`` register are not scanned. They hold
their start state while ``scan_mode`` is 1, so the block leaves shift in the
state it has after ``rst_n``, with both divided clocks in phase and ``ls_clk``
low until the quarter domain has left reset. Crinoline-LTM scan gives the
chain order and the unscanned registers in full (sections Chains and
Unscanned registers).

Views
-----

``make handoff`` builds the views of the routed block into
``build/ltm/handoff``. The abstract and the Liberty models are also kept in
``views/``, and one set serves both grades. The document Crinoline-LTM
hand-off views lists every file in its section Files, with the target that
builds it and the checks made on it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - merged layout of the routed block with the kit's cells
   * - Verilog netlists
     - the routed block
   * - SPEF
     - parasitics at SS and FF, from the sign-off's extraction
   * - SDC
     - constraints of ``func`` and of ``shift``, each at both grades
   * - LEF abstract
     - outline, pins and routing obstructions
   * - Liberty timing models
     - the block at SS and FF, each for ``func`` and ``shift``, for both
       grades

Known limits
------------

The kit gives the SRAM macros a typical view only. The constraints derate
their cell delays by 10% (0.90 early, 1.10 late) at every corner, so every
timing figure of this manual and the block's timing models are estimates. The
kit's macros come with no layout, so the merged GDS contains them as empty
cells.

The drop figures above assume ideal sources at every M9 stripe, because no
bump map exists. The chip's grid must be checked with the block's current
drawn through those stripes, at the grade at which it runs.

The clock trunks carry a rule of double spacing only, because the kit's
routing layers hold no double width that the router kept. The tree step
sizes up or splits a trunk whose ends are too slow and repeats the ``pclk``
trunk halfway to its leaf buffers. In layout_19 it split two ``clk_core``
trunks and repeated the ``pclk`` trunk once. On the parasitics of signoff_19
three ends of the ``clk_core`` trunk that drives both split buffers are over
the tree builder's slew aim of 70 ps at SS, the worst at 110.5 ps at the input
of ``clkbuf_split_2``. Release 1.7 had none over it (worst 68.5 ps, run
hold_17), and in release 1.6 (run grade_3) 22 ends were over it, the worst at
100.4 ps. The aim is a design figure and no limit of the specification, and
the sign-off's slew checks passed at both grades.

Only functional mode and shift are constrained. A capture cycle under
``scan_clk`` with ``scan_en`` low has no constraints of its own. In capture
the register file takes APB transfers on ``scan_clk`` as it does on
``pclk``, the core domains are held in reset, and ``ls_clk`` stays low
(Crinoline-LTM interface, section Test). The testbench's ``shift`` run writes
and reads a register so, at zero delay only.
