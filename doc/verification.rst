Crinoline-LTM verification
==========================

The block is verified against a bit-accurate reference model written in
Python. The model computes, from a stimulus, every output pixel, the solver
results and the status that the interface specification defines. A generator
runs the model on a fixed set of scenarios and writes each one as a test case
of plain hex files, which the testbench loads with ``$readmemh`` and replays
cycle by cycle against the RTL.

Test cases
----------

Every case is a folder ``tests/cases/<case>/`` with four files. Each line of a
data file holds exactly one word in upper-case hex with a fixed number of
digits, and the files contain no comments, blank lines or address marks.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - File
     - Digits
     - Contents
   * - ``info.hex``
     - 8
     - Case header, eight words.
   * - ``stim.hex``
     - 14
     - One line per input pixel, in order.
   * - ``expect.hex``
     - 10
     - One line per input pixel, the same count and order as ``stim.hex``.
   * - ``frames.hex``
     - 8
     - Sixteen words per record. A record is a run of consecutive stimulus
       lines, normally one frame, with its register settings and the results
       expected after it.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Word
     - Name
     - Meaning
   * - 0
     - ``FORMAT``
     - Format version, 1.
   * - 1
     - ``ZONE_COLS``
     - Parameter value the case was generated for.
   * - 2
     - ``PIXELS``
     - Lines in ``stim.hex`` and in ``expect.hex``.
   * - 3
     - ``RECORDS``
     - Records in ``frames.hex``.
   * - 4
     - ``OUTPUTS``
     - Expected output pixels (lines of ``expect.hex`` with ``OUT`` = 1).
   * - 5
     - ``CHECK_DELAY``
     - Core cycles from the last pixel of a checked record to the start of
       its register check, 25,000.
   * - 6
     - ``STROBES``
     - Expected ``ls_strobe`` pulses, not counting the strobe after reset.
   * - 7
     - ``CYCLES``
     - Core cycles from the case start to the last pixel, inclusive (sum of
       all gaps plus ``PIXELS``).

Stimulus
~~~~~~~~

A line of ``stim.hex`` is a 54-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [53:38]
     - ``GAP``
     - Idle core cycles (``pix_in_valid`` = 0) before this pixel.
   * - [37]
     - ``SOF``
     - ``pix_in_sof``
   * - [36]
     - ``EOL``
     - ``pix_in_eol``
   * - [35:24]
     - ``R``
     - ``pix_in_r``
   * - [23:12]
     - ``G``
     - ``pix_in_g``
   * - [11:0]
     - ``B``
     - ``pix_in_b``

The pixel is presented with ``pix_in_valid`` = 1 for one core cycle after its
gap, so back-to-back pixels have ``GAP`` = 0. The gap of the first line counts
from the case start. The values on the other pixel inputs during idle cycles
are free.

Expected output
~~~~~~~~~~~~~~~

Line *i* of ``expect.hex`` is a 40-bit word that describes what follows
stimulus line *i*.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [39]
     - ``OUT``
     - The pixel is accepted. It must appear on ``pix_out_*`` exactly
       16 core cycles after it was presented. When 0, the pixel is discarded
       and produces no output, and all other bits are 0.
   * - [38]
     - ``EXACT``
     - The colors must match. When 0, the pixel was shown while curves
       changed, and only ``pix_out_valid``, ``pix_out_sof`` and
       ``pix_out_eol`` are compared.
   * - [37]
     - ``SOF``
     - Expected ``pix_out_sof``.
   * - [36]
     - ``EOL``
     - Expected ``pix_out_eol``.
   * - [35:0]
     - ``R``, ``G``, ``B``
     - Expected ``pix_out_r``, ``pix_out_g`` and ``pix_out_b``, 12 bits
       each as in ``stim.hex``. When ``EXACT`` = 0 they hold the value with
       the older curves and are not compared.

Every cycle that no line places an output in must have ``pix_out_valid`` = 0
and all other pixel outputs 0.

Records
~~~~~~~

