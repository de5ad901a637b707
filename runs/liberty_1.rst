Clock gate arcs in shift
========================

Run liberty_1 timed the release 1.0 layout in shift at FF twice in each
timer: once with the kit's SEQ libraries as shipped, and once with the
run-time copy that ``flow/liberty.tcl`` writes, which drops the condition
``when : "(ENA) + (!ENA * SE)";`` from the first ``combinational_fall`` arc
CLK to GCLK of every ICG cell. Each session read ``6_final``, the parasitics
that the sign-off extracted at FF and ``constraints/shift.sdc``, with the
clocks propagated. OpenROAD's timer read the DEF, as the clock table does,
and the router read the database. The same pair of sessions was repeated
in func at FF.

With the kit's libraries OpenROAD's timer gives the gate outputs the falling
edge of scan_clk alone. At the capture gate of the curve store::

   kit   u_curve/u_icg_capture/u_cell/GCLK  (scan_clk v) r ---:--- f 2624.471:2646.266
   copy  u_curve/u_icg_capture/u_cell/GCLK  (scan_clk ^) r 113.379:132.862 f ---:---
                                            (scan_clk v) r ---:--- f 2624.471:2646.266

Every register behind a clock gate then has no clock, and its data pins drop
out of the hold and setup checks. ``check_setup -unconstrained_endpoints``
reported::

   kit   Warning: There are 14541 unconstrained endpoints.
   copy  Warning: There are 39 unconstrained endpoints.

.. list-table::
   :header-rows: 1

   * - Shift at FF
     - OpenROAD, kit
     - OpenROAD, copy
     - router, kit or copy
   * - registers without a rising clock, of 8,996
     - 6,952
     - 0
     - 0
   * - of them behind the 73 unit gates
     - 5,349
     - 0
     - 0
   * - of them behind the two divider gates
     - 1,603
     - 0
     - 0
   * - D and SI pins without a hold check, of 17,977
     - 13,966
     - 48
     - 48
   * - worst hold
     - +8.2 ps
     - +7.9 ps
     - +7.9 ps

The worst hold endpoint with the copy, ``u_input/act_min_level[5]$_DFF_P_/SI``
at +7.9 ps, sits behind ``u_input/u_gate_act`` and is among the pins that the
kit's libraries leave untimed. The 48 pins left with the copy are the D pins
of the 39 pixel input registers of ``u_input`` and of nine registers of
``u_clk_rst``, and the router also leaves 48. The router's timer gave
identical endpoint reports with either library, so the copy matters to the
sessions of OpenROAD (the clock table, and the timing models if OpenROAD
writes them). In func at FF both libraries gave the same figures in both
timers: every register clocked, 209 pins without a hold check and a worst
hold of +7.9 ps.

The three scripts that read the copy now share one procedure. On the same
layout the clock table (shift at FF and func at SS) wrote byte-identical
results before and after, the four ECO rounds run again from ``5_3_fillcell``
reproduced ``reports/eco.rpt`` and the ECO database byte for byte, the
reference pins of the hand-off constraints came out identical in both modes,
and so did the func timing model at SS (read with the sign-off's parasitics
in place of the hand-off extraction).

Not checked: the comparison at SS, the other timing models, and the Liberty
check, which reads the libraries through the same procedure.
