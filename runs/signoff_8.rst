Sign-off of the layout with spare groups
========================================

Run signoff_8 is the sign-off command in both modes at SS, TT and FF, with
``--record``, on the layout of run spares_1f (run record spares_1), built
from the flow of commit 815b4ff: 50 spare groups after global placement, a
delay on the leaves of the solver's curve-write registers, crossing skew
buffers beside their register, and the lockup latches out of the crossing
skew step. The RTL (freeze d2d7e3c) and the testbench of release 1.2 are
unchanged::

   PASS  slack        45 of 45 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 439 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  rtl          7 of 7 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1224 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ltm: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS   0.080998 ns, u_apply/xz_s2[1] to u_apply/wx_low_s3[16]
   hold/func/FF    0.003403 ns, u_input/pr_max0[5] to u_zone/max0_a[5]
   hold/shift/FF   0.003709 ns, u_solver/stats_done_q to u_solver/cw_data[26]/SI
   drop/VDD        0.744 %, drop/VSS 0.794 %
   power total     47.77 mW on the run test=workload, mode func, corner TT

The sign-off before it, run signoff_7 on the layout of spares_1d, failed
the clock slew limit at TT (82.1 ps at a lockup latch, 116 pins over 60 ps);
the run record spares_1 gives the cause and the change.

The project's own scripts on the same layout all passed: floorplan check
(outline 389.88 x 97.47 um, 4.000:1, utilization 54.6%, 9,022 scan flops and
62 unscanned, the 50 spare flops among them), SLVT share 774 of 31,203
standard cells (2.48%), clock table, scan enable check, gate enable proof,
curve kept-word proof, hold-buffer count and hold causes, Liberty check (SS
-0.9 ps, FF -0.9 ps), scan shift of the routed netlist through 16 chains,
the four-state simulation, the divider phase simulation, the spare mapping
simulation, and the spare check with its fault copies::

   spare groups: 50, spares: 718, in use: 0
   farthest standard cell: _44680_ at 23.4 um from group g18 (limit 30 um)
   near the solver: 13 groups within 40 um of 72 slew-filter registers
   spare check: clean

The committed views (``views/``) were rebuilt from this layout. The SHA-256
of its final DEF (``build/ltm/results/6_final.def``) is
``a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe``.

Power
-----

``make power-split`` on this run, at TT on the workload, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - signoff_6 (1.3)
     - signoff_8
   * - macros, their views
     - 3.482
     - 3.482
   * - macros, stated by the limits beyond the views
     - 37.000
     - 37.000
   * - spare cells
     -
     - 0.001
   * - flops and latches
     - 4.09
     - 4.091
   * - clock tree and gates
     - 1.84
     - 1.785
   * - other logic
     - 1.41
     - 1.409
   * - total
     - 47.820
     - 47.767

The 718 spare cells take 0.62 uW, all of it leakage. The total fell by
53 uW, 55 uW of it in the clock tree and gates group; that change was not
broken down further.

Hold buffers
------------

The ECO stage added 169 hold buffers (198 in release 1.3). By class:

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_6 (1.3)
     - signoff_8
   * - SI func round
     - 36
     - 11
   * - SI shift round
     - 15
     - 10
   * - H2 core->half
     - 1
     - 40
   * - H2 core->quarter
     - 0
     - 0
   * - H2 quarter->core
     - 23
     - 10
   * - H2 quarter->half
     - 3
     - 16
   * - H3 behind a unit gate
     - 33
     - 14
   * - H4 light-source outputs
     - 1
     - 2
   * - H5 macro inputs
     - 22
     - 18
   * - other
     - 64
     - 48
   * - total
     - 198
     - 169

One class rose by more than ten: core to half, 1 to 40. Its ends are the
input stage of ``u_zone``, fed by the pixel registers of ``u_input``, which
the re-placed ``clk_core`` tree clocks 14 to 16 ps earlier at FF on a leaf
one level nearer the root, while their capture stayed where it was
(run spares_1, section Core to half). Quarter to half rose by 13
(3 to 16). Its 16 ends are the read-address registers of ``u_hist``
(``read_addr``) and ``u_zone`` (``zone_addr``, ``zone_odd``) on
``clk_half``, fed by the solver's ``hist_rd_addr`` and ``zone_rd_row``
registers on ``clk_quarter``. Read before the ECO at FF with the router's
extraction, all 16 lie below 5 ps of hold slack (3 in release 1.3), the worst
at -7.1 ps (+4.7 ps in release 1.3). The solver's registers are clocked 6.8
to 8.2 ps earlier than in release 1.3 (``hist_rd_addr[1]`` at 144.2 against
152.4 ps, ``zone_rd_row[1]`` at 145.8 against 152.6 ps), and the captures
3.8 to 15.8 ps later (``read_addr[1]`` at 181.7 against 165.9 ps,
``zone_addr[5]`` at 184.9 against 181.1 ps), on the re-placed trees.

Clock table
-----------

The clock table (make clock-table-doc on this run's parasitics) is within
every limit: clk_core 249.4 to 303.2 ps at SS (skew 53.8 ps), clk_half skew
25.0 ps, clk_quarter skew 61.5 ps, crossings -49.0 to +55.0 ps at SS, and
every trunk end within the 70 ps aim (worst 55.2 ps).
