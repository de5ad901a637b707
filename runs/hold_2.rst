Hold buffers by cause
=====================

Release 1.0 carried 2,609 hold buffers by the count of
``flow/hold_buffers.tcl``: every cell that a hold round of the ECO stage
added and that the layout still holds (the earlier tally of 2,621 also took
in 13 buffers that the tree step's setup repair had inserted, and missed one
slew buffer of a hold round). These runs looked for the cause of each class
and judged every attempt on the routed layout, by the count and by the ECO's
own timing, and the last one by the sign-off (run signoff_4).

Causes
------

The largest cause was the repair itself. In the func FF round of release 1.0
the router reported 160 ends under the hold margin and then inserted 1,960
buffers, and in the shift FF round 197 ends took 648. Its hold repair pads
ends that already meet the margin unless told otherwise, so the round ended
at +8.1 ps rather than at its 2 ps margin. Before that round only 913 ends
lay within 10 ps of failing, and the buffers sat on 913 chains. The curve
write data (616 buffers from ``clk_quarter`` into ``clk_core`` registers
behind ``u_curve/u_icg_write``, not ``clk_half`` as the run record eco_1 has
it), the macro inputs (258) and most scan links (373) were such padding. The tool
settings now limit the repair to the ends that miss the margin.

H1: in shift every scan flop loads SI, yet the kit's SDFH view keeps an
unconditioned hold check on D. Before the ECO, 321 of the 355 shift ends
under 3 ps at FF were such D pins, chiefly pclk configuration registers into
the core. ``constraints/shift.sdc`` now cuts hold to the D pins of the 8,981
scan flops whose SE lies in the fanout of ``scan_en``, and
``make scan-enable-check`` proves on the final layout that each of them has
SE driven from ``scan_en`` through buffers alone (seen failing on a copy with
one SE through an AND gate). Setup stays, because it bounds the functional
inputs in shift; cutting it too failed the sign-off's ``constrained`` check
for 88 inputs. The same unconditioned check on SI in func was judged from the
paths: on run1's layout the 11 SI ends under 3 ps in func were all among the
19 SI ends that shift needed buffers for on the same links (worst -35.9 ps),
so cutting them would save nothing, and they keep their checks.

H4: the light-source outputs missed hold at FF by 112.3 ps before the ECO.
The forwarded ``ls_clk`` reached its pin 334.5 ps after the edge against
220.5 ps for the codes. The timer took the late latency of ``ls_clk``
through the core reset synchronizer, whose output gates the port
(22 ps later than the path from ``ls_clk_q``), then the gate and a 170 um
route from the die centre to the west pin, and the 5% derates on the two
unshared clock paths. Stopping the propagation of ``clk_core`` at the
synchronizer's output in ``func.sdc`` (it carries no ``ls_clk`` edge) cut the
miss to 93.3 ps and the buffers from 186 to 131 (runs 4 to 6), but the
router's timing model writer kept that path: the Liberty check found the
model's late ``ls_clk`` arrival 88.6 ps (SS) and 58.9 ps (FF) above flat
timing, against its 5 ps limit, so the stop was taken out again (run7).
Moving ``ls_clk_q``, its gate and the port buffer beside the pin made the
miss worse, because the inverter after ``ls_clk_q`` also drives its
next-state logic near the die centre (runs 2 and 3). Clocking ``ls_clk_q``
ahead of the tree would break the 80 ps skew of ``clk_core`` that
requirement 9 sets, and no ``clk_quarter`` register can make ``ls_clk``,
which changes twice a quarter period, so the RTL stays as it is.

H2 and H3: what remains after the padding are ends within a few ps of the
margin: the configuration copies in ``u_input`` (``clk_core``, behind
``u_gate_act``) read into the solver (``clk_quarter``) and the zone
statistics (``clk_half``), up to 14.6 ps short at FF before the ECO, and the
zone statistics read into the solver. The tree step holds each crossing to
60 ps of skew at SS (worst 36.5 ps here), which leaves hold at FF to these
few ps. The tree builder hangs each unit clock gate on a leaf like a
register. In run4 seven gates whose registers were 11 to 17 ps later than
their clock's mean at the SS estimate were tried one level up the tree, and
all seven came out 16 to 49 ps early, further from the mean than before, so
none was kept and the trial left the flow.

H5: the memory clock pins lay 35.4 ps early to 12.4 ps late against their
clock's mean at the tree step, and before the ECO only a few memory pins
were short (the histogram memories' write enable by up to 14.1 ps), so the
258 buffers of release 1.0 were padding.

The input ports (``pix_in_*`` into ``u_input`` and two APB inputs) miss hold
by up to 33.4 ps at FF against the mean clock arrival that their budget
counts from. That is the port budget and stays.

Attempts
--------

Counts are the cells added by the ECO's hold rounds (func FF, shift FF, then
func SS and shift SS where present).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Run
     - Hold buffers
     - Note
   * - release 1.0 (signoff_3)
     - 2,609
     - padding above the margin; 1,960 + 649
   * - A: release 1.0's routed layout, repair of missing ends only, SS
       hold rounds added, margin 2 ps
     - 497
     - 282 + 213 + 2
   * - B: as A, with the shift data-input checks cut
     - 292
     - 282 + 8 + 2
   * - run1: new tree step (trunk drivers sized), margin 3 ps
     - 585
     - 363 + 214 + 4 + 4
   * - run2: stop at the reset synchronizer; ``ls_clk_q``, gate and port
       buffer beside the pin
     - 748
     - ``ls_code`` -207.2 ps, inverter left at the centre; not kept
   * - run3: as run2 with the inverter moved too
     - 701
     - ``ls_code`` -97.8 ps; not kept
   * - run4: stop kept, move taken out, unit gates one level up
     - 530
     - no gate kept
   * - run5: run4 with the shift data-input checks cut
     - 410
     - sign-off hold +0.5 ps at func FF
   * - run6: margin 5 ps, SS rounds repair under the margin
     - 544
     - sign-off hold +2.2 ps at func FF; Liberty check failed on
       ``ls_clk`` (model writer keeps the synchronizer path)
   * - run7: run6 without the stop at the synchronizer (signoff_4)
     - 472
     - 452 + 12 + 4 + 4

Runs A and B kept release 1.0's tree and layout. Runs 2 to 6 had a
different synthesized netlist (26,487 cells at the sign-off against 26,435),
because synthesis reads ``func.sdc``; run7 has release 1.0's netlist again.

By class
--------

From ``reports/hold_buffers.rpt`` of release 1.0 and of run7. A buffer that
serves several pins takes the first class in the order below, so on
release 1.0 many buffers of gated branches were counted under SI or H2.

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.0
     - run7
   * - H1: scan flop data inputs, shift round
     - 596
     - 0
   * - SI: scan links, func round / shift round
     - 373 / 20
     - 50 / 15
   * - H2: core to half / core to quarter / half to quarter
     - 81 / 94 / 78
     - 21 / 57 / 36
   * - H2: quarter to core / quarter to half
     - 616 / 32
     - 0 / 10
   * - H3: registers behind a unit clock gate
     - 66
     - 32
   * - H4: light-source outputs
     - 186
     - 158
   * - H5: macro inputs
     - 258
     - 29
   * - input ports into scan flops
     - 153
     - 57
   * - other: gate inputs / register D
     - 54 / 2
     - 6 / 1
   * - total
     - 2,609
     - 472

Result
------

The aim of fewer than 1,500 hold buffers is met with 472, on the layout that
run signoff_4 signed off.

Not done: the light-source outputs still take 158 buffers, for the causes
under H4, and a finer balance of the unit clock gates than one tree level
was not found.
