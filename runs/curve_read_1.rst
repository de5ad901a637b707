Curve read class (curve_read_1)
===============================

The path classes (``make path-classes``) group the worst setup paths at SS
in functional mode so that closure can read each class's slack. Up to
release 1.8 the curve read class took, among the worst paths of every end,
each path that started at a curve macro or at a read-data register of
``u_curve``. On the block's final layout at 889 ps its worst path was a
scan link from ``u_curve/rd_data2[144]`` into the lockup latch
``scan_lockup_5_0`` (+307.1 ps, run signoff_2x1), which is not a curve read.

A second fault lay behind the first. The class read each end's worst path
only, and at 791 of the 816 capture registers (795 in the derivative) that
path comes from the bank-select register ``u_curve/read_macro``, not from a
macro. So the class held the curve read of only 25 capture registers, and
its figure for the curve read was not the worst one.

Fix
---

The class is now defined by its two ends. A query from the eight curve
macros to the data pins of the 816 capture registers (``u_curve/rd_data0``
to ``rd_data3``, which feed the apply pipeline) gives each capture
register's worst curve read. Every other class keeps the worst path of
each end, and a curve read found there is left to the curve read class.
After the report is written, the script checks each path in the class
(start at a curve macro's ``rd_out`` pin, end at a capture register's D
pin, launch and capture on ``clk_core``) and that every capture register
has one. It fails otherwise.

``make path-classes-fault`` puts into the class the worst path that starts
at a capture register (what the old class took in) and must see the
script fail on it. In CI it runs on both placed layouts, and ``make
signoff`` runs it on both final layouts.

Old and new class
-----------------

Worst slack of the class in ps on the layouts stored from earlier runs
(final layouts with the sign-off's SS parasitics of run release_11,
placed ones with the placement estimate), with the number of paths in the
class:

.. list-table::
   :header-rows: 1

   * - Layout
     - Period
     - Release 1.8's class
     - Release 1.8.1's class
   * - block, final
     - 889 ps
     - +307.1 (841 paths, the lockup-latch link)
     - +524.0 (816), ``u_bank3_1`` ``rd_out[93]``
   * - block, final
     - 800 ps
     - +262.6 (841, the same link)
     - +435.0 (816)
   * - derivative, final
     - 889 ps
     - +526.7 (837)
     - +522.9 (816), ``u_bank0_1`` ``rd_out[190]``
   * - block, placed
     - 889 ps
     - +544.3 (939)
     - +514.1 (816)
   * - block, placed
     - 800 ps
     - +455.3 (939)
     - +425.1 (816)
   * - derivative, placed
     - 889 ps
     - +536.9 (901)
     - +532.5 (816)
   * - trial arrangement a (run floorplan_2x1_a), placed
     - 889 ps
     - +547.6 (858)
     - +531.7 (816)
   * - trial arrangement b (run floorplan_2x1_b), placed
     - 889 ps
     - +543.8 (937)
     - +527.3 (816)

The old figures were read again with the script of commit b6ae4ec on the
same databases and equal those of the run records (+307.1, +526.7, +547.6,
+543.8 and +544.3 ps). Where the old class's worst path was a curve read,
the new figure is 3.8 to 30.2 ps lower. On the block's final layout the
curve read, which the old class hid behind the lockup-latch link, was given
as +540.1 ps in run signoff_2x1 and is +524.0 ps. Every figure keeps a
large margin. The bank-select paths
into the capture registers stay in ``other``: their worst is +327.6 ps in
the block and +250.7 ps in the derivative at 889 ps.

Fault runs
----------

::

   path classes fault: u_curve/rd_data2[144]$_DFF_P_/QN -> scan_lockup_5_0/D put into curve_read
   FAIL curve read class: u_curve/rd_data2[144]$_DFF_P_/QN -> scan_lockup_5_0/D (clk_core -> clk_core) is not a curve read

That is the block's final layout at 889 ps. On the derivative's final
layout the path put in was the scan link from ``u_curve/rd_data3[141]`` to
``u_curve/write_data[109]/SI``. On the placed layouts it was a path to a
``scan_out`` port.

The first CI run with the new class (commit deaff71) failed. On the block's
placed layout the fault run put the path from ``u_curve/rd_data1[60]`` to
the port ``scan_out[1]`` into the class, and the check stopped on looking up
a pin for the port, so the expected failure line was never written::

   path classes fault: u_curve/rd_data1[60]$_DFF_P_/QN -> scan_out[1] put into curve_read
   FAIL path classes fault: the script failed, but not on the path put into the class

Commit 976781a looks a pin up only where one exists, and the same run then
reported the path as not a curve read. The class's figures from the
release run are in run record release_12.
