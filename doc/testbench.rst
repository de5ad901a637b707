Crinoline-LTM testbench
=======================

The top-level testbench ``ltm_tb`` drives ``ltm`` through its ports only and
checks every output in every cycle against the interface specification and
against the test cases of the reference model. It instantiates the design once
as ``dut`` with its default ``ZONE_COLS``, overrides no parameter and reads
nothing inside the design. One run is selected with ``+test=<run>``, and every
run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and the errors
before it. The same source runs in Verilator and in the four-state simulator.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Module
     - Contents
   * - ``tb/ltm_tb.sv``
     - ``ltm_tb``
     - Clocks, the design, pixel driver and output checker, test case
       replay, reset tasks and the runs.
   * - ``tb/apb_requester.sv``
     - ``apb_requester``
     - APB4 transfers, and the checks made in every cycle of its clock,
       which is ``pclk``, or ``scan_clk`` in the capture part of the
       ``shift`` run.
   * - ``tb/light_source_monitor.sv``
     - ``light_source_monitor``
     - Checks of ``ls_clk``, ``ls_strobe`` and the codes, and the queue of
       expected strobes.
   * - ``tb/files.f``
     - 
     - File list for a local build, relative to the project root.
   * - ``tests/divider_phase_tb.sv``
     - ``divider_phase_tb``
     - The separate simulation of the divided clocks (requirement 11).

Pixel inputs and ``rst_n`` change at the falling edge of ``clk_core``, and all
core-side outputs are sampled at the falling edge, half a period after they
change. The APB requester changes its signals 1 ns after the rising ``pclk``
edge and samples the completer at the falling edge. ``presetn`` changes either
1 ns after a ``pclk`` edge or at a falling core edge, so both clocks see every
phase of it. The core period is taken from ``+period_ns`` (0.889 ns when
absent), ``pclk`` runs at 10.0 ns and ``scan_clk`` at 5.0 ns, the latter only
in the ``shift`` run. In idle cycles the other pixel inputs carry random
values, which the interface specification leaves free.

Resets are applied at their shortest legal length. ``rst_n``, alone or with
``presetn``, is low for 45 core cycles (40.005 ns, which holds 4 ``pclk``
rising edges), and ``presetn`` alone for 4 ``pclk`` cycles (40 ns). The case
replay holds ``presetn`` for 8 ``pclk`` cycles, as the cases require. The
power-up reset is a falling edge at 0.1 ns, so that the reset synchronizers
assert in the four-state simulator as well.

Test cases
----------

The cases in ``tests/cases`` are replayed as the verification plan describes
in its section Test cases: the stimulus cycle by cycle from the case start,
register writes from the first cycle of each record's gap, ``presetn`` for
8 ``pclk`` cycles where a record asks for it, and the register check
``CHECK_DELAY`` core cycles after a checked record, in a second thread beside
the stimulus. A strobe is expected for every record with ``STROBE`` set, from
the last ``pix_in_eol`` of its frame, and its codes are compared with the
record's ``LS_CODE_RG`` and ``LS_CODE_B`` words whether the record is checked
or not. Cases are read from ``tests/cases`` or
from the folder given with ``+cases=<folder>``, and a case made for another
``ZONE_COLS`` than the one found in the reset value of ``ZONE_SIZE`` fails the
run.

Three departures from a plain replay are used in the reset runs. The
``reset_core`` run replays the reset case without the writes of record 0,
because the registers already hold those values and the core must fetch them
again after ``rst_n``. The sweeps of ``reset_both`` and the ``shift`` run
replay only records 0 and 1 of the reset case with every record gap cut to
600 core cycles and without register checks, and then go on without waiting
for the solve. Traffic that the bench makes itself (random pixels, frames
built from case lines, probe frames) is checked at unity gain until a
complete frame has been sent after ``rst_n``, and by its flags alone after
that.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port group
     - Check
   * - Pixel output
     - Every accepted pixel appears exactly 16 core cycles after the edge that
       sampled it, in order, with its flags, and with its colors unless the
       case marks it inexact. In every other cycle ``pix_out_valid`` is 0 and
       the other pixel outputs are 0. No pixel appears after a core edge that
       saw ``rst_n`` low. An unknown value is an error.
   * - Pixel input
     - A pixel is expected to be accepted when the case says so, or, for the
       bench's own traffic, by the opening rule of the interface
       specification. Counting the first core edge after ``rst_n`` rises as
       edge 1, a ``pix_in_sof`` sampled at edge 267 or later opens the input
       and one sampled earlier is ignored. The bench never releases
       ``presetn`` after ``rst_n``, so the configuration has always arrived
       by edge 267.
   * - APB
     - Exactly one wait state per transfer, except for transfers that meet
       ``presetn``. ``apb_prdata`` is 0 outside the completing cycle of a
       read. ``apb_pready`` is 0 while ``presetn`` is low and for 3 ``pclk``
       cycles after it rises. ``apb_pslverr`` at completion is as expected.
   * - ``ls_clk``
     - Low and without a rising edge while ``rst_n`` is low and while
       ``scan_mode`` is high. The first rising edge after ``rst_n`` at core
       edge 14. Once running, rising edges exactly 4 core cycles apart, high
       for 2 core cycles and low for 2.
   * - Codes and strobe
     - They change only at the core edge on which ``ls_clk`` rises. The first
       rising edge after ``rst_n`` carries ``ls_strobe`` low and the codes
       4095. The strobe with the codes 4095 is launched at core edge 22,
       before the first accepted pixel, and captured by the fourth rising
       edge.
       ``ls_strobe`` is never captured at two rising edges in a row. Every
       later strobe carries the codes of the next expected record and is
       captured within 60,000 quarter cycles of that record's frame end
       (requirement 6), or within 6,144 in the ``blank_pixels`` run. A
       strobe still missing at the bound is an error at once.
   * - Run time
     - A watchdog ends each run as failed after a fixed simulated time,
       between 100 us and 450 us.

