Sign-off of the layout with memory clock gating
===============================================

Run signoff_5 is the sign-off command in both modes at SS, TT and FF, with
``--record``, on the layout built from commit e2c1e8f: every memory clock pin
behind a clock gate of its own, the curve banks skipping reads of the word
they keep (RTL commit d2d7e3c), the signal pins at their release 1.1 places,
the ECO stage reading its parasitics before its constraints, and 4 ps more
hold uncertainty at the macro clock pins in the ECO's hold rounds. The
testbench of release 1.0 is unchanged::

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN ltm (not signed off): 28 passed; open: mutants; not applicable:
   frozen, antenna, levels, faults, record

   setup/func/SS   0.094914 ns
   hold/func/FF    0.001188 ns, u_curve/write_data[178] to u_curve/u_bank1_0/u_macro
   drop/VDD        0.53986 %, drop/VSS 0.75857 %
   power total     47.82 mW on the run test=workload, mode func, corner TT

The mutation item is open on the pending list. The new draw holds two
mutants that change only when a macro is clocked, which no port shows and no
test of the fixed testbench can catch (testbench description, section
Mutation survivors). Every other check passes.

The project's own scripts on the same layout all pass: floorplan check
(outline 389.88 x 97.47 um, 4.000:1, utilization 54.4%), SLVT share 2,456 of
30,933 standard cells (7.94%), clock table, scan enable check (9,022 pins),
gate enable proof, Liberty check (SS -0.9 ps, FF -0.9 ps), scan shift of the
routed netlist through 16 chains, the four-state simulation and the divider
phase simulation.

Layouts before this one
-----------------------

The first gated layout (commit 1735478) passed every check but mutants. Its
pin placer had moved most signal pins along their edges, because it places
them by the netlist, so ``flow/pin_places.tcl`` now holds the 243 pins at
their release 1.1 places (generated from the abstract of commit 68a373e), and
the new floorplan matched all of them. On that second layout the sign-off
found two inputs of ``u_curve/u_bank1_0`` 1.9 ps under hold at FF, which the
ECO had left at +6.1 ps. The router's extraction gave the 70 um clock feed of
that macro 4 to 5 ps less delay than the sign-off's (``clkbuf_3_7_0``, 41.3
against 45.0 ps), so its inputs read up to 8.7 ps optimistic against 1 to 2 ps
at register ends. The ECO's hold rounds now judge the 14 macro clock pins with
12 ps of hold uncertainty (the constraints' 8 ps and 4 ps more), which added
14 cells, and the worst macro input came out at +1.2 ps.

Power
-----

From ``make power-split`` on signoff_4 and on this run, TT, workload:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - release 1.1 (signoff_4)
     - signoff_5
   * - macros, views
     - 34.83
     - 3.48
   * - macros, stated by the limits
     - 37.00
     - 37.00
   * - clock tree and gates
     - 2.04
     - 1.82
   * - flops and latches
     - 4.32
     - 4.09
   * - other logic
     - 1.37
     - 1.44
   * - total
     - 79.56
     - 47.82
   * - leakage, in the above
     - 1.61
     - 1.62

The macros' view power falls to 10% of release 1.1's, against the aim of at
most half. Of the 3.48 mW, 1.55 mW is the views' leakage. The gates open in
these shares of their domain's cycles (``make gate-shares``, the Memory clock
gate shares document), counted at the gates in a simulation of the RTL:

.. list-table::
   :header-rows: 1

   * - Gates
     - Domain
     - Workload run
     - 4K120 frame (estimate)
   * - ``u_curve/u_bank0_0``, ``u_bank1_0``
     - clk_core
     - 1.12%
     - 0.16%
   * - ``u_curve/u_bank0_1``, ``u_bank1_1``
     - clk_core
     - 1.38%
     - 0.21%
   * - ``u_curve/u_bank2_*``, ``u_bank3_*``
     - clk_core
     - 1.25%
     - 0.19%
   * - ``u_hist/u_mem_even``, ``u_mem_odd``, read
     - clk_half
     - 24.19%, 24.22%
     - 50.28%, 50.24%
   * - ``u_hist/u_mem_*``, write
     - clk_half
     - 26.66%
     - 88.48%
   * - ``u_zone/u_mem_*``
     - clk_half
     - 2.86%
     - 0.01%

