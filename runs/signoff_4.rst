Sign-off of the layout with the recovered hold buffers
======================================================

Run signoff_4 is the sign-off command in both modes at SS, TT and FF on the
layout built from commit ad42063 with the working tree that commit 68a373e
holds (views and records only): hold repaired only where an end misses the
5 ps margin, the hold checks on the scan flops' data inputs cut in shift,
trunk drivers sized for the memory feeds, and release 1.0's synthesized
netlist (run record hold_2, run7). It ran with ``--record``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
         note: not proved here, and so in need of the project's proof or
         assertion: ... false paths inside one clock, at constraints/shift.sdc:42
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS   0.074979 ns
   hold/func/FF    0.000164 ns, pix_in_valid to u_input/in_valid/D
   drop/VDD        0.99543 %, drop/VSS 1.1971 %
   power total     79.56 mW on the run test=workload, mode func, corner TT

The proof that the note asks for is ``make scan-enable-check``: 8,981 pins in
the exception, each the D pin of a scan flop whose SE comes from ``scan_en``
through buffers alone, clean on this layout.

The worst hold end is an input port. Its budget counts from the mean clock
arrival, which each timer session resolves to a register of its own, and the
ECO's session, with its own extraction, left the end at +5 ps where the
sign-off reads +0.2 ps.

The project's own scripts on the same layout: floorplan check clean (outline
389.88 x 97.47 um, 4.000:1, utilization 54.2%), SLVT share 2,136 of 30,118
standard cells (7.09%), clock table clean, Liberty check pass (SS -0.9 ps,
FF -0.6 ps), scan enable check clean, hold buffers 472.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff_3)
     - signoff_4
   * - hold buffers (``flow/hold_buffers.tcl``)
     - 2,609
     - 472
   * - cells after synthesis
     - 26,435
     - 26,435
   * - standard cells in the layout (taps and fill aside)
     - 32,374
     - 30,118
   * - cell area, sign-off figure
     - 5,632.8 um2
     - 5,490.1 um2
   * - utilization, floorplan check
     - 54.6%
     - 54.2%
   * - die
     - 38,001.6 um2
     - 38,001.6 um2
   * - wire length
     - 353,725 um
     - 351,385 um
   * - power, total (TT, workload)
     - 79.56 mW
     - 79.56 mW
   * - power, clock tree and gates
     - 2.03 mW
     - 2.04 mW
   * - power, flops and latches
     - 4.32 mW
     - 4.32 mW
   * - leakage
     - 1.61 mW
     - 1.61 mW
   * - IR drop VDD, VSS
     - 1.00%, 1.20%
     - 1.00%, 1.20%
   * - exceptions, excepted endpoints
     - 22, 1,372
     - 23, 10,352

The power split comes from ``make power-split`` on each run; the memories
take 71.83 mW in both.

Worst slack by path group, ps (from the timing-group tables of each run):

.. list-table::
   :header-rows: 1

   * - Mode, group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func ``clk_core``
     - 95.4 to 75.0
     - 358.7 to 366.1
     - 27.1 to 10.5
     - 7.9 to 0.2
   * - func ``clk_half``
     - 258.4 to 254.0
     - 320.9 to 315.8
     - 25.0 to 16.9
     - 8.1 to 4.1
   * - func ``clk_quarter``
     - 332.0 to 334.3
     - 373.4 to 374.0
     - 29.7 to 20.5
     - 10.6 to 2.5
   * - func ``ls_clk``
     - 1278.6 to 1299.4
     - 1435.1 to 1443.0
     - 61.8 to 45.7
     - 11.4 to 6.4
   * - func ``pclk``
     - 3975.6 to 3975.7
     - 4307.7 to 4307.4
     - 29.6 to 29.3
     - 8.9 to 8.9
   * - func ``path delay``
     - 557.1 to 512.1
     - 706.1 to 676.0
     - none
     - none
   * - shift ``scan_clk``
     - 2192.4 to 2212.7
     - 2301.8 to 2316.0
     - 2.8 to 16.3
     - 7.9 to 0.6
   * - shift ``path delay``
     - 4318.9 to 4319.9
     - 4634.9 to 4635.5
     - none
     - none
   * - shift ``asynchronous``
     - 4770.6 to 4814.1
     - 4864.7 to 4888.4
     - 68.4 to 31.0
     - 26.9 to 6.3

Hold now sits near the ECO's margin rather than 8 ps above it, because the
repair no longer pads ends that meet it. The setup slack of ``clk_core`` at SS
fell by 20 ps with the new tree and routing and stays positive.

Clock table (sign-off parasitics, ps, min to max and skew):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - release 1.0
     - signoff_4
   * - ``clk_core`` SS
     - 268.6 to 299.3, 30.7
     - 263.9 to 297.6, 33.7
   * - ``clk_half`` SS
     - 258.2 to 302.9, 44.7
     - 257.1 to 301.6, 44.5
   * - ``clk_quarter`` SS
     - 268.7 to 283.4, 14.7
     - 269.5 to 284.3, 14.8
   * - ``clk_core`` FF
     - 152.3 to 174.1, 21.8
     - 153.0 to 173.8, 20.8
   * - ``clk_half`` FF
     - 150.1 to 180.5, 30.4
     - 150.7 to 180.8, 30.1
   * - ``clk_quarter`` FF
     - 155.9 to 166.6, 10.7
     - 157.9 to 168.4, 10.5
   * - crossing skew SS
     - -20.3 to +13.2
     - -18.4 to +20.3
   * - trunk ends over the 70 ps aim at SS
     - 9, worst 96.3
     - 5, worst 75.3

The trunk drivers that the memory feeds load are now sized for them; the
five ends left over the aim are the feeds of ``u_curve/u_bank3_*`` and the
histogram read branch, on nets of 130 to 150 um already driven by the
largest buffer. No limit applies to them.
