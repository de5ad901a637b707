Release 1.7 layout: hold and clock-tree recovery, sign-off at both grades
=========================================================================

Run hold_17 is the layout of release 1.7: the netlist, outline, pins,
floorplan, macro places, grid and spare groups of release 1.6, laid out
again with the flow of commit b2ced16. That flow carries the ECO stage
that times like the sign-off (run eco_signoff_1), the tree step's trunk
and memory-feed changes (run tree_17), and the chain order step fixed at
the branch boundaries (run scan_order_17). ``make final`` and ``make
handoff`` built it on 8 threads. Its final DEF has the SHA-256
``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``.
Both configurations were run on it with ``--record``, side by side with 7
threads each, in 30.4 and 30.6 minutes: ``signoff run
signoff/ltm_1250.toml --record`` (out ``build/signoff/final_1250``) and
``signoff run signoff/ltm.toml --record`` (out ``build/signoff/final``).
Their records were committed in 35e983b, after the rebuilt views in
0c61d73.

Verdicts::

   SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the two runs::

   ltm_1250: synth_cells=27274 cell_area_um2=5672.5 utilisation_pct=54.71 power_mw=52.924 period_ns=0.8
             setup_slack_ns=0.059476 hold_slack_ns=0.003355 pixel_rate_gpps=1.25 bench_latency_cycles=16
   ltm:      synth_cells=27274 cell_area_um2=5672.5 utilisation_pct=54.71 power_mw=47.740 period_ns=0.889
             setup_slack_ns=0.148476 hold_slack_ns=0.003355 pixel_rate_gpps=1.1249 bench_latency_cycles=16

Worst slack per mode and corner (ps), setup / hold, against release 1.6
(run grade_3):

===== ====== ================ ================ ================
mode  corner 800 ps           889 ps           1.6 at 800 ps
===== ====== ================ ================ ================
func  SS     +59.5 / +15.4    +148.5 / +15.4   +61.7 / +22.8
func  TT     +194.2 / +8.6    +238.7 / +8.6    +217.8 / +13.3
func  FF     +234.6 / +3.4    +279.1 / +3.4    +253.5 / +2.6
shift SS     +2188.7 / +13.2  +2188.7 / +13.2  +2191.4 / +15.8
shift TT     +2252.4 / +8.6   +2252.4 / +8.6   +2257.0 / +13.8
shift FF     +2291.6 / +3.4   +2291.6 / +3.4   +2295.8 / +7.3
===== ====== ================ ================ ================

The worst setup path is ``u_apply/xz_s2[2]`` to ``u_apply/wx_low_s3[14]``
in the apply datapath. The worst hold end at FF, in both modes, is the scan
link from ``u_zone/g_col[13].set0[30]`` into ``u_zone/g_col[1].set1[16]``
(+3.355 ps), which the ECO read at +3.34 ps and left without a buffer above
its 3.1 ps margin.

ECO against the sign-off
------------------------

``make eco-compare`` on this layout: the ECO's session (the router's timer
on the flow's extraction) on the database of its last round and on the
final database, against OpenROAD's timer on the sign-off's own FF
parasitics, which gives the sign-off's worst end to the picosecond. Before
is release 1.6's final layout, where the ECO used the router's extraction
(run eco_signoff_1). The ECO's figure less the sign-off's at the 30 worst
FF hold ends:

.. list-table::
   :header-rows: 1

   * - Ends
     - func, release 1.6
     - func, release 1.7
     - shift, release 1.6
     - shift, release 1.7
   * - all 30
     - +0.69 to +5.86 ps
     - -0.06 to +0.93 ps
     - +0.12 to +1.60 ps
     - -0.03 to +1.60 ps
   * - registers within one clock, scan links
     - +0.7 to +1.6 ps
     - -0.06 to +0.02 ps
     - +0.1 to +1.6 ps
     - -0.03 to +0.01 ps
   * - crossings among the synchronous clocks, ``ls_code_*``
     - +5.0 to +5.9 ps
     - +0.52 to +0.54 ps
     - none
     - none
   * - macro inputs
     - none among the 30
     - +0.92 ps
     - none among the 30
     - +0.70 to +0.92 ps
   * - behind the scan inputs (shift)
     - none
     - none
     - none
     - +1.59 to +1.60 ps

The last round and the final database read the same at every end. The
cause of release 1.6's gap was the router's own extraction. What remains is
the timers' delay calculation at the ``clk_core`` root multiplexer, which
the router's timer gives a faster late slew (17.4 against 19.5 ps). It
reaches the crossings and ``ls_code_*`` through their capture clock, the
macro pins, and the ports through their reference pins: the scan inputs in
shift count from a ``scan_clk`` reference pin 1.6 ps later in the sign-off
(185.8 against 187.4 ps of network delay at ``scan_in[9]``). Every class
but the scan inputs lies within 1 ps. The ECO's hold margin covers each
class's difference: 3.1 ps, with 0.6, 0.9, 1.1 and 1.6 ps more hold
uncertainty at crossings, macro pins, the pixel inputs' registers and the
scan inputs' registers in shift.

