Port hold in the ECO stage
==========================

The pixel and APB input budgets in ``constraints/func.sdc`` count from a
register clock pin that ``at_mean_arrival`` picks while the SDC is read, the
one whose clock latency lies nearest the mean of its clock. The ECO stage
times each round with the router's own extraction. On the release 1.1 layout
(commit 68a373e) the worst hold end at func FF in the sign-off is
``pix_in_valid`` at +0.16 ps, and the ECO's view of the same end was 7.75 ps
on the databases of both the first and the last round. Run signoff_4 gives
+5 ps, which is the worst end of the func FF round in ``reports/eco.rpt``, a
scan link in ``u_zone``. The ECO buffered the ``pix_in`` ends only until its
own view cleared the 5 ps margin, and 27 of them came out under 5 ps in the
sign-off.

Cause
-----

``flow/eco.tcl`` read the SDC before the SPEF. The router's extraction reaches
the timer only through ``write_spef`` and ``read_spef``, so the pick was made
on clock nets without wires. The mean of ``clk_core`` was then 115.95 ps, and
the nearest register was ``u_curve/rd_data0[102]`` (116.07 ps), which hangs
behind the clock gate ``u_curve/u_icg_capture``. Once the wires are read that
gated branch is late. The register's latency is 168.79 ps against a mean of
161.02 ps, and its early arrival is 155.0 ps against 148.6 ps at
``u_apply/colour_s4[1]``, the register picked with the wires. Every
``pix_in`` hold end was thus launched about 6.5 ps late.