The 4K120 column comes from one simulated 3840 x 2160 frame with CTA 4K120
blanking and zones 120 pixels wide, on a synthetic picture with noise. From
the views' clock-pin energy (1.345 pJ an edge) and these shares, the macros'
view power at 4K120 is estimated at 5.79 mW, against 3.48 mW on the workload
by the same formula. The histogram read share depends on the picture: 3.3%
without noise and 75.6% with four times the noise, which moves the estimate
between 4.4 and 6.6 mW.

Hold buffers
------------

By class (``flow/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.1
     - signoff_5
   * - SI, func round
     - 50
     - 122
   * - SI, shift round
     - 15
     - 14
   * - H2 core to half
     - 21
     - 25
   * - H2 core to quarter
     - 57
     - 0
   * - H2 half to quarter
     - 36
     - 162
   * - H2 quarter to core
     - 0
     - 14
   * - H2 quarter to half
     - 10
     - 9
   * - H3 behind a unit clock gate
     - 32
     - 29
   * - H4 light-source outputs
     - 158
     - 164
   * - H5 macro inputs
     - 29
     - 37
   * - other
     - 64
     - 62
   * - total
     - 472
     - 638

Two classes carry the rise, both ends within a few ps of the margin that
move with the tree. Half to quarter: the solver's read data registers
``u_hist/hist_rd_*`` and ``u_zone/zone_rd_data``, behind the unit gates
``u_hist/u_icg_read`` and ``u_zone/u_icg_read``, drive the solver's
``clk_quarter`` registers by direct wires. Before the ECO at FF they are
clocked at 146.5, 145.8 and 141.7 ps on average against 149.2 and 150.3 ps at
the solver's registers, where release 1.1 had 165.0, 164.5 and 147.7 against
146.8 and 147.5 ps, so those paths lost 6 to 21 ps of hold. SI in func: 111
of the 122 are scan links between the zone set registers of ``u_zone``, which
sit behind 64 unit gates, each on a branch of its own, so a link from an
earlier to a later branch loses hold with the spread of those branches. The
class H5 holds 13 more than the layout before this one, from the ECO's added
uncertainty at the macro clock pins. The input ports of ``u_input`` take 40
(38 in release 1.1), now that the ECO times them as the sign-off does
(run eco_port_hold). The tree step was not changed for these
classes, and the count stays well under the aim of 1,500.

Cells, area and timing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (signoff_4)
     - signoff_5
   * - cells after synthesis
     - 26,435
     - 26,699
   * - standard cells in the layout (taps and fill aside)
     - 30,118
     - 30,933
   * - cell area, sign-off figure
     - 5,490.1 um2
     - 5,573.2 um2
   * - utilization, floorplan check
     - 54.2%
     - 54.4%
   * - die
     - 38,001.6 um2
     - 38,001.6 um2
   * - wire length
     - 351,385 um
     - 358,842 um
   * - IR drop VDD, VSS
     - 1.00%, 1.20%
     - 0.54%, 0.76%
   * - exceptions, excepted endpoints
     - 23, 10,352
     - 23, 10,393

The synthesized netlist gains 264 cells: the 14 gates, 6 retimed enable
registers, the kept addresses and valid bits of the curve banks with their
compares, and three more capture gates.

Worst slack by path group, ps (the timing-group tables of each run):

.. list-table::
   :header-rows: 1

   * - Mode, group
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func ``clk_core``
     - 75.0 to 94.9
     - 366.1 to 374.5
     - 10.5 to 16.3
     - 0.2 to 1.2
   * - func ``clk_half``
     - 254.0 to 197.7
     - 315.8 to 273.0
     - 16.9 to 20.5
     - 4.1 to 3.9
   * - func ``clk_quarter``
     - 334.3 to 333.1
     - 374.0 to 373.8
     - 20.5 to 23.5
     - 2.5 to 4.1
   * - func ``ls_clk``
     - 1299.4 to 1280.8
     - 1443.0 to 1436.8
     - 45.7 to 49.7
     - 6.4 to 5.4
   * - func ``pclk``
     - 3975.7 to 3986.1
     - 4307.4 to 4311.9
     - 29.3 to 21.8
     - 8.9 to 3.7
   * - func ``path delay``
     - 512.1 to 604.3
     - 676.0 to 690.7
     - none
     - none
   * - shift ``scan_clk``
     - 2212.7 to 2201.1
     - 2316.0 to 2302.7
     - 16.3 to 10.2
     - 0.6 to 1.2
   * - shift ``path delay``
     - 4319.9 to 4332.7
     - 4635.5 to 4640.5
     - none
     - none
   * - shift ``asynchronous``
     - 4814.1 to 4805.2
     - 4888.4 to 4881.9
     - 31.0 to 32.5
     - 6.3 to 6.1

The setup slack of ``clk_half`` at SS fell by 56 ps. Its worst path in this
run is the scan link from the lockup latch ``scan_lockup_5_0``, which
``clk_core`` opens for its low half, to the SI pin of
``u_hist/hist_rd_odd[32]``, a half-period path in func.

Clock table
-----------

Sign-off parasitics, ps, min to max and skew:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - release 1.1 (signoff_4)
     - signoff_5
   * - ``clk_core`` SS
     - 263.9 to 297.6, 33.7
     - 267.6 to 297.5, 29.9
   * - ``clk_half`` SS
     - 257.1 to 301.6, 44.5
     - 252.2 to 297.7, 45.6
   * - ``clk_quarter`` SS
     - 269.5 to 284.3, 14.8
     - 270.1 to 277.8, 7.7
   * - ``clk_core`` FF
     - 153.0 to 173.8, 20.8
     - 157.5 to 178.5, 21.0
   * - ``clk_half`` FF
     - 150.7 to 180.8, 30.1
     - 147.2 to 179.6, 32.4
   * - ``clk_quarter`` FF
     - 157.9 to 168.4, 10.5
     - 159.2 to 167.5, 8.3
   * - crossing skew SS
     - -18.4 to +20.3
     - -16.1 to +14.6
   * - trunk ends over the 70 ps aim at SS
     - 5, worst 75.3
     - 6, worst 80.2

The macro clock pins, in func against their domain's mean (the clock table's
own section lists each pin):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - curve macros, ``clk_core``
     - 267.6 to 287.6 ps, -12.3 to +7.7
     - 161.2 to 177.1 ps, -6.0 to +9.9
   * - histogram ``rclk`` and ``wclk``, ``clk_half``
     - 252.3 to 255.1 ps, -27.8 to -25.1
     - 147.2 to 149.9 ps, -19.5 to -16.9
   * - grid macros, ``clk_half``
     - 252.2 and 297.7 ps, -28.0 and +17.6
     - 147.6 and 179.6 ps, -19.1 and +12.8

Every macro pin is within the insertion and skew limits. The tree step taps
a gate one level higher only where its pin comes out more than 15 ps late,
and has no step for an early one, so four ``clk_half`` pins sit 25 to 28 ps
ahead of the mean at SS. The trunk ends over the aim are the five ends of
one ``clk_core`` trunk net (``clknet_1_0_0``, 76.3 to 80.2 ps) and
``clkbuf_leaf_0__11332_/A`` (75.8 ps). No limit applies to them, and the sign-off's clock
slew check passes.