In the four-state simulator an unknown value on a checked output is an error,
which covers DR10 for the first frame after every reset in every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 11 33 38 18

   * - Run
     - Stimulus
     - Checks
     - Design review
   * - ``workload``
     - Workload case: three frames of 192 x 48 pixels back to back, 25,000
       core cycles of blanking, with the registers of the case.
     - Every pixel exact, fixed latency, strobe codes, status registers after
       each frame. Prints the three figures below.
     - DR5
   * - ``frames``
     - Frames case: histogram word hazards and a last pixel in bin 0, a
       frame 40 cycles after a complete one, an extra and a missing
       ``pix_in_eol``, ``pix_in_sof`` in mid-frame, ``SOLVE_EN`` = 0,
       ``APPLY_EN`` = 0, a new configuration and a new zone geometry with
       pixels after the frame end. Then twice the lines of record 0, each
       followed after 21 idle cycles by a skipped frame of 26,000 pixels
       streaming back to back through the whole solve. Last, frames of
       one-pixel lines (``WIDTH`` = 1, ``HEIGHT`` = 2), one complete and one
       broken.
     - Pixels, strobes, and ``FRAME_SKIPPED``, ``FRAME_BROKEN``,
       ``CURVE_LATE``, ``FRAME_COUNT``, codes, gain and white level read over
       APB. The solve behind each streaming frame must end while the frame
       still streams, with its strobe captured within 6,144 quarter cycles
       (``VBLANK_MIN``) of the frame end. After the stream ``FRAME_SKIPPED``
       is set, ``SOLVER_BUSY`` is clear and ``FRAME_COUNT`` has advanced by
       one. ``CURVE_LATE`` is masked there. The strobe codes,
       ``GLOBAL_GAIN`` and ``WHITE_LEVEL`` follow from the codes read
       before the frame (see Solves behind a streaming frame). The broken
       frame of one-pixel lines keeps the count, codes, gain and white level
       of the complete one.
     - DR5, DR6, DR9
   * - ``apb``
     - Every register address, every byte lane, 120 random writes and reads
       with random ``apb_paddr[1:0]`` and ``apb_pprot``, writes to read-only
       registers, unmapped addresses (every unmapped word up to 0x0FC, each
       listed offset with one of bits 6 to 11 set, and 40 random ones), a
       broken and a skipped frame. Then two passes of 19 trials, each with
       ``rst_n``, a frame ended by a ``pix_in_sof`` and a write of 1 to
       ``FRAME_SKIPPED`` that completes between 3 ``pclk`` cycles before and
       15 after that ``pix_in_sof``. The second pass applies ``rst_n`` 6 core
       cycles later against ``pclk``.
     - Reset values of all 15 registers, writable bits and lanes, read-only
       fields, ``apb_pslverr`` and read data 0 at unmapped addresses, no
       change from unmapped writes, write-1-to-clear of each sticky bit
       through its own byte lane only, codes, gain and white level at their
       reset values after the broken and skipped frames. In the sweep the
       bit must read 1 after a write before the ``pix_in_sof`` and 0 after
       a write more than 12 ``pclk`` cycles after it.
     - 
   * - ``reset_core``
     - ``rst_n`` alone: in mid-solve with a read during the reset, while
       ``ls_strobe`` is high after one configuration write, and while a frame
       streams after two writes with a write during the reset. A
       ``pix_in_sof`` and pixels follow in the first core cycle after the
       first two resets, and ``pix_in_sof`` in every cycle up to edge 266.
       Then ``rst_n`` with the probe frame size in the registers and a probe
       frame from edge 267, and the reset case without register writes.
     - Output and light-source checks through each reset, the release
       edges, launched codes of the first frame against the case, registers
       keep their values, status registers at reset values, the probe frame
       accepted from edge 267, the reset case in full.
     - DR2, DR3, DR4, DR17
   * - ``reset_apb``
     - ``presetn`` alone at 9 points: after one and after two writes, in
       each of the three ``pclk`` cycles of a write, and 0, 2, 4 and 6
       ``pclk`` cycles (plus 5 to 8 core cycles) after a write while its
       configuration transfer runs. Each is followed by a read in the first
       ``pclk`` cycle after ``presetn`` rises. The points run once while pixels stream and once before a probe
       frame. Then ``rst_n`` alone after one and two writes before a probe
       frame from edge 267, and the presetn case.
     - Pixels unharmed during ``presetn``, the extended read completes,
       registers read back defaults (or the value of a write cut by the
       reset), and the core uses what the registers hold (see Probe frame).
       ``FRAME_COUNT``, codes, gain and white level at their reset values
       after each probe frame.
       The presetn case in full.
     - DR4
   * - ``reset_both``
     - From random traffic and random register writes: both resets at each
       of the 4 core cycles of a quarter period, and a reset 0 to 9 ``pclk``
       cycles after a write (both resets at even offsets, ``rst_n`` alone at
       odd ones). Each is followed by ``pix_in_sof`` in every cycle up to
       edge 266 and by records 0 and 1 of the reset case. Then both resets
       from random traffic and the reset case in full.
     - Output and light-source checks through each reset, the release edges
       at each offset of ``rst_n`` in the quarter period, registers and
       status registers after it, the first frame after it.
     - DR2, DR3, DR4
   * - ``shift``
     - Records 0 and 1 of the reset case and random traffic, then every
       clock stopped, 400 ``scan_clk`` cycles with ``scan_mode`` and
       ``scan_en`` high and random ``scan_in``, ``rst_n`` asserted before the
       clocks start again, then records 0 and 1 of the reset case and the
       start of a further frame. Then capture: every clock stopped,
       ``scan_mode`` high with ``scan_en`` low, the inverse of
       ``ZONE_RECIP`` written and read back over ``scan_clk``, and ``rst_n``
       asserted while the clocks start again.
     - ``ls_clk`` low through shift and capture, ``ls_clk`` at the quarter
       rate after ``rst_n``, the first frame exact and its strobe received.
       The capture write and read with exactly one wait state, and all nine
       read-write registers read back over ``pclk`` after capture.
     - DR8
   * - ``status``
     - Twelve trials with ``rst_n`` one core cycle later against ``pclk``
       from one to the next. Each sends the frame of record 1 of the reset
       case from edge 267 and a skipped one-pixel frame during its solve,
       and reads the five status registers back to back from the frame end
       until the solve has committed. ``FRAME_SKIPPED`` is cleared after the
       first read that shows it.
     - Every read against the frame end, the commit and the skipped frame,
       by the ``pclk`` edge that loaded it (see Status around a solve), and
       the strobe codes.
     - 
   * - ``blank_pixels``
     - Blank pixels case: a complete frame of 128 x 32 pixels, then a pixel
       in each of the next 24,776 core cycles (``VBLANK_MIN`` + 200) without
       ``pix_in_sof`` and with ``pix_in_eol`` every one to three pixels,
       then the next frame from the following cycle.
     - Both strobes within ``VBLANK_MIN`` (6,144 quarter cycles) of their
       frame ends. The second frame counted, with ``FRAME_SKIPPED`` clear,
       ``FRAME_COUNT`` = 2 and its own strobe. Its pixels, and the blanking
       pixels from ``VBLANK_MIN`` after the frame end, exact with the curves
       of the first solve.
     - 
   * - ``curve_late``
     - A complete frame of 4 ``ZONE_COLS`` x 32 pixels. After ``VBLANK_MIN``
       a complete frame of ``ZONE_COLS`` x 32 pixels with ``ZONE_W`` = 1 and
       ``MIN_LEVEL`` = 4095, and from the next cycle 26,000 pixels in lines
       of two, one in every cycle.
     - The first solve's results with ``CURVE_LATE`` clear. ``SOLVER_BUSY``
       and ``CURVE_LATE`` set during the stream, no strobe before its end and
       the strobe within ``VBLANK_MIN`` after it. Then ``STATUS`` = 0x205,
       ``FRAME_COUNT`` = 2, codes and gain (see Curve writes held back).
     - 