Record *n* occupies words 16 *n* to 16 *n* + 15 of ``frames.hex``. Its
``PIXELS`` lines follow those of record *n* - 1 in ``stim.hex``, and the
``PIXELS`` of all records add up to the header's ``PIXELS``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Word
     - Name
     - Meaning
   * - 0-8
     - ``CTRL`` to ``GAIN``
     - Values of the nine RW registers from offset 0x004 to 0x024, in
       address order, in force for the record.
   * - 9
     - ``PIXELS``
     - Stimulus lines of the record.
   * - 10
     - ``FLAGS``
     - See below.
   * - 11
     - ``STATUS``
     - [15:0] expected ``STATUS`` at the check, [31:16] mask of the bits
       that are compared.
   * - 12
     - ``FRAME_COUNT``
     - Expected ``FRAME_COUNT`` at the check.
   * - 13
     - ``LS_CODE_RG``
     - Expected ``LS_CODE_RG`` at the check, also the red and green codes of
       the strobe this record sends.
   * - 14
     - ``LS_CODE_B``
     - Expected ``LS_CODE_B`` (blue code and ``GLOBAL_GAIN``) at the check.
   * - 15
     - ``WHITE_LEVEL``
     - Expected ``WHITE_LEVEL`` at the check.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Flag
     - Meaning
   * - [0]
     - ``PRESET``
     - Pulse ``presetn`` in the gap before the record instead of writing
       registers. Words 0-8 then hold the reset values.
   * - [1]
     - ``CHECK``
     - Check the status registers after the record.
   * - [3:2]
     - ``OUTCOME``
     - 0 complete and solved, 1 counted but broken (also a complete frame
       with ``SOLVE_EN`` = 0), 2 skipped, 3 discarded before the input
       opened.
   * - [4]
     - ``STROBE``
     - The end of the record sends one ``ls_strobe`` with its codes.
   * - [5]
     - ``EXACT``
     - Every accepted pixel of the record has ``EXACT`` = 1.

Replay rules
~~~~~~~~~~~~

A case starts after ``rst_n`` has been released, alone or together with
``presetn``, once the pixel input can open (at least 8 ``pclk`` cycles plus
320 core cycles after ``rst_n`` rises). No case starts after ``presetn``
alone, because the outputs then depend on the curves of the previous case.
The ``preset`` case covers that reset inside the case.

Before the first pixel of each record the testbench writes, from the first
cycle of the gap, every register whose value in the record differs from the
register's current value, and all nine for record 0. When ``PRESET`` is set it
pulses ``presetn`` for 8 ``pclk`` cycles from the first cycle of the gap and
writes nothing. The generator places a gap of at least 2,048 core cycles
before every record whose registers change or that has ``PRESET`` set, which
covers the writes and the configuration transfer. A record followed by a
``PRESET`` record is never checked, because the pulse falls before its check.

When ``CHECK`` is set, the testbench starts reading ``STATUS``,
``FRAME_COUNT``, ``LS_CODE_RG``, ``LS_CODE_B`` and ``WHITE_LEVEL``
``CHECK_DELAY`` core cycles after the last pixel of the record was presented,
while the stimulus goes on. It compares ``STATUS`` under the mask and the
other registers in full, and then writes 0x00000700 to ``STATUS`` to clear the
sticky bits. Sticky bits therefore collect every event since the previous
check. The generator places no status event, solve or strobe between
200 core cycles before and 2,000 core cycles after the start of a check.
The last record of every case is checked, so a case ends at least
``CHECK_DELAY`` plus 2,000 core cycles after its last pixel.

Every ``ls_strobe`` after the strobe that follows ``rst_n`` must carry the
codes of the next record in order that has ``STROBE`` set. At each check the
number of these strobes seen equals the number of such records up to the
checked one.

Reference model
---------------

The model is ``model/ltm_model.py``, plain Python 3 with the standard library
only. Each rule of the interface specification is one function or method:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Function
     - Rule
   * - ``reset_registers``
     - Register reset values as functions of ``ZONE_COLS``.
   * - ``Config.from_registers``
     - Register fields of the active copy.
   * - ``Position.advance``
     - x, y, zone offsets and zone column and row, with saturation.
   * - ``Ltm.start_frame``, ``Ltm.count_pixel``, ``Ltm.end_frame``
     - Input opening, counted, skipped, complete and broken frames, frame end
       at ``pix_in_eol`` or ``pix_in_sof``, shadow configuration.
   * - ``Statistics.count``
     - Histogram, frame peaks and zone statistics.
   * - ``white_level``, ``current_target``, ``slew``, ``global_gain``,
       ``zone_gain``, ``knots_of``, ``solve``
     - Solver steps 1 to 6 and the ``LIMIT`` table.
   * - ``neighbours``, ``curve_value``, ``mix``, ``pixel_gain``, ``scale``
     - Apply pipeline.
   * - ``Ltm.status``, ``Ltm.read``
     - ``STATUS``, ``FRAME_COUNT``, light-source codes, ``GLOBAL_GAIN`` and
       ``WHITE_LEVEL``.