Clock trunks and macro feeds
----------------------------

Trunk ends over the tree's 70 ps slew aim at SS: 22 in release 1.6 (worst
100.4 ps at ``clkbuf_leaf_5__11338_/A``, 16 of them the even
``u_zone/g_col[].u_icg1`` gates on one ``clk_half`` net), none in release
1.7 (worst 68.5 ps at ``u_zone/g_col[18].u_icg1``).

Macro clock pins against their domain's mean (ps, SS / FF), with the worst
hold slack at the macro's inputs at FF in this layout:

=======================  ===============  ===============  ===============  ============
Pin                      Release 1.5      Release 1.6      Release 1.7      Input hold
=======================  ===============  ===============  ===============  ============
u_curve/u_bank0_0 clk    -1.6 / +4.6      -15.1 / -3.5     +2.4 / +5.4      +23.9
u_curve/u_bank0_1 clk    -2.0 / +4.0      -16.3 / -4.6     +16.5 / +12.6    +15.2
u_curve/u_bank1_0 clk    -15.2 / -7.5     -11.2 / -2.1     -26.2 / -15.7    +14.0
u_curve/u_bank1_1 clk    -19.2 / -11.0    -13.3 / -3.8     -12.2 / -8.6     +11.0
u_curve/u_bank2_0 clk    -20.5 / -12.6    -15.1 / -6.0     -11.2 / -8.7     +16.6
u_curve/u_bank2_1 clk    -16.7 / -9.8     +7.5 / +9.2      -7.1 / -3.1      +11.8
u_curve/u_bank3_0 clk    -8.7 / -2.4      +9.3 / +10.9     -5.1 / -1.0      +28.6
u_curve/u_bank3_1 clk    -5.0 / +0.7      +13.0 / +13.9    +3.8 / +5.4      +23.9
u_hist/u_mem_even rclk   -8.9 / -4.0      -25.8 / -15.6    -25.7 / -15.6    +3.4
u_hist/u_mem_odd rclk    -11.1 / -6.1     -30.4 / -19.9    -28.3 / -18.0    +3.8
u_zone/u_mem_even clk    -11.6 / -5.9     -30.0 / -19.1    -28.6 / -18.0    +5.7
u_zone/u_mem_odd clk     -6.4 / +0.1      +8.9 / +2.2      +9.7 / +2.6      +12.0
u_hist/u_mem_even wclk   -9.3 / -4.4      -26.3 / -16.0    -26.1 / -16.0    +3.4
u_hist/u_mem_odd wclk    -10.6 / -5.6     -29.9 / -19.4    -28.5 / -18.3    +3.8
=======================  ===============  ===============  ===============  ============

Five pins lie within their release 1.5 offset at SS (banks 1_1, 2_0, 2_1,
3_0 and 3_1). The ``u_hist`` and ``u_zone/u_mem_even`` pins stay 25.7 to
28.6 ps ahead: their inputs hold only +3.4 to +5.7 ps at FF, and shrinking
their feeds in run tree_4 brought them within 5.4 ps of the mean and took
the macro-input class from 13 to 65 buffers (DR25). Bank 1_0 is 26.2 ps
ahead with +14.0 ps at its inputs; banks 0_0, 0_1 and the zone odd memory
are later than in release 1.5 (+2.4, +16.5 and +9.7 ps), where their inputs
hold +12.0 to +23.9 ps. ``clk_half`` skew is 49.6 ps with the memory pins
(the minimum, 248.3 ps, is ``u_zone/u_mem_even``), and 46.05 ps over its
registers alone against 46.07 ps in release 1.6.

Clock-tree power at TT on the routed layout (``make clock-power``, the
timer's Clock group with propagated clocks): 0.886 mW on release 1.6's
layout, 0.861 mW on this one (run int4, the same tree).

Scan links
----------

Func-round scan links under the margin at FF, by the clock path that launch
and capture share and by cause in the order step, before (run scan_2, the
release 1.6 tree and order step with the fixed ECO at 4 ps) and after (this
layout, 3.1 ps):

================================  =============================  ==========
Link                              before: links, under (causes)  after
================================  =============================  ==========
within one leaf                   8267, 0                        7980, 0
leaves under one unit gate        206, 0                         586, 0
gates on one clock net            338, 38 (23 within, 15 not     237, 0
                                  early)
gates on different clock nets     24, 7 (6 beyond, 1 within)     33, 1 (not
                                                                 early)
gated and plain leaf              21, 5 (4 beyond, 1 opening)    22, 0
plain leaves                      147, 2 (1 within, 1 not        145, 0
                                  early)
================================  =============================  ==========

Hold buffers
------------

Hold buffers by class (``make hold-buffers``). The dry run is the fixed ECO
at the new margins on release 1.6's tree (run eco_signoff_1 and its
repeat at the per-class margins); each class's budget is that count less
what the tree and order fixes removed in the integration runs (scan links
of the func round 42 to 2, behind a unit gate 30 to 1):