``scan_out`` is tied low until the chains are stitched, so its data is not
checked.

Probe frame
~~~~~~~~~~~

Whether the core runs with the configuration that the registers read back is
shown by the frame size. With ``FRAME_SIZE`` = 0x00020010 (``WIDTH`` = 16,
``HEIGHT`` = 2) a frame of two lines of 8 pixels ends, broken, at its second
``pix_in_eol`` and sets ``FRAME_BROKEN``. With the reset value the frame does
not end. The probe is the first frame after ``rst_n``, so it is always
counted, and ``STATUS`` is read 25 ``pclk`` cycles after its last pixel.

Status around a solve
~~~~~~~~~~~~~~~~~~~~~

The interface specification bounds the age of each status register at 12
``pclk`` cycles and says nothing about the order in which the registers
change. The ``status`` run therefore judges each read by the ``pclk`` edge
that loaded its data, against three events seen at the ports: the frame end,
the commit (the core edge on which ``ls_strobe`` rises with the new codes)
and the sampling edge of the skipped ``pix_in_sof``. The release is the
quarter edge after the commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or field
     - Expected
   * - ``FRAME_COUNT``, ``LS_CODE_RG``, ``LS_CODE_B``, ``WHITE_LEVEL``
     - The reset value if loaded before the commit, the value of the record
       if loaded 120 ns or more after it, either one in between. Every field
       of the word comes from the same one, and a register that has shown
       the new value never shows the old one again.
   * - ``CURVES_VALID``
     - 0 if loaded before the frame end, 1 from 120 ns after the release.
   * - ``SOLVER_BUSY``
     - 0 if loaded before the frame end or 120 ns after the release, 1 from
       120 ns after the middle of the solve until the commit.
   * - ``FRAME_SKIPPED``
     - 0 if loaded before the event or after the clear, 1 from 120 ns after
       the event until the clear.
   * - ``INPUT_OPEN``, ``CURVE_LATE``, ``FRAME_BROKEN``
     - 1, 0 and 0 throughout.