``Ltm.pixel`` takes one stimulus line and returns the output pixel, or nothing
for a discarded pixel. Time advances by the gap plus one core cycle per pixel.
``Ltm.write`` and ``Ltm.preset`` stand for a register write and for
``presetn`` alone. A new model object stands for ``rst_n``.

The interface specification leaves three things to timing, and the model
resolves them as follows:

- A frame that starts at most 64 core cycles after the end of a counted frame
  is skipped, and one that starts 24,576 or more core cycles after it is
  counted. Any start in between raises an error, so no case depends on it.
  The same bound is used for every ``ZONE_COLS`` and for broken frames.
- The curves of a complete solve are in force from 24,576 core cycles after
  the frame end. Every accepted pixel before that point is marked not exact,
  and its colors are computed with the older curves.
- ``CURVE_LATE`` is expected to be 0 unless a pixel was accepted inside that
  window since the last check, in which case it is not compared.

The end of a frame at a ``pix_in_sof`` is taken at the cycle of that pixel.
The model applies a solve at the frame end, which gives the right register
values at every check because a check comes after the solver has finished.

The command line of the model prints the reset values (``registers``), the
``LIMIT`` table (``limit``) and replays a case from its files, comparing each
line with ``expect.hex`` and each check with ``frames.hex`` (``replay``). The
option ``--zone-cols`` selects the parameter, whose default is read from the
``parameter ZONE_COLS`` line of ``rtl/ltm.v``, or 32 without that file.

