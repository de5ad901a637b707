Release 1.8.1 run (release_12)
==============================

A clean clone of commit 976781a, with the locked set beside it (``signoff
lock``: LOCK PASS), ran ``make final``, ``make handoff``, ``make
final-2x1`` and ``make handoff-2x1`` in 16 minutes, beside the test command
on another clean clone. Then ``make signoff`` ran with 8 threads, while the
three ``--release`` runs went one after another beside it with 6 threads
each on the same build.

Layouts
-------

Both layouts are release 1.8's, byte for byte:

=========== ====================================================================  ====================================================================
Layout      Placed DEF (SHA-256)                                                  Final DEF (SHA-256)
=========== ====================================================================  ====================================================================
block       ``cbf235614daae31191a40b5fb0f61addd7076e8c7e69b571aec1b41feb549e52``  ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
derivative  ``c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751``  ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``
=========== ====================================================================  ====================================================================

Both synthesized netlists are
``df8909d1daaf1bd74797f8d99fd5640ac23249f2684afb47282cae9e3efae2db``.

make signoff
------------

Exit 0 in 100.2 minutes::

   block final check: the final DEF is release 1.7's (d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc)
   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults
   netlist check: block df8909d1..., derivative df8909d1...
   derivative final check: the final DEF is release 1.8's (7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb)
   SIGNOFF PASS ltm_2x1: 30 passed; not applicable: frozen, antenna, levels, faults

Every own script passed on both layouts, with the figures of run
release_11: clock tables clean (800 and 889 ps for the block, 889 ps for
the derivative), floorplan check clean, SLVT share 3.29% and 0.50%, scan
enable check and its fault copies, gate-enable and curve-kept proofs, hold
buffers 136 and 148 (each classified), ECO comparison, pin slacks (worst
setup 348.8 and 356.7 ps, hold 3.4 and 3.9 ps at 889 ps), Liberty check
(block -0.7 / -0.6 ps at both grades, derivative +0.7 / +0.7 ps), scan
shift through all 16 chains of each layout, the four-state and
divider-phase simulations, spare mapping simulation, and the spare check
with its four fault copies on each layout.

Path classes
------------

The new curve read class (run record curve_read_1), on each final layout
with the sign-off's SS parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Layout and period
     - Curve read paths
     - Worst
     - Worst path
   * - block, 800 ps
     - 816
     - +435.0
     - ``u_bank3_1`` ``rd_out[93]`` to ``rd_data3[93]``
   * - block, 889 ps
     - 816
     - +524.0
     - ``u_bank3_1`` ``rd_out[93]`` to ``rd_data3[93]``
   * - derivative, 889 ps
     - 816
     - +522.9
     - ``u_bank0_1`` ``rd_out[190]`` to ``rd_data0[190]``

Each fault run failed as it must::

   path classes fault: u_curve/rd_data2[144]$_DFF_P_/QN -> scan_lockup_5_0/D put into curve_read
   path classes fault: the check fails on a path that is not a curve read
   path classes fault: u_curve/rd_data3[141]$_DFF_P_/QN -> u_curve/write_data[109]$_DFF_P_/SI put into curve_read
   path classes fault: the check fails on a path that is not a curve read

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time, threads
   * - ``signoff/ltm_2x1.toml --release``
     - ``SIGNOFF PASS ltm_2x1: 30 passed``
     - 36.1 min, 6
   * - ``signoff/ltm_1250.toml --release``
     - ``SIGNOFF PASS ltm_1250: 30 passed``
     - 32.3 min, 6
   * - ``signoff/ltm.toml --release``
     - ``SIGNOFF PASS ltm: 30 passed``
     - 31.2 min, 6

Test command
------------

``.ci/run`` on a clean clone of commit 976781a with an empty ``HOME``
passed in 1,005 seconds. Among its steps, the placed-DEF comparison
passed on both layouts and failed on each layout's copy with one cell moved
by one site::

   derivative placed check: the placed DEF is release 1.8's (c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751)
   moved:     - _30976_ INVx1_ASAP7_75t_L + PLACED ( 5994 67230 ) FS ;
   FAIL derivative placed check: .../build/ltm_2x1/checks/placed_fault/moved.def is not release 1.8's placed DEF
   derivative placed check fault: the check fails on a DEF with one cell moved by one site

and the path classes passed on both placed layouts (curve read +425.1 ps
for the block at 800 ps, +532.5 ps for the derivative at 889 ps), with
their fault runs failing on a path to a ``scan_out`` port.

The test command had failed on commit deaff71, in the block's path-class
fault run (run record curve_read_1), and commit 976781a fixed it before
this run started. A first start of this run on commit deaff71 was stopped
at that failure and its build discarded.

After the release records, the test command passed on a clean clone of
commit e39c7e7 (README and releases document in place) in 792 seconds.
