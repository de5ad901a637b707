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
     - APB4 transfers, and the checks made on every ``pclk`` cycle.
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
       specification. A ``pix_in_sof`` 520 core cycles or more after
       ``rst_n`` rises opens the input, and one within 16 cycles is ignored.
       The bench sends none in between.
   * - APB
     - Exactly one wait state per transfer, except for transfers that meet
       ``presetn``. ``apb_prdata`` is 0 outside the completing cycle of a
       read. ``apb_pready`` is 0 while ``presetn`` is low and for 3 ``pclk``
       cycles after it rises. ``apb_pslverr`` at completion is as expected.
   * - ``ls_clk``
     - Low and without a rising edge while ``rst_n`` is low and while
       ``scan_mode`` is high. Once running after a reset, rising edges exactly
       4 core cycles apart, high for 2 core cycles and low for 2.
   * - Codes and strobe
     - They change only at the core edge on which ``ls_clk`` rises. The first
       rising edge after ``rst_n`` carries ``ls_strobe`` low and the codes
       4095. A strobe with the codes 4095 is captured by the 10th rising edge
       after reset and launched before the first accepted pixel.
       ``ls_strobe`` is never captured at two rising edges in a row. Every
       later strobe carries the codes of the next expected record.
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
       pixels after the frame end. Then twice the lines of record 0 followed
       by a skipped frame streaming back to back through the whole solve,
       the second stream 4 pixels longer than the first. Last, frames of
       one-pixel lines (``WIDTH`` = 1, ``HEIGHT`` = 2), one complete and one
       broken.
     - Pixels, strobes, and ``FRAME_SKIPPED``, ``FRAME_BROKEN``,
       ``CURVE_LATE``, ``FRAME_COUNT``, codes, gain and white level read over
       APB. ``CURVE_LATE`` must be set after each streaming frame, whose
       pixels leave no cycle for a curve write. The strobe codes,
       ``GLOBAL_GAIN`` and ``WHITE_LEVEL`` after it follow from the codes
       read before the frame (see Held-back solves). The broken frame of
       one-pixel lines keeps the count, codes, gain and white level of the
       complete one.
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
       first two resets. Then the reset case without register writes.
     - Output and light-source checks through each reset, launched codes of
       the first frame against the case, registers keep their values, status
       registers at reset values, the reset case in full.
     - DR2, DR3, DR4
   * - ``reset_apb``
     - ``presetn`` alone at 9 points: after one and after two writes, in
       each of the three ``pclk`` cycles of a write, and 0, 2, 4 and 6
       ``pclk`` cycles (plus 5 to 8 core cycles) after a write while its
       configuration transfer runs. Each is followed by a read in the first
       ``pclk`` cycle after ``presetn`` rises. The points run once while pixels stream and once before a probe
       frame. Then ``rst_n`` alone after one and two writes before a probe
       frame, and the presetn case.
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
       odd ones). Each is followed by records 0 and 1 of the reset case.
       Then both resets from random traffic and the reset case in full.
     - Output and light-source checks through each reset, registers and
       status registers after it, the first frame after it.
     - DR2, DR3, DR4
   * - ``shift``
     - Records 0 and 1 of the reset case and random traffic, then every
       clock stopped, 400 ``scan_clk`` cycles with ``scan_mode`` and
       ``scan_en`` high and random ``scan_in``, ``rst_n`` asserted before the
       clocks start again, then records 0 and 1 of the reset case and the
       start of a further frame.
     - ``ls_clk`` low through shift, ``ls_clk`` at the quarter rate after
       ``rst_n``, the first frame exact and its strobe received.
     - DR8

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

Held-back solves
~~~~~~~~~~~~~~~~