``model/test_model.py`` checks the model against values computed by hand
(``LIMIT``, reset values, white level, slew, global gain, one zone's knots, one
pixel's blended gain and output, frame rules) and exits non-zero on a
mismatch.

Cases
-----

The generator is ``model/make_cases.py``. It is deterministic (fixed seeds)
and writes all cases for one ``ZONE_COLS`` value:

.. code-block:: sh

   python3 model/make_cases.py                  # ZONE_COLS from rtl/ltm.v
   python3 model/make_cases.py --zone-cols 24
   python3 model/make_cases.py --check          # compare with tests/cases
   python3 model/ltm_model.py replay tests/cases/*
   python3 model/test_model.py

It stops with an error when a case breaks a replay rule (a short gap before a
register change, a status event near a check, a frame start in the undefined
blanking range). Blanking gaps are 25,000 core cycles, the smallest round
value above the supported minimum. Sizes at ``ZONE_COLS`` = 32:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 12 42

   * - Case
     - Pixels
     - Records
     - Core cycles
     - Bytes
     - Purpose
   * - ``workload``
     - 27,648
     - 3
     - 79,696
     - 719,352
     - Throughput and solver coverage
   * - ``frames``
     - 31,646
     - 10
     - 238,915
     - 824,308
     - Frame rules and configuration changes
   * - ``reset``
     - 8,202
     - 3
     - 62,350
     - 213,756
     - State after ``rst_n``
   * - ``preset``
     - 6,767
     - 3
     - 33,855
     - 176,446
     - ``presetn`` alone
   * - ``blank_pixels``
     - 32,968
     - 2
     - 36,593
     - 857,528
     - Pixels through the whole vertical blanking

The case ``workload`` runs three frames of the full zone grid with 6 x 3 pixel
zones (``WIDTH`` = 6 ``ZONE_COLS``, ``HEIGHT`` = 48), pixels back to back
without gaps inside or between lines, and 25,000 idle core cycles between
frames. Zones are dark, bright, flat, noisy, graded, or mid-gray with one peak
whose level varies from zone to zone, so that the peak limit selects every
``LIMIT`` entry from 7 to 16. The scene darkens from frame to frame, so the
slew filter moves the currents, the global gain rises to
``GAIN_MAX`` in the third solve, dark zones are lifted, bright zones dimmed,
and knots are limited by the table and by the zone peak. The first frame is
shown at unity gain.

The other cases use 4 x 2 pixel zones (``WIDTH`` = 4 ``ZONE_COLS`` and
``HEIGHT`` = 32). ``AVG_RECIP`` is then 0xFFFFF, the largest field value,
which is half the exact reciprocal.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Record
     - ``frames`` case content
     - Outcome
   * - 0
     - Random gaps inside lines, three idle cycles between lines, runs of
       pixels in bins 2k and 2k + 1 in every order, last nine pixels in
       bin 0.
     - complete, unity gain
   * - 1
     - Two lines starting 41 core cycles after the frame end.
     - skipped, not exact
   * - 2
     - Extra ``pix_in_eol`` on line 7, so the last source line falls after
       the frame end.
     - broken
   * - 3
     - Missing ``pix_in_eol`` on line 5, so the line runs past ``WIDTH``.
     - broken
   * - 4
     - Eight lines, then a ``pix_in_sof``.
     - broken
   * - 5
     - Four lines from that ``pix_in_sof``.
     - skipped
   * - 6
     - ``SOLVE_EN`` = 0, gaps inside lines.
     - broken
   * - 7
     - ``APPLY_EN`` = 0, bin 2k and 2k + 1 runs, last two lines in bin 0.
     - complete, unity gain
   * - 8
     - All tone registers changed, ``RECIP_X`` = 0xFFFF (``wx`` limited),
       ``CLIP_COUNT`` = 0, ``SLEW_SHIFT`` = 0, ``GAIN_MAX`` = 16383, dark
       scene, 20 pixels right after the frame end.
     - complete, saturated zone gains
   * - 9
     - 5 x 2 pixel zones, ``CLIP_COUNT`` above the pixel count
       (``WHITE_LEVEL`` 16), 10 pixels after the frame end once the new
       curves are in force.
     - complete

The case ``reset`` presents ten pixels without ``pix_in_sof``, which are
discarded and checked against the reset state, then two complete frames, the
first at unity gain and the second with the curves of the first. The testbench
replays it after ``rst_n`` alone and after both resets.

The case ``preset`` runs a complete frame with non-default registers and a
skipped frame, then pulses ``presetn``. The next frame therefore uses the reset
values, which makes it broken at this frame size. Its first line spans three
zone columns and the other 2,159 lines hold one pixel each, so it ends at the
``pix_in_eol`` of line 2159 and shows the curves of the first frame through
the default ``RECIP_X`` and ``RECIP_Y``. The check after it expects
``FRAME_BROKEN`` alone, ``FRAME_COUNT`` = 1 and the codes of the first solve.

The case ``blank_pixels`` writes ``CTRL`` = 3, a frame of 4 ``ZONE_COLS`` x 32
pixels, 4 x 2 pixel zones, ``RECIP_X`` = 16384, ``RECIP_Y`` = 32768 and
``AVG_RECIP`` = 0xFFFFF, and leaves the other registers at their reset values.
Record 0 is a complete frame with random gaps inside lines, followed by a pixel
in every one of the next ``VBLANK_MIN`` + 200 core cycles, without
``pix_in_sof`` and with ``pix_in_eol`` every one to three pixels. These pixels
are accepted but not counted. Record 1 is the next frame, whose ``pix_in_sof``
comes in the cycle after the last of them, 24,777 core cycles after the frame
end. It is counted and shown with the curves of the first solve, and the check
after it expects ``FRAME_SKIPPED`` clear and ``FRAME_COUNT`` = 2.

Own simulations
---------------

The short simulations below stand beside the testbench. Each runs in the
project's four-state simulator and ends with ``BENCH PASS`` or with errors and
a non-zero exit. Those on the RTL may look inside the design. The scan shift
simulation runs on the netlist of the placed or routed layout, because the
RTL has no chains.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Bench
     - Make target
     - Checks
   * - ``divider_phase_tb``
     - ``divider-phase``
     - After ``rst_n`` and after a scan shift, ``clk_half`` rises every 2 and
       ``clk_quarter`` every 4 core cycles, every ``clk_quarter`` edge falls
       on a ``clk_half`` edge, and both start in phase (requirement 11).
   * - ``known_outputs_tb``
     - ``known-outputs``
     - From a start in which every register and memory is unknown, no
       control output (``pix_out_valid``, ``ls_clk``, ``ls_strobe``,
       ``scan_out``), light-source code or APB output is unknown after
       reset, and the pixels of the first frame are known although no curve
       has been written.
   * - ``presetn_enables_tb``
     - ``presetn-enables``
     - At the specified clocks, 400 configuration transfers (seed 1,
       ``+seed=N`` and ``+iterations=N`` change them) each end in a 40 ns
       ``presetn`` pulse. The fall lands 1 to 888 ps after a ``clk_core``
       rise, and most falls are placed in a capture cycle of ``u_gate_cfg``
       or a snapshot cycle of ``u_gate_snap``, many of them within 25 ps of
       a core edge. The enables of both gates must change only at ``clk_core``
       rises. Every received configuration must equal one that the register
       file held whole. After each pulse it must equal the reset values
       within 3 + 8 ``pclk`` and 8 core cycles of the rise, and ``cfg_ready``
       must stay high. The run prints how many falls were near a capture or
       a snapshot and fails if too few were.
   * - ``scan_shift_tb``
     - ``scan-shift``
     - Every chain shifts a pattern with its length and inversion. After
       shift, with and without a ``rst_n`` pulse, ``ls_clk`` stays low until
       the quarter domain has left reset, and its first rise carries
       ``ls_strobe`` low and the reset codes (Crinoline-LTM scan, section
       Scan shift simulation).
   * - ``zone_cols_24_tb``
     - ``zone-cols-24``
     - At ``ZONE_COLS`` = 24 the zone sum and bright count are exact in zones
       of more than 32,767 pixels (interface specification, sections
       Statistics and Blanking). Two complete 4080 x 3088 frames with zones
       of 170 x 193 pixels are run, one at 4094 in every pixel (zone sum
       134,324,140) and one at 4000 with ``BRIGHT_THR`` = 0 (bright count
       32,810). Each is followed, after ``VBLANK_MIN`` + 10 idle cycles, by a
       line at 7, which must leave as 4 and as 0. Every output pixel and the
       solver's registers are compared.

Each check was seen to fail on a bad input. ``divider_phase_tb`` fails with
``+quarter_period=3`` (an expected period of 3 core cycles). ``known_outputs_tb``
failed with 300 errors on a copy of the apply pipeline in which unity gain no
longer depended on ``curves_valid``, because the pixels then carried the
unknown macro contents.
``presetn_enables_tb`` failed with 296 errors on the RTL of release 1.8.1,
in which ``presetn`` reached both enables through ``pclk_reset_core`` without
a core edge (200 enable changes at ``u_gate_cfg``, 96 at ``u_gate_snap``).
Its configuration checks failed on trial copies of the register file in
which one field was captured a cycle late or ``presetn`` did not start a new
transfer.
``scan_shift_tb`` failed on the placed netlist of
commit aa8f5d0, in which the ``ls_clk`` register was a scan flop. In both
variants ``ls_clk`` rose when ``scan_mode`` fell, with ``ls_strobe`` at 1 from
the chains. It stayed high until ``rst_n`` fell, or without the pulse until
the first core edge.
``zone_cols_24_tb`` failed on the RTL of commit
aa8f5d0, whose 27-bit zone sum and 15-bit bright count wrap, with every pixel
of both lines at 7 leaving as 7 (8,160 pixel errors).

Own checks
----------

Three checks hold the final layout to the targets that the sign-off does not
measure in this form, and a fourth proves the hold exception of ``shift``.
Two proofs on the RTL cover the memory clock gating. Each prints a line
starting with ``FAIL`` for every miss and exits non-zero on any miss. ``make
own-checks`` runs all six (the first three read
``$(BUILD_DIR)/results/6_final.def``, the scan enable check the router's
database, the proofs the RTL). Before routing, ``make own-checks-placed`` runs the
first three on the placed DEF with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 28 34

   * - Check (target)
     - Script
     - Limit
     - Seen to fail
   * - Clock table (``clock-table``)
     - ``flow/clock_table.tcl``, ``flow/clock_table.py``
     - Insertion delay 350 ps on ``clk_core``, 420 ps on ``clk_half`` and
       ``clk_quarter``. Skew 80 ps within each domain and between the
       registers of each crossing. Clock-path slew as the constraints set it.
     - A trial clock tree of the placed design, with parasitics estimated
       from placement, failed with 362.6 ps of ``clk_core`` insertion at SS.
       A trial routed layout passed, and failed with
       ``CLOCK_SKEW_LIMIT_PS=20`` and with copies of both constraints that
       add ``set_max_transition 25 -clock_path [all_clocks]`` (9,213 pins
       over at SS in ``func``). Without the sign-off's parasitics it stops
       with a message.
   * - SLVT share (``slvt-share``)
     - ``flow/slvt_share.tcl``
     - SLVT cells at most 25% of the standard cells.
     - A copy of the placed DEF with 8,000 LVT cells swapped to their SLVT
       twins failed at 30.6%, and the placed DEF (3.5%) failed with
       ``SLVT_LIMIT_PCT=3``.
   * - Outline (``outline-check``)
     - ``flow/check_floorplan.tcl``
     - Outline at the layout configuration's ratio within 1% (4:1 for the
       block, 2:1 for the derivative). Utilization within the configured
       band (51% to 57%). The curve groups' edges, bank orientations,
       channels and spacing, the statistics macros' band and orientation
       and the pin spans, from the same configuration that the macro script
       reads.
     - A copy of the placed DEF with the die cut to 90 um high failed at
       4.344:1, and one with the die and every row twice as long failed at
       8:1 and 26.9% (the check of that time, 4:1 within 0.05).
       ``make floorplan-check-fault`` (and ``floorplan-check-fault-2x1``,
       both in continuous integration) turns one curve macro half round in
       a copy of the placed layout; the check failed on the block's
       u_curve/u_bank0_0/u_macro (R0, not R180; channel; edge; run
       block_18c) and on the derivative's u_curve/u_bank2_0/u_macro (MX,
       not MY; channel; edge; group spacing), and the target passes only
       where the orientation failure is among them.
   * - Scan enable (``scan-enable-check``)
     - ``flow/check_scan_enable.tcl``
     - Every pin of the hold false path in ``shift.sdc`` is the D pin of a
       scan flop whose SE is driven from ``scan_en`` through buffers and
       pairs of inverters alone.
     - ``make scan-enable-check-fault`` builds a copy of the final layout
       with one SE through an AND gate with ``scan_mode`` and one with one SE
       through a single inverter; the check fails on that flop in both, and
       the target passes only then (run signoff_5's layout: ``FAIL
       u_apply/apply_en$_DFF_P_/D: SE is driven through AND2x2_ASAP7_75t_L``
       and ``SE is scan_en inverted, through 1 inverters``).
   * - Gate enables (``gate-enable-proof``)
     - ``formal/``
     - By induction on the histogram and zone statistics units with free
       inputs, from the cycle after the first reset edge: each retimed
       memory clock gate enable equals the read, write or chip enable of its
       macro.
     - ``make gate-enable-proof-fault`` runs the proof on a copy whose even
       histogram write enable resets to 0; it fails there, at that macro's
       write enable, and the target passes only then.
   * - Curve kept words (``curve-kept-proof``)
     - ``formal/``
     - By k-induction on a miter of the curve store against a copy, made at
       proof time, whose banks read on every ``rd_valid``: every output is
       equal in every cycle after the first reset edge, with ``scan_en`` low
       and both copies starting from one state. The curve macro stands in
       with 64 words of one data bit.
     - ``make curve-kept-proof-fault`` runs the proof with a design copy
       whose curve writes leave the bank's valid bit set; it fails there, at
       the kept capture word (run on commit 1e09bc6: ``failed assertion
       curve_kept_top.\g_hold[3].capture_kept``), and the target passes
       only then.
   * - Hold causes (``hold-causes``)
     - ``flow/hold_causes.tcl``
     - No limit: a measurement. On the routed layout before the ECO stage,
       in func at FF, it reports the read-data registers' arrivals against
       the solver's ``clk_quarter`` registers, each scan link of the
       hold-buffer table with the leads that the chain order step used and
       the routed ones, and the split of the ``ls_clk`` and code paths
       (run hold_3). ``make signoff`` runs it after the hold-buffer
       count.
     - A missing order listing (``FAIL hold causes: no ...``) and an empty
       one (``the order listing is empty``, with each link named) each
       failed it.
   * - Gate shares (``gate-shares``)
     - ``flow/gate_shares.py``
     - Reads the counts of the 14 memory clock gates from the workload run
       and the 4K120 run of each grade, checks each run's ``clk_core``
       period and 4K120 frame against its grade, and writes the gate share
       document.
     - A run log cut short by three lines, one cut in the middle of a line,
       one without the monitor's period line, and the logs of one grade
       given for the other, each gave a FAIL line and no document.

Clock table
~~~~~~~~~~~

The table is measured in each mode (``func`` and ``shift``, with their own
constraints) at the slow (SS) and fast (FF) corners, the macros at their
typical view. Every mode and corner has a timer session of its own, because a
generated clock's latency mixes the corners when several are loaded. The
parasitics are those that the sign-off extracted for each corner
(``parasitics/SS.spef`` and ``FF.spef`` in its output folder,
``SIGNOFF_OUT``), so the table is made after the sign-off and rests on the
same extraction. The report is written to ``$(REPORTS)/clock_table.rst``.

The latency of a sink is the rising arrival at a register or macro clock
pin, midway between the early and the late arrival. A sink belongs to the
domain of the clock that reaches it in ``func``. The insertion delay of a
domain is the largest latency of its sinks, and its skew is the spread of
their latencies. A crossing is a pair of registers, one on ``clk_core`` and
one on a divided clock, joined by a timed path. The pairs are found from the
fan-in of every register input, with case analysis applied. The skew of a
pair is the latency of the capturing register less that of the launching one.

In ``shift``, ``scan_clk`` reaches every sink through the root muxes and the
divider gates. Its latencies are reported for the same domains and crossings
and its skew is held to 80 ps as in ``func``, but its insertion delay is
reported without a limit, because the insertion limits are those of the
functional clocks. ``pclk`` is reported without a limit. The macro clock pins
that the timer's register list leaves out (the register file macros'
``wclk``) are measured too. A last section lists the clock trunks, the nets
on the ``clock_trunk`` rule, with the slew at every pin they drive at SS
against the tree's aim of 70 ps, which is reported and fails nothing. Any
unparsed line, missing file or missing end line of a measurement fails the
table. ``make clock-table-doc CLOCK_RUN=name`` writes the table of a run to
``doc/clock_table.rst``, with a first line that names its generator and run,
and ``make pin-table`` writes ``doc/pins.rst`` from the final DEF. Note
that the kit's clock gates pass no rising edge in the timer while ``SE`` is
held at 1, so the table reads a copy of the sequential Liberty without that
arc condition. Without it ``scan_clk`` reached 2,051 of 9,005 sinks in a trial
layout.

Where the constraints set ``set_max_transition -clock_path``, the slew at
every pin of the clock network (buffers, gates, muxes and clock pins) is read
in each mode and at each corner and held to the limit of its clock.

SLVT share and outline
~~~~~~~~~~~~~~~~~~~~~~

The SLVT share counts the standard cells of the DEF. Taps, fill and decap
cells are left out, because they carry no logic and their number follows the
rows, and counting them would lower the share. The outline check is the
floorplan check of continuous integration, run on the final DEF. Its
utilization counts cells, taps and macros over the core area, with fill and
decap left out, and it also holds the macros, pins, blockages and scan flops
to the floorplan.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Variable
     - Default
     - Use
   * - ``CHECK_DEF``
     - ``$(RESULTS)/6_final.def``
     - Layout for all three checks.
   * - ``SIGNOFF_OUT``
     - ``build/signoff/final``
     - Output folder of the sign-off run whose parasitics are read.
   * - ``CLOCK_SPEF_DIR``
     - ``$(SIGNOFF_OUT)/parasitics``
     - Empty to estimate the parasitics from placement.
   * - ``CLOCK_SDC_DIR``
     - ``constraints``
     - Folder of ``func.sdc`` and ``shift.sdc``.
   * - ``CLOCK_IDEAL``
     - 0
     - 1 for ideal clocks (latency 0).
   * - ``CLOCK_CORE_LIMIT_PS``, ``CLOCK_DIVIDED_LIMIT_PS``,
       ``CLOCK_SKEW_LIMIT_PS``, ``SLVT_LIMIT_PCT``
     - 350, 420, 80, 25
     - Limits, lowered only to see a check fail.