Over the trials the commit moves across the whole ``pclk`` period in steps of
at most 1.3 ns. The polling starts one ``pclk`` cycle later and in a rotated
register order from one trial to the next, so each register is loaded at a
different point around the events in every trial.

Solves behind a streaming frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solves behind the streaming frames of the ``frames`` run start from
codes that no case holds, so the testbench works out their results itself.
It reads ``LS_CODE_RG`` and ``LS_CODE_B`` before the frame, takes the frame
peaks from the lines of record 0 and the white level *L* from the record,
and applies steps 2 to 4 of the solver in the interface specification. *L*
depends on the histogram and ``CLIP_COUNT`` alone, so the record's value
holds.

A curve write waits only for a pixel that reads the macro holding the curve
(interface specification, section Curve updates), so the stream must not hold
the solve back. The strobe is expected within ``VBLANK_MIN``, 6,144 quarter
cycles at 32 zone columns, counted as for ``solve_quarter_cycles``. This is
far inside the requirement limit of 60,000 quarter cycles. Each stream starts
after 21 idle cycles, which makes its frame skipped, and its 26,000 pixels
outlast the bound.

Whether a write meets such a read depends on the solver's write times, which
the ports do not fix, so ``CURVE_LATE`` is masked after the streams. No legal
configuration makes it certain. With ``ZONE_W`` >= 4 and ``ZONE_H`` >= 2 at
most four pixels in a row can each lie in a new zone, so every bank takes its
kept word in some cycles of any stream. A waiting write goes in such a cycle,
and a write can arrive in one. The ``curve_late`` run makes the wait certain
outside the legal configuration.

Curve writes held back
~~~~~~~~~~~~~~~~~~~~~~

The interface specification (section Blanking) leaves only the statistics
undefined outside the legal configuration, so the ``curve_late`` run uses
``ZONE_W`` = 1 and ``ZONE_H`` = 2 to make a waiting curve write certain. The
frame of 32 lines ends in zone row 15, and the zone row stays there, so every
later pixel reads the curves of rows 14 and 15. In lines of two pixels the
pixel at x = 0 reads zone columns 0 and 1 and the pixel at x = 1 columns 1
and 2. Banks 0 and 2 (even columns) therefore ask for addresses 0x70 and 0x71
in turn and read macro 1, which holds zone rows 8 to 15, in every cycle. Banks
1 and 3 keep address 0x70 (specification, sections Memories and Memory clock
gating).

Every curve is written before the strobe, so at least one of the curves in
those two macros (128 at 32 columns) must wait for the stream to end,
whatever the order of the writes. The stream starts in the cycle after the
frame end and lasts 26,000 cycles, longer than ``VBLANK_MIN``. An unobstructed
solve ends within ``VBLANK_MIN``, so a write has waited by then, and the
``STATUS`` read 200 core cycles later must show ``CURVE_LATE`` and
``SOLVER_BUSY``. After the stream the remaining writes go, and the strobe
must be captured within ``VBLANK_MIN`` of the stream end. On the RTL it is
captured 515 quarter cycles after it. A simulation that watched the curve
store found a single waiting write, that of zone (8, 0).

The results of both solves follow from the interface specification and the
stimulus.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Quantity
     - First frame
     - Frame with ``ZONE_W`` = 1
   * - Settings
     - ``CLIP_COUNT`` = 1, ``MIN_LEVEL`` = 256, ``SLEW_SHIFT`` = 0,
       ``GAIN_MAX`` = 8192
     - ``MIN_LEVEL`` = 4095, ``SLEW_SHIFT`` = 1, ``GAIN_MAX`` = 8192
   * - Pixels
     - One pixel (3000, 2000, 1200), all other colors below 1000
     - Random
   * - Targets
     - The peaks, because *L* lies above the largest pixel
     - 4095 for every color, whatever the statistics hold
   * - Codes, gain
     - (3000, 2000, 1200), 5591
     - (3547, 3047, 2647), 4728
   * - ``WHITE_LEVEL``
     - 3008
     - Not compared
   * - ``STATUS`` after the solve
     - 0x005
     - 0x205

The stream carries no ``pix_in_sof``, so ``FRAME_SKIPPED`` stays clear. The
first frame's blanking has no pixel, so ``CURVE_LATE`` stays clear there.

Figures
-------

