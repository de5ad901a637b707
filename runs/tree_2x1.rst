Derivative: clock slew at the curve-write delay buffers (runs tree_2x1_2 to tree_2x1_4)
========================================================================================

The derivative's first sign-off (run signoff_2x1_1, layout of commit
2d0307c) passed 28 checks and failed ``clocks``: clock-pin slew at TT was
66.2 ps at ``u_solver/cw_data[202]$_DFFE_PP_/CLK``, over the 60 ps limit, at
57 of 9,037 clock pins in both modes (and ``record``, since the level had no
recorded figures yet).

Cause
-----

Every pin over the limit hangs on a net ``clklag_write_*``: the delay buffers
that the tree step puts in front of the solver's clk_quarter registers that
launch the curve writes, so that those registers are clocked after the write
registers behind ``u_curve/u_icg_write`` (tree step, curve writes). Read with
the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaves
     - Delay buffers
     - Registers on a BUFx4 at the pins
     - Worst slew there, SS / TT
   * - block, run hold_17
     - 7
     - 7 BUFx4, one a leaf
     - up to 37
     - 76.6 / 53.4 ps
   * - derivative, run signoff_2x1_1
     - 6
     - 12 BUFx4, two a leaf
     - up to 40
     - 95.6 / 66.2 ps

The derivative's solver leaves are wider and the write registers later
against them (322.9 ps against the leaves' earliest 264.2 ps, by the tree
step's estimate; the block's were 308.8 against 308.7), so each leaf took two
BUFx4, the second driving 40 registers.

Attempts
--------

Each was built with ``make LAYOUT=2x1 final`` and read with ``make
LAYOUT=2x1 clock-table-routed`` (OpenROAD's extraction of the routed layout,
as the sign-off's) and the clock-pin slews at TT on the same parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Delay buffers on the six leaves
     - Solver leaves' earliest (estimate)
     - ECO cells added
     - Result
   * - tree_2x1_2
     - BUFx6f at the pins, up to 2 a leaf (12)
     - 301.4 ps, 31 ps short of the aim
     - 350 (328 in the func FF round)
     - the write paths padded with hold buffers; not routed further
   * - tree_2x1_3
     - BUFx6f at the pins and up to three BUFx4 ahead of it, aim 10 ps
       beyond the write registers (18)
     - 336.5 ps
     - 147
     - clk_quarter skew 85.7 ps at SS, over the 80 ps limit (the solver's
       registers at 315.1 ps)
   * - tree_2x1_4
     - the same with the aim at the write registers' latest estimate,
       0 ps beyond it (17)
     - 324.4 ps
     - 148
     - clk_quarter skew 76.9 ps; clock slew at TT 55.6 ps at most, no pin
       over 60 ps; clock table clean

Run tree_2x1_3 is the build of commit 24cea0d with 8 threads. Run
tree_2x1_4 ran with 4 threads in a folder of its own, with
``CLOCK_WRITE_LAG_PS=0`` in the environment; a run at 5 ps gave the same 18
buffers as 10 ps. The derivative's layout of run signoff_2x1_2, built again
with 8 threads at commit 1053257, took the same 17 delay buffers and 148 ECO
cells. The derivative's
configuration takes run tree_2x1_4's settings (``CLOCK_WRITE_LAG_CELL``,
``CLOCK_WRITE_LAG_MAX`` 4, ``CLOCK_WRITE_LAG_PS`` 0); the block's stay
(BUFx4, two a leaf, 10 ps), and its rebuild at commit 24cea0d gave release
1.7's final DEF (run block_18d).
