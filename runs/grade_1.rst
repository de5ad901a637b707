Speed-grade trial: the folded netlist at 800 ps to placement, by path class
===========================================================================

Run grade_1 takes the folded netlist (release 1.5's function in ``rtl/``,
commit be58f68) through synthesis and the flow to detailed placement with
the core period at 800 ps (``CORE_PERIOD_PS`` = 800), scan flops, clock
gates, spare groups, OCV derates and uncertainty in, and reads the worst
setup path of every end at SS with the placement estimate and ideal
clocks. ``make place BUILD_DIR=build/trial_1`` made the layout and ``make
path-classes`` (``flow/path_classes.tcl``) the table. The same netlist and
placement came out byte for byte in ``build/ltm`` of run grade_2, whose
table is equal.

Synthesis at 800 ps: 27,286 cells, 9,034 of them registers, area
18,632.0 um2, against 26,711 cells and 18,576.1 um2 at 889 ps (release 1.5's
base), i.e. 0.3% more area; synthesis put the latest path from
``u_apply/gain_s12[8]`` to ``u_apply/red_high_s13[16]``. Placed: 20,133 um2
of cells, 54% utilization, in release 1.5's outline, macro places, grid
and pins (the flow's floorplan is unchanged).

Worst setup slack per clock group at placement (ps): clk_core +21.3,
clk_half +169.0, clk_quarter +314.3, ls_clk +990.4, pclk +3960.8; no
negative end; worst hold +12.8 ps. At 889 ps the same flow placed release
1.5's netlist at +56.7 ps.

Classes
-------

One row per end, its worst path; a path lands in the first class that
fits: a port at either end (port); a macro pin as the end (macro_input);
a clock gate's enable (gate_enable); a curve macro or a curve read-data
register as the start (curve_read, the curve read bus into the apply
stage); launch and capture in different ones of clk_core, clk_half and
clk_quarter (crossing); start and end in ``u_apply`` (apply); another
macro as the start (macro_output); the rest (other).

::

   path classes at 800 ps, setup at SS, placement estimate, 20337 ends read (worst path of each)
   class           ends     worst      < -40 -40..-20   -20..0    0..20   20..40   40..80  80..160   >= 160
   curve_read       939     455.3          0        0        0        0        0        0        0      939
   apply           2465      21.3          0        0        0        0        8       27      146     2284
   crossing         988     169.0          0        0        0        0        0        0        0      988
   macro_input     1984     229.7          0        0        0        0        0        0        0     1984
   port             399     290.3          0        0        0        0        0        0        0      399
   gate_enable       92     192.5          0        0        0        0        0        0        0       92
   macro_output     224     537.2          0        0        0        0        0        0        0      224
   other          13246     105.6          0        0        0        0        0        0       13    13233

Worst path of each class:

- apply +21.3 ps: ``u_apply/knots0_s5[7]`` to ``u_apply/curve_high0_s6[14]``,
  12 cells, the knot interpolation between stages 5 and 6. All 35 ends
  under +40 ps lie between the knot registers ``knots0_s5``/``knots1_s5``
  (one from ``knot_select_s4``) and the curve registers
  ``curve_low*_s6``/``curve_high*_s6``.
- other +105.6 ps: ``u_input/yz[0]`` to ``u_input/row[1]``, 16 cells, the
  input stage's row count.
- crossing +169.0 ps: a scan link from ``scan_lockup_5_0`` into
  ``u_hist/hist_rd_even[13]``/SI (clk_core to clk_half); the worst data
  crossing is ``u_input/pr_max0[7]`` to ``u_hist/even_read_gate``
  (clk_core to clk_half) at +350.6 ps. The 988 crossing ends: 182 core to
  half, 315 core to quarter, 183 half to quarter, 292 quarter to core, 16
  quarter to half.
- gate_enable +192.5 ps: ``u_curve/cw_busy`` to ``u_curve/u_bank0_0``'s
  gate enable.
- macro_input +229.7 ps: ``u_curve/cw_busy`` to ``u_curve/u_bank0_0``'s
  chip enable.
- port +290.3 ps: ``u_apply/pix_out_b[1]`` to the pin ``pix_out_b[1]``.
- curve_read +455.3 ps: the curve macro ``u_curve/u_bank3_1`` to
  ``u_curve/rd_data3[87]``. No end's worst path starts at a read-data
  register and ends on a data pin in the apply stage (only scan inputs
  do), so every apply end that the read bus reaches has a worse path from
  inside the apply stage, counted there.

Decision
--------

No class misses at placement, and the least slack is +21.3 ps in the apply
datapath (2.7% of the period), inside the 5% that the plan sets before the
clock tree and routing. No RTL change, macro order, halo, region or
repair setting is justified by these paths, so none was made: the layout
goes on to the clock tree and routing with the flow as it stands. The
one setting that follows the period is the power recovery's margin after
the tree, set again for 800 ps in run grade_2 (``flow/post_cts.tcl``).
The RTL freeze has ended, but no RTL change was made at this point.
