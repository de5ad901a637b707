Sign-off of the layout with balanced gated branches
====================================================

Run signoff_6 is the sign-off command in both modes at SS, TT and FF, with
``--record``, on the layout built from commit e2d991c: the chain order step
groups gated branches by the net above their gate, the tree step clocks the
solver's read-data registers and the light-source code registers later,
moves the ``ls_clk`` register, its output gate and the core reset
synchronizer to the ``ls_clk`` pin, splits the long ``clk_core`` trunk and
repeats the ``pclk`` trunk, and recovers power after its setup repair. The
RTL (freeze d2d7e3c) and the testbench of release 1.2 are unchanged. The
runs that led there are in the run record hold_3; this layout is that of run
hold_3z::

   PASS  slack        45 of 45 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 719 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

   setup/func/SS   0.083057 ns, u_apply/xz_s2[2] to u_apply/wx_low_s3[15]
   hold/func/FF    0.002305 ns, u_curve/write_data[166] to u_curve/u_bank1_0/u_macro
   hold/shift/FF   0.002305 ns, the same path
   drop/VDD        0.53829 %, drop/VSS 0.73929 %
   power total     47.820 mW on the run test=workload, mode func, corner TT

The project's own scripts on the same layout all passed: floorplan check
(outline 389.88 x 97.47 um, 4.000:1, utilization 54.4%), SLVT share 950 of
30,450 standard cells (3.12%), clock table, scan enable check, gate enable
proof, curve kept-word proof, hold-buffer count and hold causes, Liberty
check (SS -0.8 ps, FF -0.9 ps), scan shift of the routed netlist through 16
chains, the four-state simulation and the divider phase simulation. The
committed views (``views/``) were rebuilt from this layout.

Hold buffers
------------

