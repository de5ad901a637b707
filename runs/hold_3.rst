Hold buffers at the gated branches
==================================

Release 1.2 (layout of run signoff_5) carried 638 hold buffers against 472
in release 1.1. These runs measured where the rise came from, changed the
tree step and the chain order step at those causes, and judged each change
on the routed layout after the ECO stage, with every class counted by
``flow/hold_buffers.tcl`` as in signoff_5. The tree step's estimates only
steered: each figure below is from the routed layout, before the ECO at FF
(``make hold-causes``, the router's extraction) or after it (the class
table). The RTL is that of the freeze at d2d7e3c in every run.

Measurement tools
-----------------

``flow/hold_causes.tcl`` (``make hold-causes``) reads the routed layout that
the ECO's first round reads, in func at FF with the router's extraction,
and writes ``reports/hold_causes.rpt``:

- half to quarter: the clock arrivals of the read-data registers behind
  ``u_hist/u_icg_read`` and ``u_zone/u_icg_read`` against the solver's
  ``clk_quarter`` registers they drive, and the hold slack of those paths;
- scan links: every SI pin that the hold-buffer table lists for the func
  round (``HOLD_ENDS``, now written by ``flow/hold_buffers.tcl``), with the
  lead of the launching register over the capturing one as the chain order
  step saw it (its own listing, ``reports/scan_order_arrivals.tsv``) and as
  routed, and the cause in the order step: one leaf, the segment's opening
  flop, ordered early beyond the 5 ps tolerance, within the tolerance, or
  an estimate that was not early (the arrivals);
- light source: the ``ls_clk`` path and each code path split into clock
  tree, clock to output and route, with the hold slack at the pin.

It fails when an input is missing: seen with a missing order listing
(``FAIL hold causes: no ...``) and with an empty one (``the order listing
is empty``, and each link named).

Causes on the layout of signoff_5
---------------------------------

Run hold_3a rebuilt the layout of commit 3f0a3f6 with the order listing
added; its DEF was identical to that of signoff_5.

Half to quarter (162 buffers). At FF the read-data registers were clocked
at 142.5 to 148.6 ps (``hist_rd_*``, early arrival) and 140.6 to 142.2 ps
(``zone_rd_data``) against 170.3 to 176.9 and 173.7 to 176.7 ps at the
solver's registers (late arrival); 98 and 53 ends lay under the ECO's 5 ps
margin, with the worst at -4.0 and -8.0 ps.

Scan links in the func round (122 buffers, 111 of them between zone-set
registers of ``u_zone``). By cause in the order step: 70 within the
tolerance, 44 with an estimate that was not early, 6 ordered early beyond
the tolerance, 2 from the opening flop. The leads that the order step used
(slow corner, placement parasitics) and the routed leads at FF differed by
up to about 4 ps, so the arrivals were not the main cause. Grouped by the
clock path that launch and capture share, the links that missed the margin
before the ECO were:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Under the margin
   * - within one leaf
     - 8,306
     - 0
   * - between leaves under one unit gate
     - 137
     - 0
   * - between gates on one clock net
     - 339
     - 45
   * - between gates on different clock nets
     - 94
     - 65
   * - gated and plain leaf
     - 18
     - 5
   * - plain leaves
     - 73
     - 5

A link between two gates on different nets shares less of the clock path,
and the 5% derates on the rest took about 2 ps more of its slack (slack
against the routed lead: 1.03 x lead + 4.9 ps, against 0.79 x lead + 7.3 ps
on one net). Links between gates on one net missed mostly where their
estimated lead was negative, that is within the tolerance.

The first rows of the link table in ``reports/hold_causes.rpt`` of run
hold_3a (lead of launch over capture in ps, as the order step saw it and as
routed at FF; slack before the ECO)::

   capture                         launch                          order  routed  slack  cause
   u_zone/g_col[3].set1[27]        u_zone/g_col[9].set1[53]         -0.7    -4.6   -5.5  within the tolerance
   u_zone/g_col[11].set1[53]       u_zone/g_col[19].set1[53]        -1.1    -4.0   -4.2  within the tolerance
   u_zone/g_col[15].set1[6]        u_zone/g_col[21].set1[26]        -1.1    -4.0   -4.1  within the tolerance
   u_zone/g_col[1].set1[48]        u_zone/g_col[7].set1[48]         -0.2    -3.5   -3.6  within the tolerance
   u_zone/g_col[11].set1[46]       u_zone/g_col[19].set1[46]         0.2    -2.7   -3.1  arrivals: estimate not early
   u_apply/recip_y[14]             u_curve/rd_data0[1]             -21.0   -10.2   -3.0  ordered early beyond the tolerance