The ``workload`` run prints three figures before ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Measurement
     - Measured
   * - ``pixels_per_cycle``
     - Output pixels divided by the core cycles from the first to the last
       output pixel of each frame, summed over the frames.
     - 1.0000
   * - ``latency_cycles``
     - Core cycles from the edge that samples a pixel to the edge that drives
       it, the same for every pixel.
     - 16
   * - ``solve_quarter_cycles``
     - From the last pixel of a complete frame at the input to the
       ``ls_clk`` rising edge that captures its strobe, in quarter periods of
       4 core cycles, largest over the frames.
     - 1209

Divided clocks
--------------

``tests/divider_phase_tb.sv`` is the one simulation that looks inside the
design. It follows ``u_clk_rst.clk_core_root``, ``u_clk_rst.clk_half`` and
``u_clk_rst.clk_quarter`` after the power-up reset, after ``rst_n`` at each
core cycle of a quarter period, after a scan shift with the functional clocks
stopped, and after the ``rst_n`` that follows the shift. Every rising edge of
either divided clock must fall on a ``clk_core`` rising edge, every
``clk_quarter`` edge on a ``clk_half`` edge, ``clk_half`` must rise every 2 and
``clk_quarter`` every 4 core cycles, and at most one ``clk_half`` edge may come
before the first ``clk_quarter`` edge. No divided clock may rise after the
first core edge that sees ``rst_n`` low. This covers DR1. The expected periods can be changed
with ``+half_period`` and ``+quarter_period``. With ``+quarter_period=3`` the
simulation fails at the second ``clk_quarter`` edge, which shows that the
checks act.

Running
-------

A local build with Verilator, from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top ltm_tb \
       -f tb/files.f -Mdir build/tb
   build/tb/Vltm_tb +test=reset_both +period_ns=0.889

``+verilator+rand+reset+2`` with ``+verilator+seed+<n>`` starts the design from
a random state, and ``+verilator+error+limit+<n>`` goes on after the first
error. The divided-clock simulation is built the same way with ``--top
divider_phase_tb`` and ``tests/divider_phase_tb.sv`` in place of the ``tb``
files. The four-state simulator takes the same file list, and its command
line stands with the other tool notes in the tools folder.

Measured run times
------------------

Run on the RTL with ``ZONE_COLS`` = 32, one thread per run. The Verilator
build takes about 60 s with 4 jobs and is not included. In the sign-off's
bench check the eleven runs take 8.7 to 9.1 s together in Verilator at
0.889 ns and 9.6 to 11.0 s at 0.800 ns, over two checks each. The ``shift``
row was measured again with its capture part in release 1.2, which added
0.4 us of simulated time. The ``blank_pixels`` and ``curve_late`` rows were
measured on release 1.9's RTL, with the four-state simulator on 2 threads.
The ``slew_rise`` run is not in the table; it takes 0.6 s in the four-state
simulator on one thread, and its Verilator time was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Verilator
     - Four-state simulator
     - Result
   * - ``workload``
     - 96 us
     - 0.9 s
     - 0.5 s
     - pass
   * - ``frames``
     - 336 us
     - 2.2 s
     - 0.7 s
     - pass
   * - ``apb``
     - 64 us
     - 0.4 s
     - 0.4 s
     - pass
   * - ``reset_core``
     - 99 us
     - 0.7 s
     - 0.6 s
     - pass
   * - ``reset_apb``
     - 75 us
     - 0.6 s
     - 0.6 s
     - pass
   * - ``reset_both``
     - 172 us
     - 1.5 s
     - 0.7 s
     - pass
   * - ``shift``
     - 18.3 us
     - 0.2 s
     - 0.5 s
     - pass
   * - ``status``
     - 104 us
     - 0.9 s
     - 0.5 s
     - pass
   * - ``blank_pixels``
     - 56 us
     - 0.4 s
     - 0.3 s
     - pass
   * - ``curve_late``
     - 53 us
     - 0.4 s
     - 0.3 s
     - pass
   * - divided clocks
     - 1 us
     - 0.01 s
     - 0.3 s
     - pass

Limits
------

- A write of 1 to a sticky bit in the ``pclk`` cycle in which an event sets it
  is made by the sweep of the ``apb`` run (in its second pass on the current
  RTL), but its outcome is not checked. The set cycle is not visible at the
  ports, and a read samples the register at least 4 ``pclk`` cycles before
  the next write can complete, so a bit left set by such a write reads the
  same as a bit set one cycle later.
- ``CURVE_LATE`` is compared where a case makes it certain, and masked where
  the case leaves it open and after the streaming frames. Only the
  ``curve_late`` run expects it set, and only with ``ZONE_W`` = 1 (see Curve
  writes held back).
- Pixels of the bench's own traffic after a solve are checked by their flags
  and timing only.
- ``apb_pslverr`` is checked only in the completing cycle of a transfer. The
  interface specification defines it there alone, as APB4 does.
- After ``presetn`` in the last cycle of a write, either the written value or
  the reset value is accepted, and the probe frame must then agree with it.
- The codes, gain and white level after the complete frame of one-pixel lines
  are not compared, because its statistics are undefined.
- The ``status`` run holds each status register to its own age bound only.
  Which snapshot one register shows against another is not specified and
  not checked.
