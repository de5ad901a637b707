Release 1.6 layout: sign-off at both grades with --record
=========================================================

Run grade_3 is the layout of release 1.6: the flow of commit 3af1091 (ECO
hold margin 8 ps, power recovery down to 40 ps of estimated setup slack,
everything constrained at 800 ps), built with ``make final`` and ``make
handoff`` on 8 threads in 2.4 minutes. Its final DEF has the SHA-256
``88919a6320f4c475849255fb5b0f6ab49d3ae29b7522dfd1d3100585a5aba4af``, the
same as a build of the same flow on 4 threads. Both configurations were run
on it with ``--record``, one after the other with 8 threads each:
``signoff run signoff/ltm_1250.toml --record`` (out
``build/signoff/final_1250``, 26 minutes) and ``signoff run signoff/ltm.toml
--record`` (out ``build/signoff/final``, 23 minutes). Their records were
committed in d390dd7 and a44e170 with the rebuilt views.

Verdicts::

   SIGNOFF PASS ltm_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the two runs::

   ltm_1250: synth_cells=27274 die_area_um2=38002 cell_area_um2=5678.9 power_mw=52.948 period_ns=0.8
             setup_slack_ns=0.061689 hold_slack_ns=0.002567 pixel_rate_gpps=1.25 bench_latency_cycles=16
   ltm:      synth_cells=27274 die_area_um2=38002 cell_area_um2=5678.9 power_mw=47.761 period_ns=0.889
             setup_slack_ns=0.15069 hold_slack_ns=0.002567 pixel_rate_gpps=1.1249 bench_latency_cycles=16

Worst slack per mode and corner (ps), setup / hold:

===== ====== ================ ================
mode  corner 800 ps           889 ps
===== ====== ================ ================
func  SS     +61.7 / +22.8    +150.7 / +22.8
func  TT     +217.8 / +13.3   +262.3 / +13.3
func  FF     +253.5 / +2.6    +298.0 / +2.6
shift SS     +2191.4 / +15.8  +2191.4 / +15.8
shift TT     +2257.0 / +13.8  +2257.0 / +13.8
shift FF     +2295.8 / +7.3   +2295.8 / +7.3
===== ====== ================ ================

The worst setup path at both grades is ``u_apply/gain_s12[0]`` to
``u_apply/green_low_s13[17]`` in the apply datapath, with
``u_apply/yz_s2[3]`` to ``u_apply/wy_low_s3[15]`` 1.1 ps behind. The worst
hold ends at FF are ``ls_code_b[11]`` at its pin (+2.6 ps) and the solver's
``st_frame_count`` into ``u_regs/snap_frame_count`` (+2.9 ps).

Power at TT on the workload (``make power-split``), mW:

======================= ========= =========
group                   1.25 GHz  1.125 GHz
======================= ========= =========
macros, views           3.697     3.482
macros, stated          41.180    37.000
spare cells             0.001     0.001
flops and latches       4.547     4.101
clock tree and gates    1.959     1.765
other logic             1.565     1.412
total                   52.948    47.761
======================= ========= =========

Static IR drop with ideal sources at the M9 pins: 0.587% VDD and 0.780% VSS
at 1.25 GHz, 0.530% and 0.704% at 1.125 GHz.

Path classes on the routed layout at 800 ps (``make path-classes`` with the
sign-off's SS parasitics and propagated clocks), the same as in run
grade_2 apart from the hold buffers::

   class           ends     worst
   curve_read       823     434.8
   apply           2509      58.8
   crossing         988     154.4
   macro_input     1984     250.6
   port             397     226.3
   gate_enable       92     174.3
   macro_output     150    1251.6
   other          13394     116.3

Own scripts on this layout, all passing: clock table at both grades
(``make clock-tables``, clean, equal in every figure), floorplan check
(389.88 x 97.47 um, utilization 54.7%), SLVT share (851 of 31,723 standard
cells, 2.68%), scan enable check, gate
enable proof, curve kept-word proof, hold-buffer table and causes, Liberty
check (SS -0.9 ps, FF -0.8 ps, at 800 ps), scan shift of the routed netlist
(16 chains), four-state and divider phase simulations, spare mapping
simulation, and the spare check (50 groups, 718 spares, none in use, clean)
with its four fault copies, each failing on the finding put in.

Hold buffers by class (``make hold-buffers``), release 1.5 against this
layout:

================================= ======= =======
class                             1.5     1.6
================================= ======= =======
scan links, func round            11      134
scan links, shift round           10      14
core to half                      40      0
core to quarter                   0       9
half to quarter                   0       3
quarter to core                   10      23
quarter to half                   16      0
behind a unit clock gate          14      35
light-source outputs              2       9
macro inputs                      18      40
other                             48      84
total                             169     351
================================= ======= =======

The func round's scan links are 130 of 134 in ``u_zone``. The hold-cause
report puts 64 of them on order estimates that were not early, 57 within
the chain order's tolerance and 11 ordered early beyond it. The layout with
the 5 ps margin took 194 buffers (run grade_2); these were not recovered.

Clock trunks: 22 trunk ends lie over the tree's 70 ps slew aim at SS, the
worst 100.4 ps at ``clkbuf_leaf_5__11338_/A``. The aim is a design figure
and fails nothing; the sign-off's clock slew check at the register pins
passed (54.0 ps at TT). Not investigated further.