and of run signoff_6, whose 36 links split into 7 ordered early beyond the
tolerance (at a change of group), 14 within it, 13 with an estimate that
was not early and 2 from a segment's opening flop::

   capture                         launch                          order  routed  slack  cause
   u_solver/ls_code_g[7]           u_solver/act_dark_level_q[5]    -62.7   -35.8    2.4  ordered early beyond the tolerance
   u_zone/g_col[3].set1[26]        u_zone/g_col[19].set0[22]        -8.6    -6.3   -6.6  ordered early beyond the tolerance
   u_zone/g_col[15].set1[35]       u_zone/g_col[17].set1[28]        -5.6    -6.1   -3.3  opening flop
   u_apply/recip_y[14]             u_curve/rd_data0[1]             -28.3   -13.2   -1.6  ordered early beyond the tolerance
   u_zone/g_col[13].set1[43]       u_zone/g_col[31].set0[23]        -9.2    -7.4    0.6  ordered early beyond the tolerance
   u_apply/flags_s14[1]            u_apply/flags_s14[0]             -1.1    -2.6    0.6  within the tolerance

(register names shortened by their ``$_DFF_P_`` suffixes). In signoff_6 the
links between zone-set branches that remain are mostly changes of group,
where the next group's latest leaf is later than the last leaf taken.

Light source (164 buffers). The codes reached their pins at 221.0 to
251.9 ps (early) and ``ls_clk`` at 342.5 ps (late), so every code missed hold
by 89.6 to 120.4 ps. ``ls_clk`` leaves ``u_clk_rst/ls_clk_q`` through an
inverter, the AND gate with ``scan_mode`` and the core reset, and the port's
output buffer. The register, the gate and the output buffer sat at the die
centre, 170 um from the west pin; the register's output also drove a scan
link, and its clock-to-output took 40 ps. The timer takes the latency of the
forwarded clock through the later input of the gate, and the reset input
came from the core reset synchronizer through four repair stages
(283.0 ps at the gate against 335.0 ps from the register).

Runs
----