- The release edges are checked with ``rst_n`` changing at a falling core
  edge. The extra edge that the synchronizer may take when ``rst_n`` rises
  close to a rising edge is not simulated.

Mutation survivors
------------------

With the exact release checks, the mutation run of the sign-off command
reported 28 of 30 mutants caught (93.3 %) and 19 of 20 control mutants
(95 %) on the RTL before the root clock muxes became kit cells. Coverage of
the RTL is 98.98 % of lines and 97.62 % of branches. Before those checks the
run reported 27 of 30 and 19 of 20. With the root clock muxes as kit cells
the draw changed in one place, and run signoff_3 reports 27 of 30 and 19 of
20: mutant 10 below is new and survives.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 2
     - ``status_take`` in ``ltm_regs.v`` stuck at 1 (the compare of
       ``status_req_sync`` and ``status_ack``).
     - Survives, not visible at the ports. The ``pclk`` side then takes the
       status snapshot at every ``pclk`` edge and acknowledges it at once,
       and the core side loads the next snapshot a few core cycles after
       each ``pclk`` edge. At the specified clocks every snapshot is
       therefore taken at exactly one ``pclk`` edge, as before, so every
       event sets its bit once and is never lost. The registers only show
       more recent core state. Evidence is the ``status`` run, which passes
       with the mutant applied to a copy of the RTL. The earliest read that
       shows the new state of a solve there is loaded 16 ns after the
       commit, against 46 ns on the RTL, and the interface specification
       allows 120 ns.
   * - 10
     - The ``scan_mode`` input of the ``pclk`` root mux (pin ``B2`` of
       ``u_clk_rst/u_mux_pclk/u_cell``) inverted.
     - Survives. In functional mode the mux then passes ``pclk`` OR
       ``scan_clk``, and ``scan_clk`` is held low, so nothing changes. In
       shift the mux passes no clock, so the register file is not clocked
       by ``scan_clk``. The RTL has no chains, and the ``shift`` run drives
       no APB transfer during shift, so nothing at the ports shows it. The
       scan shift simulation of the routed netlist would, because the
       register file's flops sit on the chains, but it runs on the netlist
       and not on mutants. A better test is open: an APB write clocked by
       ``scan_clk`` during shift, read back after shift, would show that
       ``scan_clk`` reaches the register file.
   * - 6
     - Reset value of ``quarter_seen`` in ``ltm_clk_rst.v`` inverted.
     - Caught by every run at the power-up reset. The sequencer releases the
       domains after one quarter edge instead of two, so every release edge
       comes 4 core cycles early. Applied to a copy of the RTL, the first
       failure is ``light source: first ls_clk rising edge at core edge 10
       after rst_n rose, expected 14``. The reset strobe at edge 18 and
       the input, which then opens at edge 263, fail as well.
   * - 15
     - Read enable of the odd histogram macro stuck at 1.
     - Equivalent. The macro is read in idle cycles as well, but its read
       data is used only in the cycle after a pixel update that is not
       forwarded or after a solver read, and the unmutated design reads the
       macro in both of those cycles too.
   * - 29
     - Bit 10 of the solver's white level inverted on its hold path, so it
       toggles on every quarter edge after the white-level step.
     - Caught by the ``frames`` run. ``WHITE_LEVEL`` is wrong when a solve
       takes an odd number of quarter edges from the white-level step to the
       commit. Solves in blanking all take the same even number, and the two
       held-back solves differ by one quarter edge. With the mutant applied
       to a copy of the RTL the first one fails: ``read 0x050 (curves
       written behind a streaming frame, pass 0): 0x00000bff, expected
       0x00000fff``.
   * - 104
     - ``status_white`` in ``ltm_regs.v`` loaded from the snapshot in every
       ``pclk`` cycle without a take, instead of at the take.
     - Survives, not visible at the ports. ``WHITE_LEVEL`` then shows a new
       snapshot 2 ``pclk`` cycles before the other status registers do. A
       read transfer takes 3 ``pclk`` cycles, so no sequence of reads can
       find ``WHITE_LEVEL`` ahead of a register read after it, and the
       interface specification bounds only the age of each register. After
       ``rst_n`` and after ``presetn`` the core side loads a snapshot before
       the ``pclk`` side leaves its reset, so no older or unknown value is
       shown. Evidence is the ``status`` run, which passes with the mutant
       applied to a copy of the RTL. There a read of ``WHITE_LEVEL`` loaded
       28 ns after the commit of the solve shows the new white level, where
       on the RTL one loaded 45 ns after it still shows the old one.

