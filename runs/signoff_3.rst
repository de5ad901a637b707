Sign-off of the layout with the ECO stage
=========================================

Run signoff_3 is the sign-off command in both modes at SS, TT and FF on the
layout built from commit 8480356 with the working tree that the next commit
holds: the outline derived again at 54%, the root clock muxes as kit cells,
the scan chains ordered by clock leaf after the tree, and hold repaired only
in the ECO stage (run eco_1). It ran with ``--record``, which wrote
the new figures to ``runs/signoff.csv``. The first sign-off of the new flow
(same layout but for two fixes) had failed ``electrical``: a 240 um wire from
the scan input buffer of chain 1 (0.3248 ns of slew at SS against 0.32), and
``scan_clk`` reaching the root muxes without a port buffer. Each segment now
opens with the flop nearest its source, ``scan_clk`` has a port buffer, and
the ECO stage repairs design rules to a 10% margin in every round.

From the sign-off report::

   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS   0.095431 ns, u_apply/gain_s12[4] to u_apply/blue_low_s13[17]/D
   hold/func/FF    0.007912 ns, u_input/act_min_level[8] to u_input/act_min_level[5]/SI
   hold/shift/SS   0.002836 ns, scan_in[4] to u_curve/rd_data2[175]/SI
   drop/VDD        0.99529 %, drop/VSS 1.197 %
   power total     79.56 mW on the run test=workload, mode func, corner TT

The project's own scripts on the same layout: floorplan check clean (outline
389.88 x 97.47 um, 4.000:1, utilization 54.6%), SLVT share 1,818 of 32,374
standard cells (5.62%), clock table clean, Liberty check pass (largest
difference +0.8 ps at SS and -0.6 ps at FF), scan shift simulation of the
routed netlist through all 16 chains, and the four-state and divider phase
simulations.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1
     - signoff_3
   * - hold buffers
     - 9,148
     - 2,621
   * - cells after synthesis
     - 26,410
     - 26,435
   * - standard cells in the layout (taps and fill aside)
     - 38,882
     - 32,374
   * - cell area, sign-off figure
     - 6,188.4 um2
     - 5,632.8 um2
   * - macro area
     - 14,415.1 um2
     - 14,415.1 um2
   * - die
     - 390.96 x 97.74 um (38,212 um2)
     - 389.88 x 97.47 um (38,002 um2)
   * - utilization, floorplan check
     - 55.8%
     - 54.6%
   * - power, TT workload
     - 79.7 mW
     - 79.6 mW
   * - worst setup, func SS
     - +79.6 ps
     - +95.4 ps
   * - worst hold, func FF
     - +10.7 ps
     - +7.9 ps
   * - worst hold, shift FF
     - +10.7 ps
     - +7.9 ps
   * - worst hold, any mode and corner
     - +10.7 ps (FF)
     - +2.8 ps (shift, SS, at the scan_in[4] port)
   * - IR drop VDD, VSS
     - 0.99%, 1.20%
     - 1.00%, 1.20%
   * - clk_core insertion at SS, min to max, skew
     - 281.8 to 316.5 ps, 34.7 ps
     - 268.6 to 299.3 ps, 30.7 ps
   * - clk_half skew at SS
     - 29.8 ps
     - 44.7 ps

The worst hold moved to the shift path from ``scan_in[4]``, which the ECO's
hold rounds, judged at FF, leave at +2.8 ps at SS. The clk_half skew rose with
the reorder of the zone statistics chains but stays well under 80 ps. Not
run here: the sign-off from a clean checkout, which the release run does.
