First layout at 800 ps: tree, routing and the speed grade's sign-off
=====================================================================

Run grade_2 takes the placement of run grade_1 on through the clock tree,
global and detailed routing and the ECO stage (``make final``, 8 threads,
flow of commit 381b19d with the power recovery's margin at 40 ps of
estimated setup slack), builds the hand-off views (``make handoff``) and
runs the speed grade's whole sign-off (``signoff run
signoff/ltm_1250.toml -j 8 --out build/signoff/final_1250``). The flow
from synthesis to the merged GDS took 65 seconds of its own steps' time.

ECO stage (the flow's own extraction)::

   func FF hold:  before -27.2 ps, 174 cells added, after +5.1 ps
   shift FF hold: before -42.3 ps, 17 cells added, after +5.2 ps
   func SS hold:  +20.9 ps, nothing to do
   shift SS hold: before +1.4 ps, 3 cells added, after +6.6 ps
   setup SS: +55.1 ps (func), +2188.4 ps (shift), nothing to do

Sign-off of the speed grade: ``SIGNOFF FAIL ltm_1250: 29 passed; failed:
record``, the one failure being that ``runs/signoff.csv`` had no row for
``ltm_1250`` yet. Every other check passed, among them bench (latency 16
cycles, one pixel a cycle, solve 1,209 quarter cycles), gatesim, mutants,
coverage, equiv, timing, power, ir and drc.

Worst slack (ps) at 800 ps:

===== ========== ========== ========== ======== ======== ========
mode  setup SS   setup TT   setup FF   hold SS  hold TT  hold FF
===== ========== ========== ========== ======== ======== ========
func  +61.7      +217.7     +253.5     +19.0    +10.5    +0.4
shift +2191.4    +2256.9    +2295.8    +10.7    +10.5    +3.8
===== ========== ========== ========== ======== ======== ========

Other figures: power at TT on the workload at 1.25 GHz 52.943 mW (macros
at the speed grade's stated figures 41.180 mW, their views 3.697, flops
and latches 4.547, clock tree and gates 1.959, other logic 1.560, spares
0.001); IR drop 0.78%; utilization 54.7%; SLVT 851 of 31,566 standard
cells (2.70%); floorplan check clean.

Path classes on the routed layout (``make path-classes`` with the
sign-off's SS parasitics and propagated clocks)::

   path classes at 800 ps, setup at SS, extracted parasitics, propagated clocks, 20337 ends read (worst path of each)
   class           ends     worst      < -40 -40..-20   -20..0    0..20   20..40   40..80  80..160   >= 160
   curve_read       823     434.8          0        0        0        0        0        0        0      823
   apply           2509      58.8          0        0        0        0        0       44      179     2286
   crossing         988     154.4          0        0        0        0        0        0        1      987
   macro_input     1984     250.6          0        0        0        0        0        0        0     1984
   port             397     226.3          0        0        0        0        0        0        0      397
   gate_enable       92     174.3          0        0        0        0        0        0        0       92
   macro_output     150    1251.6          0        0        0        0        0        0        0      150
   other          13394     116.3          0        0        0        0        0        0       26    13368

The worst apply path moved from the knot interpolation at placement to
``u_apply/xz_s2[2]`` to ``u_apply/wx_low_s3[13]`` (18 cells), the path that
was also the worst of the block's grade in release 1.5.

Hold at FF
----------

The worst hold ends at FF in func were the solver's status words into the
register file (``u_solver/st_gain[11]`` to ``u_regs/snap_gain[11]`` at
+0.4 ps, ``st_frame_count`` to ``snap_frame_count`` at +1.3 to +1.6 ps) and
the light-source codes at their pins (``ls_code_r[10]`` +0.5 ps,
``ls_code_r[5]`` +0.6 ps). The ECO had left them at +5 ps by its own
extraction, so the sign-off read them 4.6 ps lower. At +0.5 ps the chip's
routing rule for ``ls_clk`` against the codes (integration notes, section
ls_clk) would leave no room. A second build with the ECO's hold margin at
8 ps (``build/hm8``, 4 threads, timing only: ``signoff run`` of a copy of
the configuration pointed at that build, ``--only slack``) added 328 + 22
buffers in the FF rounds instead of 174 + 17, kept setup at +61.7 ps, and
read hold at FF +2.6 ps in func (``st_frame_count`` into ``snap_frame_count``
and ``ls_code_b[11]``) and +7.3 ps in shift. The flow takes the 8 ps margin
(commit after 381b19d); run grade_3 is the layout built with it.