Mutants 2 and 104 are kept as known weaknesses of the testbench. Either
would become visible only through a lower bound on the age of the status
registers, which the interface specification does not give. Mutant 10 was a
known weakness until release 1.2, whose ``shift`` run writes a register over
``scan_clk`` in capture and catches it (mutant 11 below).

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the text of the curve store, the histogram and grid
units and the memory wrappers, so the draw changes. Mutants 4, 11, 16 and 105
of the new draw are mutants 2, 10, 15 and 104 above. With the testbench of
release 1.0 unchanged, run release_4 reported 25 of 30 mutants caught (83.3 %,
against a bar of 26) and 19 of 20 control mutants. With the capture part of
the ``shift`` run added, the sign-off reports 26 of 30 (86.7 %) and 19 of 20
control mutants (run release_5). In both runs the sign-off's own analysis
set control mutant 99 aside and control mutant 105 survived. Coverage of the RTL is unchanged at 99.00 % of
lines (1,189 of 1,201) and 97.67 % of branches (461 of 472).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 11
     - The ``scan_mode`` input of the ``pclk`` root mux (pin ``B2`` of
       ``u_clk_rst/u_mux_pclk/u_cell``) inverted.
     - Caught by the ``shift`` run. In capture the register file then gets
       no clock, so the write clocked by ``scan_clk`` never completes. The
       sign-off's repeat of the mutant's run fails first with ``apb:
       transfer at 0x010 never completed``. With the mutant applied to a copy
       of the RTL (``u_mux_pclk`` built from a copy of ``ltm_clock_mux``
       whose ``B2`` takes the inverted select) and errors allowed to go on,
       the run also reports ``transfer at 0x010 took 65 wait states,
       expected exactly 1`` and ``read 0x010 after scan capture:
       0x80004000, expected 0x7fffbfff``, and ends with ``BENCH FAIL``.
   * - 0
     - The kept-word compare of each curve bank (``bank_read`` in
       ``ltm_curve_mem.v``) stuck at 1, so every bank reads in every cycle
       with ``rd_valid`` high.
     - Survives, and changes no output of the curve store in functional
       mode. The banks then read and capture as in release 1.1. A read that
       the RTL skips returns the kept word, because a curve write to the bank
       or a new set of curves clears the bank's valid bit and reset clears
       them all, so the capture register loads the value it already holds.
       ``make curve-kept-proof`` proves this by k-induction on a miter of
       the curve store against a copy with the compare held at 1: every
       output of the two is equal in every cycle after the first reset edge,
       with ``scan_en`` low and both copies starting from the same state. The
       macro stand-in keeps one data bit of the 204, since every bit takes
       the same path. The proof fails, as it must, on a copy whose curve
       writes leave the valid bit set (``make curve-kept-proof-fault``). The
       sign-off's own proof of the whole design stopped at its frame limit
       (8 frames).
   * - 3
     - The enable of the odd histogram macro's write gate
       (``odd_write_gate`` at pin ``ENA`` of
       ``u_hist/u_mem_odd/u_gate_write/u_cell``) stuck at 1.
     - Survives, not visible at the ports. ``wclk`` then rises in every
       cycle, and the macro writes only where ``wen_in`` is high, which are
       exactly the cycles in which the RTL opens the gate, since ``make
       gate-enable-proof`` proves the gate's enable equal to ``wen`` in every
       cycle after the first reset edge. The proof covers the enables and
       not the macro, so the last step is reasoning from the macro model. The
       sign-off's proof keeps the gate's enable pin as an output and found it
       changed at once.
   * - 16
     - Read enable of the odd histogram macro (``ren_in`` of
       ``u_hist/u_mem_odd/u_macro``) stuck at 1.
     - Survives, not visible at the ports. ``rclk`` rises only where the read
       gate's enable is high, and ``make gate-enable-proof`` proves that
       enable equal to ``ren``, so the macro reads at the same edges as in
       the RTL. Reasoning from the macro model, as for mutant 3.
   * - 4, 105
     - Mutants 2 and 104 above.
     - Survive, answered as above. No port-visible test follows from the
       interface specification, which bounds only the age of each status
       register.

Mutants 0, 3 and 16 change only when or how often a macro is clocked. The
testbench reads nothing inside the design, so no run can show them. A weakness
found by reasoning and not in the draw: the same inversion at the core root
mux (``u_clk_rst/u_mux_core/u_cell``) would leave the core domains unclocked
in capture, where they are held in reset anyway, and the ``shift`` run would
most likely not show it. It was not simulated.

Curve write rule
~~~~~~~~~~~~~~~~

With the curve write rule of the interface specification (section Curve
updates) and the streaming-frame test revised to it, the mutation run of the
sign-off command at the speed grade reports 27 of 30 mutants caught (90 %)
and 19 of 20 control mutants (95 %). Its analysis sets control mutant 98
aside. Mutants 3, 4 and 16 survive with the answers above, and so does
control mutant 104, which is mutant 105 above. No survivor concerns
``ev_late``, ``CURVE_LATE`` or the write logic of the curve store.

Mutant 0, the kept-word compare stuck at 1, is now caught by the ``frames``
run. Every pixel then reads its banks, so a pending write to a macro that the
stream reads waits until the stream ends, as under the old rule. The run
fails with ``no strobe while the skipped frame streamed (curves written
behind a streaming frame, pass 0)``. The answer to mutant 0 above belongs to
the old rule, and the miter that it cites was replaced with the rule.