By class (``flow/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.1
     - release 1.2 (signoff_5)
     - signoff_6
   * - SI, func round
     - 50
     - 122
     - 36
   * - SI, shift round
     - 15
     - 14
     - 15
   * - H2 core to half
     - 21
     - 25
     - 1
   * - H2 core to quarter
     - 57
     - 0
     - 0
   * - H2 half to quarter
     - 36
     - 162
     - 0
   * - H2 quarter to core
     - 0
     - 14
     - 23
   * - H2 quarter to half
     - 10
     - 9
     - 3
   * - H3 behind a unit clock gate
     - 32
     - 29
     - 33
   * - H4 light-source outputs
     - 158
     - 164
     - 1
   * - H5 macro inputs
     - 29
     - 37
     - 22
   * - other
     - 64
     - 62
     - 64
   * - total
     - 472
     - 638
     - 198

The other class holds 58 buffers at scan flop D pins (41 at the input
registers of ``u_input``, which the pixel input budget times), 5 at gate
inputs and 1 at a register D pin.

Classes that did not fall, with the measured cause:

- Quarter to core, 14 to 23, and H3, 29 to 33: the ``clk_core`` registers
  are clocked 7.4 to 9.3 ps later at FF than in signoff_5 (mean by unit,
  the router's extraction) and the ``clk_quarter`` registers 6.0 ps later,
  from the split of the long ``clk_core`` trunk and the buffer in front of
  its copy. The curve write data into ``u_curve`` (quarter to core) and the
  reciprocal registers of ``u_apply`` behind its unit gate (H3) have ends
  within a few ps of the margin, which this moves.
- SI in the shift round, 14 to 15: links checked in shift on the same
  trees, within 1 of release 1.2.
- Scan flop D pins, 55 to 58, and one register D pin: the input registers
  of ``u_input`` against the pixel input budget, which counts from the mean
  ``clk_core`` arrival, within 3 of release 1.2.

How each change acted, from the runs of hold_3:

- Chain order (groups by the net above the gate, no tolerance across
  gates, next group no later than the leaf just taken): SI func 122 to 36.
  On this layout, before the ECO, 33 of 9,003 flop-to-flop links missed the
  margin, 7 at a change of group ordered early, 14 within the tolerance, 13
  with an estimate that was not early, 2 from a segment's opening flop.
- Read-data lag: half to quarter 162 to 0; the read-data paths lie at
  +10.4 ps and more at FF before the ECO, and the crossing at SS runs from
  -41.3 to -21.9 ps (capture less launch, the sign-off's parasitics),
  within the 60 ps aim.
- ``ls_clk`` at its pin and the later code registers: H4 164 to 1. At FF
  before the ECO ``ls_clk`` reaches its pin at 249.4 ps (late) and the
  codes at 245.4 to 284.0 ps (early); the output gate's reset input, from
  the synchronizer, arrives at 215.8 ps and its register input at 211.4 ps.
- Trunk split with the balance buffer: every trunk end within the aim;
  without the balance buffer the split cost 129 buffers between
  ``clk_core`` and ``clk_quarter`` (run hold_3l).
- Power recovery: no class effect of its own beyond the noise of a
  changed layout (runs hold_3t and hold_3x, 213 and 211).

Timing by path group
--------------------

Worst slack by path group, ps (timing-group tables):

.. list-table::
   :header-rows: 1

   * - Mode, group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func ``clk_core``
     - 83.1
     - 378.1
     - 15.1
     - 2.3
   * - func ``clk_half``
     - 108.5
     - 271.2
     - 20.6
     - 4.2
   * - func ``clk_quarter``
     - 331.3
     - 374.3
     - 22.1
     - 6.1
   * - func ``ls_clk``
     - 1368.4
     - 1474.4
     - 6.4
     - 4.3
   * - func ``pclk``
     - 3984.0
     - 4311.1
     - 24.3
     - 3.7
   * - func ``path delay``
     - 560.1
     - 647.0
     - none
     - none
   * - shift ``scan_clk``
     - 2198.4
     - 2309.1
     - 6.1
     - 2.3
   * - shift ``path delay``
     - 4332.0
     - 4640.1
     - none
     - none
   * - shift ``asynchronous``
     - 4810.7
     - 4883.9
     - 24.7
     - 3.5

Setup at SS fell from 94.9 to 83.1 ps, within the power recovery's aim of
60 ps estimated. The ``clk_half`` setup at SS, 108.5 ps, is the half-period
scan link behind a lockup latch. The light-source outputs lose 10 to 1 ps
of hold against signoff_5 (5.4 ps at FF there) and keep 1,368 ps of setup.

Power
-----

From ``make power-split``, TT, workload, mW:

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.2 (signoff_5)
     - signoff_6
   * - macros, views
     - 3.48
     - 3.48
   * - macros, stated by the limits
     - 37.00
     - 37.00
   * - clock tree and gates
     - 1.82
     - 1.84
   * - flops and latches
     - 4.09
     - 4.09
   * - other logic
     - 1.44
     - 1.41
   * - total
     - 47.82 (47.8233)
     - 47.82 (47.8200)

The added clock buffers (read-data and code lag, the trunk's copy and its
balance buffer, the ``pclk`` repeater) take about 18 uW and the longer scan
links about 28 uW (run hold_3u); the power recovery took back about 60 uW of
other logic. The total is 3.3 uW under release 1.2's.

Clock table
-----------

Sign-off parasitics, ps (clock table):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_5
     - signoff_6
   * - ``clk_core`` SS, min to max and skew
     - 267.6 to 297.5, 29.9
     - 262.0 to 316.7, 54.7
   * - ``clk_half`` SS
     - 252.2 to 297.7, 45.6
     - 250.0 to 320.4, 70.4
   * - ``clk_quarter`` SS
     - 270.1 to 277.8, 7.7
     - 277.6 to 339.8, 62.2
   * - ``clk_core`` FF
     - 157.5 to 178.5, 21.0
     - 157.7 to 186.6, 28.9
   * - ``clk_half`` FF
     - 147.2 to 179.6, 32.4
     - 145.7 to 184.9, 39.2
   * - ``clk_quarter`` FF
     - 159.2 to 167.5, 8.3
     - 163.6 to 200.2, 36.6
   * - crossing skew SS
     - -16.1 to +14.6
     - -43.7 to +65.5
   * - trunk ends over the 70 ps aim at SS
     - 6, worst 80.2
     - 0, worst 63.1

The skews grew by design: the ``ls_clk`` register and the synchronizer sit
one level above their leaf (the ``clk_core`` minimum), the read-data
registers behind their gates are clocked later (the ``clk_half`` maximum)
and so are the code registers (the ``clk_quarter`` maximum). Every figure is
within the 80 ps limits; the crossing maximum, +65.5 ps, is a code register
capturing from ``clk_core``. The early macro pins were left where they were:
the ``clk_half`` histogram and zone macro pins sit 28.8 to 31.6 ps ahead of
their domain's mean at SS.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_5
     - signoff_6
   * - cells after synthesis
     - 26,699
     - 26,699
   * - standard cells in the layout (taps and fill aside)
     - 30,933
     - 30,450
   * - cell area, sign-off figure
     - 5,573.2 um2
     - 5,559.6 um2
   * - utilization, floorplan check
     - 54.4%
     - 54.4%
   * - SLVT share
     - 7.94%
     - 3.12%
   * - wire length
     - 358,842 um
     - 362,153 um
   * - IR drop VDD, VSS
     - 0.54%, 0.76%
     - 0.54%, 0.74%