================================= ===== ===== ======== ====== =====
class                             1.5   1.6   dry run  budget 1.7
================================= ===== ===== ======== ====== =====
scan links, func round            11    134   42       2      1
scan links, shift round           10    14    15       15     14
core to half                      40    0     0        0      0
core to quarter                   0     9     0        0      1
half to quarter                   0     3     0        0      0
quarter to core                   10    23    25       25     39
quarter to half                   16    0     0        0      0
behind a unit clock gate          14    35    30       1      0
light-source outputs              2     9     9        9      15
macro inputs                      18    40    14       14     18
other                             48    84    46       46     48
total                             169   351   181      142    136
================================= ===== ===== ======== ====== =====

Classes over their release 1.5 count, with their measured causes:

- Quarter to core (39, release 1.5 10): all are ``u_regs/snap_*``
  (frame count, gain, white), taken from the solver's status words. The
  snapshot registers behind ``u_regs/u_gate_snap`` are clocked 16 to 18 ps
  after the solver's ``st_*`` registers at FF (172.0 against 155.2 ps on
  the tree of run int4), with one inverter between. The trunk sizing and the
  ``clk_core`` root delay moved the core side later against the quarter
  gate.
- Light-source outputs (15, release 1.5 2): ``ls_clk`` at its pin follows
  the core reset synchronizer's input of its output gate (211.3 ps late at
  FF, against 206.9 ps on the clock input), and with the code registers'
  lag buffers the 37 outputs arrive from -6.4 to +27.6 ps after their
  required time before the ECO, 15 of them under the margin (hold-cause
  report).
- Scan links of the shift round (14, release 1.5 10): nine ends, five of
  them ``u_zone/g_col[].set1`` links between gates on different clock nets
  in shift, where ``scan_clk`` reaches the gates through the same trees.
- Core to quarter (1, release 1.5 0): one ``u_solver/fe_peak_*_q`` end.

Macro inputs and other are at release 1.5's counts (18 and 48); core to
half, quarter to half and behind a unit gate fell to 0.

Power, clock table and other figures
------------------------------------

Power at TT on the workload (``make power-split``), mW:

======================= ========= ========= ========= =========
group                   1.6, 800  1.7, 800  1.6, 889  1.7, 889
======================= ========= ========= ========= =========
macros, views           3.697     3.697     3.482     3.482
macros, stated          41.180    41.180    37.000    37.000
spare cells             0.001     0.001     0.001     0.001
flops and latches       4.547     4.541     4.101     4.096
clock tree and gates    1.959     1.916     1.765     1.727
other logic             1.565     1.589     1.412     1.435
total                   52.948    52.924    47.761    47.740
======================= ========= ========= ========= =========

Static IR drop with ideal sources at the M9 pins: 0.770% VDD and 0.889% VSS
at 1.25 GHz, 0.693% and 0.800% at 1.125 GHz, the worst at ``_34437_`` and
``_48959_`` near the north edge at x = 175 um. SLVT share 1,039 of 31,587
standard cells (3.29%). Utilization 54.7%, outline 389.88 x 97.47 um, every
pin unchanged.

Clock table (``make clock-tables-doc``, equal at both grades) at SS:
``clk_core`` 250.3 to 314.2 ps, skew 63.9 ps (release 1.6: 237.2 to 295.8,
58.6); ``clk_half`` 248.3 to 297.9, skew 49.6 (51.4); ``clk_quarter`` 257.7
to 320.4, skew 62.8 (63.1); ``pclk`` skew 13.4 (13.1). Crossings range from
-51.6 to +46.3 ps (release 1.6: -51.1 to +58.9). Every figure is within the
requirements' limits.

Own scripts on this layout, all passing: clock tables at both grades,
floorplan check, SLVT share, scan enable check and its fault copy, gate
enable proof, curve kept-word proof, hold-buffer table and causes, the ECO
comparison, the Liberty check (-0.7 ps at SS and -0.6 ps at FF at both
grades), pin slacks at both grades, scan shift of the routed netlist (16
chains), four-state and divider phase simulations, the spare mapping
simulation, and the spare check (50 groups, 718 spares, none in use, clean)
with its four fault copies, each failing on the finding put in.

The hold-buffer table, the hold-cause report and the two ECO comparisons of
this layout are kept beside this record (folder ``runs/hold_17``).

Not done: the quarter-to-core and light-source classes were not recovered
(the snapshot gate's tap and the ``ls_clk`` output gate were not changed);
the ``clk_half`` memory pins were not lifted; the timers' difference at the
root multiplexer was covered by the margin and not traced further into their
delay calculation.