With the ``curve_late`` run added the draw is the same, and the run at the
speed grade again reports 27 of 30 (90 %) and 19 of 20 (95 %), with control
mutant 98 set aside and the same four survivors. The sign-off now names
``curve_late`` as the run that catches mutant 18 (a bit of the white-level
bin in ``ltm_solver.v``), which the ``workload`` and ``frames`` runs also
catch, and ``blank_pixels`` for mutant 0, which the ``frames`` run also
catches. The new run passes with mutant 0, because its stream reads a new
word in every cycle anyway. Coverage of the RTL is unchanged at 99.003 % of
lines (1,192 of 1,204) and 97.881 % of branches (462 of 472).

What the run adds lies outside the draw. Each fault below, made by hand in a
copy of ``ltm_curve_mem.v``, passes the other ten runs in the sign-off's bench
check and fails ``curve_late``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Failures of the ``curve_late`` run
   * - ``ev_late`` tied to 0
     - ``read 0x040 (curve_late, two-pixel lines) during the stream:
       0x00000007, expected 0x00000207``, and ``0x00000005, expected
       0x00000205`` after the solve.
   * - ``write_met`` tied to 0, so a pending write goes in every cycle
     - The read during the stream (0x00000005), then ``strobe captured 4835
       core cycles after the frame end, 21165 before the stream ended``,
       and ``STATUS`` after the solve.

With ``write_met`` tied to 0 a write that meets a read is lost, because the
macro is not written while it reads. The ``blank_pixels`` run, which compares
colors after a solve with pixels in its blanking, passes with the fault, so no
write met a read there. The ``curve_late`` run compares no colors after its
solves and shows only that the write did not wait, not the lost curve.

Run of the change slew_rise
---------------------------

The change ``slew_rise`` of release 1.5 brought its bench changes as a
test patch, applied in release 1.5 to a copy of the sources and folded into
``tb/``, ``model/`` and ``design.json`` in release 1.6, where the testbench
with this run is the locked one. The patch gives the model and the bench's own copy
of the solver step (``solve_record``) the new rule, changes the model's
unit test (``slew(1000, 1003, 2)`` gives 1001, with the rule's edges at
shifts 0 to 7), adds the case ``slew_rise`` and the run below. The existing
cases come out the same from the patched model, because none of them has a
rise smaller than 2^\ ``SLEW_SHIFT``.

.. list-table::
   :header-rows: 1
   :widths: 11 45 44

   * - Run
     - Stimulus
     - Checks
   * - ``slew_rise``
     - Nine frames of 128 x 32 pixels with 25,000 cycles of blanking. With
       ``CLIP_COUNT`` = 1 and ``MIN_LEVEL`` = 256 each colour's target is
       its peak, carried by one pixel a frame. The codes fall from 4095 to
       (2000, 1500, 1200) at shift 0. Then red and green are held 1 to
       2\ :sup:`SLEW_SHIFT` - 1 codes below their targets at shifts 1, 2
       and 7 while blue falls, and green at shift 2 and red at shift 7 sit
       one frame at their target. A last frame at shift 0 rises by 2048, 2
       and 4 codes.
     - Every record replayed and checked: the strobe codes, every output
       pixel (the global gain follows the red code) and the pixel count.

The run takes 235 us of simulated time (238,912 cycles). Its results:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Design
     - Result
   * - Release 1.4's RTL (``rtl/``), ``make eco-case-on-base``
     - ``light source: strobe of record 1 carries codes 2000 1500 1198,
       expected 2001 1501 1198``, then ``BENCH FAIL``. The target fails
       where the run passes.
   * - Patched RTL of the copy, the sign-off's ``bench``
     - ``BENCH PASS``, with the other eight runs.
   * - The change's final netlist, the sign-off's ``gatesim``
     - ``BENCH PASS`` from three random starts and from all ones, as on
       the copy's synthesized netlist.

The run was written to catch changes of the patched slew function. Each of
the following, made by hand one at a time in a scratch copy of
``ltm_solver.v`` and run with ``+test=slew_rise``, fails the run: the
compare ``==`` made ``!=``; ``target > code`` made ``target < code``,
``target >= code``, or dropped; ``&&`` made ``||``; the zero constant made
2, 4, 8 or 2048; the step of 1 made 0, 2 or -1; and the compare made on
``step[0]``, ``step[10:0]`` or ``step[11:2]``. Two survive, and no run can
catch them: the compare on ``step[11:0]`` or on ``step[11:1]``. A sweep of
every code, target and shift (4096 x 4096 x 8) gives the same step for
both, because the step is never -4096 and a step of 1 is left as it is.
The hand mutants are not part of the sign-off's draw, and none of the 50
drawn mutants falls in the slew function, so the run adds no catch to the
sign-off's figures: 26 of 30 and 19 of 20 on the copy, as on release 1.4.
Coverage of the copy is 99.002% of lines (1,191 of 1,203) and 97.679% of
branches (463 of 474), against release 1.4's bars of 99.0% and 97.6%;
the new branch is taken 12 times and left 105 times.

Weaknesses of the run: the figures clear their bars by the least margin
(26 of 30 caught, lines and branches by 0.002 and 0.08 points), and the
bench's own solver step (``solve_record``) takes the new rule, but no run
makes its step of 1 decide a result.
