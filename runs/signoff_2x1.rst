Derivative layout and sign-off (runs signoff_2x1_1 and signoff_2x1_2)
=====================================================================

The derivative ``ltm_2x1`` in the facing arrangement (run floorplan_2x1_a),
built with ``make LAYOUT=2x1 final`` (8 threads) from the block's synthesized
netlist (SHA-256 ``df8909d1...``, equal to the block's by ``make
netlist-check``) at 889 ps, and signed off with ``signoff/ltm_2x1.toml``.

- signoff_2x1_1: layout of commit 2d0307c (final DEF ``32514cae...``).
  ``SIGNOFF FAIL``, 28 passed; ``clocks`` failed on clock-pin slew at TT
  (66.2 ps at 57 pins, see run record tree_2x1), and ``record`` on the
  level's missing rows.
- signoff_2x1_2: layout of commit 1053257, rebuilt equal from a clean clone
  at ba407c9 (final DEF
  ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``,
  placed DEF ``c5a60363...``), run with ``--record`` -j 8 in 29.6 minutes:
  ``SIGNOFF PASS ltm_2x1: 29 passed; not applicable: frozen, antenna,
  levels, faults, record``. Its records are in ``runs/signoff.csv``.

The figures below are signoff_2x1_2's, with the project's own scripts run on
its layout and the sign-off's parasitics (``make LAYOUT=2x1 eco-compare
hold-causes clock-tables-doc pin-slacks liberty-check outline-check
slvt-share scan-enable-check spares-check spares-check-fault``).

Worst slack, setup / hold (ps)
------------------------------

The block's figures at the same grade are its release 1.7 layout's (run
hold_17, signed off at 889 ps).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Derivative
     - Block at 889 ps
   * - func SS
     - +63.8 / +14.3
     - +148.5 / +15.4
   * - func TT
     - +241.0 / +9.5
     - +238.7 / +8.6
   * - func FF
     - +286.4 / +3.2
     - +279.1 / +3.4
   * - shift SS
     - +2212.2 / +9.5
     - +2188.7 / +13.2
   * - shift TT
     - +2289.7 / +9.5
     - +2252.4 / +8.6
   * - shift FF
     - +2334.3 / +3.7
     - +2291.6 / +3.4

- Worst setup: ``u_apply/gain_s12[3]`` to ``u_apply/blue_low_s13[17]``, in
  the apply datapath. The block was closed at 800 ps, which is why its
  setup slack at 889 ps is larger; the derivative meets the +20 ps aim.
- Worst hold at FF: func ``u_solver/write_col[3]`` to
  ``u_solver/cw_addr[2]`` (+3.19 ps); shift ``u_hist/even_word_b[5]`` to the
  even histogram macro (+3.7 ps).

Curve read and the other classes, at SS with the sign-off's parasitics
-----------------------------------------------------------------------

``make path-classes`` with ``CLASS_SPEF`` on the final layouts, 889 ps, worst
slack in ps. The curve read is the path from a curve macro's read data to
its capture register (816 bits).

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative
     - Block at 889 ps
   * - curve read, macro to capture register
     - +526.7 (``u_bank3_1`` ``rd_out[199]``)
     - +540.1 (``u_bank0_1`` ``rd_out[181]``)
   * - curve read class as the script groups it
     - +526.7
     - +307.1 (a scan path from ``u_curve/rd_data2[144]`` to a lockup
       latch, which the class takes in)
   * - apply datapath
     - +63.5
     - +148.4
   * - crossings
     - +158.7
     - +168.3
   * - macro inputs
     - +317.3
     - +355.2
   * - ports
     - +355.6
     - +338.8
   * - gate enables
     - +228.3
     - +275.6
   * - other
     - +165.7
     - +192.0

These figures are those of the path classes of release 1.8, which read only
each end's worst path and took into the curve read class every path that
starts at a read-data register. From release 1.8.1 the class holds each
capture register's worst path from a curve macro's read data, and on the
same final layouts it reads +522.9 ps for the derivative and +524.0 ps for
the block at 889 ps (run record curve_read_1).

Clock table (SS, func, ps)
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Derivative: insertion, skew
     - Block (run hold_17): insertion, skew
   * - ``clk_core``
     - 225.8 to 292.9, 67.2
     - 250.3 to 314.2, 63.9
   * - ``clk_half``
     - 263.7 to 289.0, 25.3
     - 248.3 to 297.9, 49.6
   * - ``clk_quarter``
     - 227.4 to 304.3, 76.9
     - 257.7 to 320.4, 62.8
   * - crossings
     - -43.5 to +39.6
     - -51.6 to +46.3
   * - trunk ends over 70 ps
     - none (worst 56.5)
     - none (worst 68.5)