The solves behind the streaming frames of the ``frames`` run start from
codes that no case holds, so the testbench works out their results itself.
It reads ``LS_CODE_RG`` and ``LS_CODE_B`` before the frame, takes the frame
peaks from the lines of record 0 and the white level *L* from the record,
and applies steps 2 to 4 of the solver in the interface specification. *L*
depends on the histogram and ``CLIP_COUNT`` alone, so the record's value
holds. The two streams differ by one quarter cycle, which puts the end of the
two solves on quarter edges of opposite parity.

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
build takes about 60 s with 4 jobs and is not included.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Verilator
     - Four-state simulator
     - Result
   * - ``workload``
     - 96 us
     - 1.0 s
     - 0.7 s
     - pass
   * - ``frames``
     - 344 us
     - 3.2 s
     - 1.0 s
     - pass
   * - ``apb``
     - 64 us
     - 0.6 s
     - 0.5 s
     - pass
   * - ``reset_core``
     - 96 us
     - 0.8 s
     - 0.6 s
     - pass
   * - ``reset_apb``
     - 75 us
     - 0.7 s
     - 0.7 s
     - pass
   * - ``reset_both``
     - 168 us
     - 0.9 s
     - 0.7 s
     - pass
   * - ``shift``
     - 18 us
     - 0.1 s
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
- ``CURVE_LATE`` is compared where the case or the streaming frame makes it
  certain, and masked where the case leaves it open.
- Pixels of the bench's own traffic after a solve are checked by their flags
  and timing only.
- ``apb_pslverr`` is checked only in the completing cycle of a transfer. The
  interface specification defines it there alone, as APB4 does.
- After ``presetn`` in the last cycle of a write, either the written value or
  the reset value is accepted, and the probe frame must then agree with it.
- The codes, gain and white level after the complete frame of one-pixel lines
  are not compared, because its statistics are undefined.

Mutation survivors
------------------

The mutation run of the sign-off command left five mutants alive before the
held-back solves and the checks of codes, gain and white level after the
bench's own frames were added. Since then mutant 29 is caught, and the run
reports 27 of 30 mutants caught (90 %) and 19 of 20 control mutants (95 %),
where it reported 26 of 30 and 19 of 20 before.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Answer
   * - 2
     - ``status_take`` in ``ltm_regs.v`` stuck at 1.
     - Not visible at the ports. The ``pclk`` side then takes the status
       snapshot at every ``pclk`` edge and acknowledges it at once, and the
       core side loads the next snapshot a few core cycles after each
       ``pclk`` edge. At the specified clocks (0.889 ns and 10 ns) every
       snapshot is therefore taken at exactly one ``pclk`` edge, as before,
       so every event sets its bit once and is never lost. The status
       registers only show more recent core state than the 12 ``pclk``
       cycles allowed.
   * - 6
     - Reset value of ``quarter_seen`` in ``ltm_clk_rst.v`` inverted.
     - Not visible at the ports. The sequencer releases the domains after
       one quarter edge instead of two, 4 core cycles earlier. The first
       ``ls_clk`` edge, the reset strobe and the input opening move by the
       same 4 cycles and stay inside the bounds of the interface
       specification (release within 16 core cycles, the reset strobe within
       8 quarter cycles, the opening window). The specification sets no
       lower bound on the release that the ports could show, and every
       quarter-domain register takes its synchronous reset on the one edge,
       so the state after the release is the same.
   * - 15
     - Read enable of the odd histogram macro stuck at 1.
     - Not visible at the ports. The macro is read in idle cycles as well,
       but its read data is used only in the cycle after a pixel update
       that is not forwarded or after a solver read, and the unmutated
       design reads the macro in both of those cycles too.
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
       cycle without a take, instead of at the take.
     - Not visible at the ports. ``WHITE_LEVEL`` then shows a new snapshot
       up to 3 ``pclk`` cycles before the other status registers do. The
       interface specification bounds only the age of each register, and
       registers are read in separate transfers. After ``rst_n`` and after
       ``presetn`` the core side loads a snapshot before the ``pclk`` side
       leaves its reset, so no older or unknown value is shown.

Mutants 2, 6, 15 and 104 are kept as known weaknesses of the testbench.