Each row is one layout, the hold classes counted after the ECO. All runs
from hold_3b on carry the new chain order (gated branches grouped by the net
above their gate, no tolerance across gates) and the read-data lag (delay
buffers in front of the two unit gates' clock inputs until their registers
are estimated 15 ps after the ``clk_quarter`` registers they drive).

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 32

   * - Run
     - Change
     - Total
     - Outcome
   * - hold_3a
     - layout of signoff_5, order listing added
     - 638
     - the causes above
   * - hold_3b
     - ls chain moved to the pin before the tree; every trunk over 60 ps split
     - 408
     - SI func 16, half to quarter 0; the pre-tree move rebuilt the tree
       (core to quarter 31, quarter to core 38); light source 208: the
       register's output drove a 175 um scan link, 84 ps clock to output
   * - hold_3c
     - scan link of the ls register buffered; register four levels up the tree
     - 307
     - ``ls_clk`` still at 322 ps at its pin: the latency ran through the
       reset input, 278 ps at the gate; clk_core skew estimate 182 ps
   * - hold_3d
     - synchronizer moved to the pin before the tree; code registers 50 ps later
     - 561
     - tree rebuilt again: the crossing step delayed 38 registers (core to
       quarter 125); the reset still came through repair stages at the
       centre, 363 ps at the gate
   * - hold_3e
     - moves after the tree; the gate's reset input straight from the
       synchronizer; registers on the nearest leaf; three trunks split
     - 391
     - light source 62; the splits of the clk_half and clk_quarter trunks
       moved those domains (core to quarter 114)
   * - hold_3f
     - as hold_3e, no split
     - 275
     - trunk ends over the aim (72.8 ps with the router's extraction)
   * - hold_3g
     - clk_core trunk only, copy of the largest buffer at the far group
     - 342
     - core to quarter 64
   * - hold_3h
     - copy beside the driver
     - 266
     - no slew gain (72.8 ps)
   * - hold_3i
     - copy halfway
     - 346
     - core to quarter 54
   * - hold_3j
     - copy BUFx8 at the far group
     - 318
     - core to quarter 44
   * - hold_3k
     - copy BUFx12f at the far group
     - 310
     - core to quarter 28
   * - hold_3l
     - split at the widest gap, pclk net repeated, code lag 60 ps, ls cells
       sized up, registers one level up (commit 3c55163)
     - 310
     - sign-off passed all but the committed views; power 47.868 mW;
       core to quarter 77 and quarter to core 52: the copy's input on the
       net above slowed its driver, the remaining branches 10.5 ps later at
       FF, the copy's 3.5 ps earlier, the clk_quarter gate 5 ps later
   * - hold_3m
     - as hold_3l, no split
     - 233
     - trunk ends over the aim
   * - hold_3n
     - repeater halfway to the far group instead of a copy
     - 279
     - east ends 65.5 ps with the router's extraction
   * - hold_3o
     - as hold_3n, driver moved to its other loads
     - 425
     - macro inputs 124
   * - hold_3p
     - copy behind a BUFx2
     - 227
     - core to quarter 0, quarter to core 24; worst trunk end 62.4 ps with
       the sign-off's parasitics
   * - hold_3q
     - as hold_3p, both drivers behind a BUFx2, driver moved
     - 295
     - quarter to core 105
   * - hold_3r
     - as hold_3p, ls registers two levels up, ls register SDFHx4
     - 218
     - light source 1
   * - hold_3s
     - as hold_3p, next group no later than the leaf just taken
     - 213
     - SI func 39 against 41
   * - hold_3t
     - hold_3r with hold_3s
     - 213
     - power 47.866 mW, over the 47.82 mW of release 1.2
   * - hold_3u
     - as hold_3t with the chain order of release 1.2
     - n/a
     - SI func 121 (the rest of its class table was not kept); power
       47.838 mW: the new order costs about 28 uW
   * - hold_3v, hold_3w
     - as hold_3t, 5 ps tolerance within a group; no groups
     - 269, 382
     - SI func 85 and 64; power 47.880 and 47.887 mW
   * - hold_3x
     - as hold_3t, power recovery to 60 ps of estimated setup slack
     - 211
     - power 47.802 mW; worst setup at SS 78.4 ps (the ECO's extraction)
   * - hold_3y
     - as hold_3x, recovery to 40 ps
     - 212
     - power 47.807 mW, worst setup 60.7 ps: no gain
   * - hold_3x signed off
     - the flow of commit c117c61, sign-off with ``--record``
     - 211
     - SIGNOFF PASS, but the project's clock table failed: the ``ls_clk``
       register and the synchronizer two levels above their leaf sat
       93.3 ps ahead of the latest ``clk_core`` register at SS, over the
       80 ps skew limit
   * - hold_3z
     - as hold_3x, those registers one level above their leaf
     - 198
     - ``clk_core`` skew 56.7 ps, light source 1; power 47.820 mW
       (47.81999 against 47.82334 in release 1.2)
   * - hold_3aa
     - as hold_3z, read-data delay buffers behind the unit gates
     - 205
     - power 47.816 mW; signed off, but two ends of a ``clk_half`` trunk
       came out at 71.3 and 70.7 ps, over the 70 ps aim (62.4 ps in hold_3z
       with the router's extraction)
   * - hold_3ab
     - as hold_3z, recovery to 50 ps
     - 200
     - power 47.814 mW
   * - hold_3ac
     - as hold_3aa, recovery to 50 ps
     - 308
     - quarter to core 139

Run hold_3z is the flow of commit e2d991c; its layout is that of the
sign-off run signoff_6, whose DEF it equals.
The power figures come from ``signoff run --only power`` on each layout;
the other runs were judged by the class table, the ECO's log and the clock
table with the router's extraction. Runs hold_3ab and hold_3ac show how far
a small change moves the classes between the domains: the same flow with
10 ps less setup margin in the recovery gave 200 and 308 buffers.