Macro clock pins, offset from the domain's mean at SS / FF (ps): curve banks
0_0 -9.5 / -7.9, 0_1 -2.0 / -0.6, 1_0 +2.7 / +4.4, 1_1 +5.2 / +6.2, 2_0
-8.2 / -6.8, 2_1 -1.1 / +0.2, 3_0 +18.4 / +13.5, 3_1 +20.4 / +14.7;
``u_hist`` read clocks +1.5 / +5.3 (even) and -1.5 / +2.3 (odd), write
clocks +1.8 / +5.5 and -0.8 / +3.0; ``u_zone`` -1.2 / +2.8 (even) and
-0.2 / +1.8 (odd). The statistics macros sit within 2 ps of the
``clk_half`` mean at SS, where the block's hist and zone-even pins lead by
25.7 to 28.6 ps. The clock-pin slew at TT is 55.6 ps at most (limit 60).

Hold buffers by class
---------------------

``make LAYOUT=2x1 hold-buffers`` on the final layout, beside the block's
release 1.7 counts.

.. list-table::
   :header-rows: 1

   * - Class
     - Derivative
     - Block, release 1.7
   * - scan links, func round
     - 0
     - 1
   * - scan links, shift round
     - 14
     - 14
   * - core to half
     - 0
     - 0
   * - core to quarter
     - 0
     - 1
   * - quarter to core
     - 35
     - 39
   * - quarter to half
     - 15
     - 0
   * - behind a unit gate
     - 0
     - 0
   * - light-source outputs
     - 3
     - 15
   * - macro inputs
     - 15
     - 18
   * - other
     - 66
     - 48
   * - total
     - 148
     - 136

The quarter-to-half class (15) holds the solver's read addresses into
``u_hist/read_addr`` and ``u_zone/zone_addr`` (and ``zone_odd``), the same
ends as release 1.5's 16; the block has had none since release 1.6. At FF
with propagated clocks on the sign-off's parasitics, the capture
``u_hist/read_addr[2]`` is clocked at 146.7 ps and its launch
``u_solver/hist_rd_addr[2]`` at 127.4 ps, 19.2 ps earlier
(``u_zone/zone_addr[1]``: 145.5 against 126.3 ps); in the block the same
pairs stand within 1.5 ps (136.3 against 136.8 ps, 142.3 against
143.8 ps). The tree was not balanced further for this class. The ``other``
class is mostly scan flop data inputs (48).

ECO against the sign-off
------------------------

``make LAYOUT=2x1 eco-compare``: the ECO's last round and final database
against the sign-off's FF parasitics at the 30 worst FF hold ends, estimate
less sign-off: func -0.01 to +0.89 ps, shift -0.22 to +0.91 ps, every end
within 1 ps. The largest are the histogram macros' inputs (+0.75 to
+0.89 ps, within the macro class's 0.9 ps of added uncertainty); the status
crossing ``u_regs/snap_white[3]`` +0.18 ps and ``ls_code_b[3]`` +0.44 ps. On
the first layout (signoff_2x1_1) the same comparison gave -0.05 to +0.87 ps
and -0.17 to +0.87 ps; that measurement set the derivative's margins at the
block's values (``flow/layout_2x1.mk``).

Power, drop and the rest
------------------------

- Power at TT on the workload at 889 ps: 47.686 mW (target at most
  48.24 mW; block 47.740 mW): macros stated 37.000, macro views 3.482,
  flops and latches 4.092, clock tree and gates 1.743 (block 1.727), other
  logic 1.368, spares 0.001.
- IR drop: ``VDD`` 6.59 mV (0.94%), ``VSS`` 5.83 mV (0.83%), limit 3%.
- SLVT share 0.50% (153 of 30,759 cells), limit 25%.
- Outline 276.48 x 138.24 um, 2.000:1, die 38,220 um2, utilization 54.0%;
  floorplan check clean.
- Spare check clean, 718 spares free; its four fault copies fail as they
  must.
- Liberty check with the derivative's own hand-off constraints at 889 ps:
  largest difference +0.7 ps at SS and FF (limit 5 ps).
- Pin slacks at 889 ps: worst setup at a pin 356.7 ps (``pix_in_sof``),
  worst hold 3.9 ps (``ls_code_b[3]``).
- One pixel per core cycle, latency 16 cycles, solve in 1,209 quarter
  cycles; mutants 26 of 30 and control mutants 19 of 20 caught, line
  coverage 99.002% and branch coverage 97.679%, as the block's (the same
  RTL and testbench).