The same end, from the ECO's present session and from the sign-off
(``timing/func/FF/hold.rpt``)::

   ECO       155.0122 ^ u_curve/rd_data0[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             193.8499   data arrival time
             186.1035   data required time
               7.7464   slack (MET)

   sign-off    0.1499 ^ u_apply/bottom_high_s9[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               0.1881   data arrival time
               0.1879   data required time
               0.0002   slack (MET)

Each candidate was measured alone in a timing session of the router on
``eco/round_6.odb`` at FF with ``constraints/func.sdc``. A copy of the SDC
with the register fixed to the sign-off's pick separates the pick from the
extraction. Hold slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 8 8 8

   * - Session
     - Reference register
     - Early latency
     - ``pix_in_valid``
     - ``pix_in_b[5]``
     - ``pix_in_b[9]``
   * - router's extraction after the SDC (ECO before the fix)
     - ``u_curve/rd_data0[102]``
     - 155.01
     - 7.75
     - 6.82
     - 6.95
   * - router's extraction before the SDC (ECO after the fix)
     - ``u_apply/colour_s4[1]``
     - 148.56
     - 1.29
     - 0.36
     - 0.50
   * - router's extraction before and after the SDC
     - ``u_apply/colour_s4[1]``
     - 148.56
     - 1.29
     - 0.36
     - 0.50
   * - sign-off extraction after the SDC
     - ``u_curve/rd_data0[102]``
     - 158.62
     - 9.34
     - 9.59
     - 9.66
   * - sign-off extraction before the SDC
     - ``u_apply/curve_high2_s6[9]``
     - 149.90
     - 0.62
     - 0.87
     - 0.94
   * - as above, with the sign-off's libraries (RVT added)
     - ``u_apply/curve_high2_s6[9]``
     - 149.90
     - 0.62
     - 0.87
     - 0.94
   * - router's extraction, sign-off's register
     - ``u_apply/bottom_high_s9[10]``
     - 149.11
     - 1.84
     - 0.91
     - 1.04
   * - sign-off extraction, sign-off's register
     - ``u_apply/bottom_high_s9[10]``
     - 149.92
     - 0.64
     - 0.89
     - 0.96
   * - sign-off
     - ``u_apply/bottom_high_s9[10]``
     - 149.90
     - 0.16
     - 0.40
     - 0.47

Of the 7.59 ps between the ECO and the sign-off at ``pix_in_valid``, the
order of the SDC and the SPEF accounts for 6.45 ps. The remaining 1.13 ps
is made up of the extraction (+1.20 ps) and the two timers (+0.48 ps on the
same parasitics and register), less 0.55 ps because the router picks a
register whose early arrival is that much earlier than the sign-off's. The
router's extractor finds 7.3% more capacitance and 1.6% less resistance than
the sign-off's. The timers differ in the late delay of the trunk buffer
``clkbuf_0__11297_`` on the capture side (17.26 ps against 17.7 ps). At
register to register ends that part is common to launch and capture, and
there the two timers agree to a median of 0.00 ps on the same parasitics.
The libraries, the derates and the corner set-up made no difference.

Fix
---

``flow/eco.tcl`` now reads the extracted SPEF before the SDC, as the sign-off
does. The sign-off reads its SPEF a second time after the SDC, and that gave
the same figures here, because both SDCs set their loads before they ask for
an arrival.

A dry run of the changed loading (the lines of ``flow/eco.tcl`` up to its
first summary) on the same database, without repair, against the sign-off of
that layout (worst hold, ps):

.. list-table::
   :header-rows: 1

   * - Round
     - ECO before the fix
     - ECO after the fix
     - Sign-off
     - Worst port end, before / after / sign-off
   * - func FF
     - 5.1
     - 0.4
     - 0.16
     - 6.82 / 0.36 / 0.16
   * - shift FF
     - 5.1
     - 5.1
     - 0.56
     - 12.26 / 8.32 / 8.89
   * - func SS
     - 16.1
     - 12.8
     - 10.46
     - 19.84 / 12.85 / 10.46
   * - shift SS
     - 13.6
     - 17.9
     - 16.33
     - 13.59 / 21.92 / 23.15

After the fix the 39 ``pix_in`` hold ends at func FF agree with the sign-off
from -0.53 to +1.13 ps (median +0.09 ps), against +5.92 to +7.58 ps before.
``pix_in_valid`` is the only one more than 1 ps optimistic. The APB ends are
1.7 to 1.8 ps optimistic where the sign-off has them under 10 ps, all above
9 ps. In shift FF the ``scan_in`` ends lie from -4.39 to +2.03 ps. At SS the
``pix_in`` ends remain 2.4 to 4.0 ps optimistic in hold and 4.5 ps in setup
(``pix_in_sof``, 363.5 ps against 359.0 ps), far from either limit.

The largest optimistic difference at a port end within 10 ps of the hold
limit at FF is 1.84 ps (APB), so a port margin would be 2 ps. The ECO's hold
margin of 5 ps applies to every end, ports included, and covers it, so no
separate margin is set. It would only become a floor for the hold margin if
that were lowered.

On the gated layout
-------------------

The fix was first built into the layouts of release 1.2. On the layout of run
signoff_5 the ECO's session and a session of the same timer on the sign-off's
parasitics agree at the 39 ``pix_in`` hold ends at FF within -2.0 to +2.6 ps,
the worst port end reads 7.5 ps in the ECO's session against 9.5 ps on the
sign-off's parasitics, and no input port is among the sign-off's worst hold
ends (the worst is +1.2 ps at a macro input). The remaining difference is the
extraction, which the 5 ps hold margin covers.

Not checked
-----------

The margin itself is not settled by this. At func FF the macro inputs of curve
bank 1 are up to 7.13 ps optimistic in the ECO's extraction
(``u_curve/u_bank1_0/u_macro/wd_in[190]``), and 10 of the 665 internal ends under
10 ps are more than 5 ps optimistic. ``u_curve/u_bank1_1/u_macro/ce_in``
read 5.41 ps in the ECO and 0.56 ps in the sign-off. On the second gated
layout of release 1.2 two such inputs missed hold by 1.9 ps in the sign-off,
and the ECO's hold rounds now add 4 ps of hold uncertainty at the macro clock
pins (run signoff_5).

The router's timer gave a stale first worst slack (3.93 ps where the report
gave 0.91 ps) when an input delay named a reference pin before any arrival
had been computed. ``at_mean_arrival`` computes arrivals before it returns, so
the ECO does not meet this, but a reference pin written into an SDC by hand
would.
