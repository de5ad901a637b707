Sign-off of the rebuilt base and of the change slew_rise
========================================================

Run signoff_9 rebuilds release 1.4 from its frozen RTL and scripts, signs
it off with its own configuration, makes the metal-only change
``slew_rise`` on it and signs the change off with ``signoff/ltm_slew_rise.toml``
(commits 8b55d2f to d677274 of the flow and configuration, on the same
build). The base's final DEF has the SHA-256 of release 1.4::

   a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe  build/ltm/results/6_final.def

The change's final DEF (``build/eco/slew_rise/layout/results/6_final.def``)
has the SHA-256
``d90b9add0b737f4ab2cd4e4851853ccf0211e03110cb5e8494df3011a25911ef``. The
stage run again with its whole-layout check moved into a hook gave the same
file.

Verdicts
--------

The base, ``signoff run signoff/ltm.toml -j 8 --out build/signoff/final``::

   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults

The change, ``signoff run signoff/ltm_slew_rise.toml -j 6 --out
build/signoff/slew_rise``, passed every check but the record, which held no
row for the new configuration::

   FAIL  record
         error run: runs/signoff.csv has no row for ltm-slew_rise: run once with --record, and commit it
   SIGNOFF FAIL ltm-slew_rise (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The same configuration with ``--record -j 8 --out
build/signoff/slew_rise_rec`` wrote the 17 rows of ``ltm-slew_rise`` into
``runs/signoff.csv`` with the same figures, and passed::

   SIGNOFF PASS ltm-slew_rise: 30 passed; not applicable: antenna, levels, faults, record

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 149
     - recorded

``base_layers``, ``pins`` and ``outline`` each report 0 changes. The nets
whose wiring changed, from ``flow/changed_nets.py`` on the two DEFs, are
the 68 new nets of the patch and 81 nets of the base whose pins changed:
the 60 join nets (the step bit 0 nets among them, whose loads moved to the
new bit) and 21 tie nets of the used groups, which lost the inputs of the
used spares. No clock net is among them::

   changed nets: 149 (68 added), clock nets among them: 0

Timing
------

Worst slack of the change's layout, with the base's in brackets where it
differs:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +80.96 (+81.00)
     - +19.35 (+19.37)
   * - func TT
     - +271.5
     - +10.2
   * - func FF
     - +302.0
     - +3.4
   * - shift SS
     - +2199.6
     - +9.2
   * - shift TT
     - +2264.0
     - +11.2
   * - shift FF
     - +2302.7
     - +3.7

The worst paths are the base's. The change lengthens the quarter-rate
paths into the level registers (``make level-slack``, SS, func):

.. list-table::
   :header-rows: 1

   * - Register
     - Base (ps)
     - Change (ps)
   * - ``level_r``
     - +1812.8
     - +1495.3
   * - ``level_g``
     - +1810.8
     - +1426.7
   * - ``level_b``
     - +1806.0
     - +1245.8

No hold end moved below the base's margin, so no spare hold buffer was
taken. The hold buffers are the base's 169, by class: scan links 11 (func
round) and 10 (shift round), core to half 40, quarter to core 10, quarter
to half 16, behind a unit clock gate 14, light-source outputs 2, macro
inputs 18, other 48.

Power, IR drop, SLVT
--------------------

Power at TT on the workload is 47.767 mW, as the base's to the third
decimal (47.76746 against 47.76725 mW). With the used spares in the logic
line (``make power-split POWER_IN_USE=...``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Change
   * - macros, their views
     - 3.482
     - 3.482
   * - macros, stated by the limits
     - 37.000
     - 37.000
   * - spare cells (718 free in the base, 650 in the change)
     - 0.001
     - 0.001
   * - flops and latches
     - 4.091
     - 4.091
   * - clock tree and gates
     - 1.785
     - 1.785
   * - other logic, the 68 used spares included
     - 1.409
     - 1.409
   * - total
     - 47.767
     - 47.767

Static IR drop is 0.744% on VDD and 0.794% on VSS. The SLVT share is 774
of 31,203 standard cells (2.48%).

Clock table
-----------

The clock table on the change's layout with its own parasitics is clean.
Against the base's (``flow/clock_compare.py``), no sink moves by more than
0.4 ps, although no clock net was routed again. The cause is most likely
the coupling of new wires beside clock wires in the extraction; it was not
traced. At SS in func:

.. list-table::
   :header-rows: 1

   * - Clock
     - Base min to max (ps)
     - Change min to max (ps)
     - Skew, base and change (ps)
   * - clk_core
     - 249.4 to 303.2
     - 249.4 to 303.2
     - 53.8, 53.8
   * - clk_half
     - 278.8 to 303.8
     - 278.8 to 303.8
     - 25.0, 25.0
   * - clk_quarter
     - 266.5 to 327.9
     - 266.5 to 328.3
     - 61.5, 61.8
   * - pclk
     - 309.1 to 319.5
     - 309.1 to 319.8
     - 10.4, 10.7
   * - scan_clk (shift)
     - 291.2 to 369.8
     - 291.2 to 370.1
     - 78.5, 78.9

Function
--------

Equivalence proves the change's final netlist equal to the copy's
synthesized netlist: 111 of 111 outputs, 9,052 of 9,052 registers' next
states and 2,562 of 2,562 macro inputs. Against the copy's RTL, 397 of
29,793 compare points rest on random runs (64 runs of 20,000 cycles, no
difference), as in the base. The new bench run ``slew_rise`` passes on the
copy's RTL and on both netlists from four starts, and fails on release
1.4's RTL (``make eco-case-on-base``)::

   light source: strobe of record 1 carries codes 2000 1500 1198, expected 2001 1501 1198
   BENCH FAIL 27088 errors

Mutants on the copy: 26 of 30 (86.7%) and 19 of 20 control (95%, mutant 99
set aside), with survivors 0, 3, 4, 16 and 105 as in release 1.4. Coverage
99.002% of lines and 97.679% of branches.

Own scripts
-----------

``make eco-checks`` on the change's layout: the clock table clean, the
outline 389.88 x 97.47 um (4.000:1) with utilization 54.6%, 9,022 scan
flops and 62 unscanned, SLVT share clean, hold buffers 169 of 169
classified, hold causes written, scan shift through all 16 chains, the
four-state and divider-phase simulations on the copy's RTL, the spare
check and its five fault copies, and the new run on release 1.4's RTL. The
power split in that pass ran before the sign-off had written its report and
failed on the missing file; it passed when run again after the sign-off.
The spare check reads::

   spare groups: 50, spares: 718, in use: 68
   used by kind: inv 11 nand 21 nor 33 aoi 0 oai 0 xor 2 xnor 1 buf 0 dff 0 tiehi 0 tielo 0
   free by kind: inv 97 nand 91 nor 107 aoi 50 oai 50 xor 23 xnor 24 buf 50 dff 50 tiehi 50 tielo 58

The base's own scripts after its sign-off (clock table, floorplan, SLVT
share, scan enable, gate enable and curve kept-word proofs, hold causes,
Liberty check, scan shift, four-state and divider-phase simulations, spare
mapping simulation, spare check and its fault copies) all passed.

Hand-off views
--------------

The change's abstract differs from the base's in the obstructions that the
new wires add, and its Liberty in a few table indices, so one committed set
cannot serve both. The change's views are committed in ``views/slew_rise/``
and its configuration's rebuilt check passed on them.
