Release 1.9 release run (release_13)
====================================

Release 1.9 is commit e3b39fe. A clean clone of it, with the locked set
beside it, was built and signed off with ``make signoff`` (8 threads), and
the three configurations were then signed off with ``--release`` on the
same build. The test command ran on another clean clone of the same commit
with an empty ``HOME``.

make signoff
------------

``make signoff`` exited 0 after 95 minutes. It rebuilt both layouts to the
DEFs of run layout_19::

   block final check: the final DEF is release 1.9's (daf3d5010729e7738894ee891872c26c9f8379211c57cb65a870c789d3d66cd1)
   derivative final check: the final DEF is release 1.9's (ea8b158ba51ec2f46fca5cd909e0b53458eb3c54586e6b1cba90e0740dc1ee91)
   netlist check: block 07d8a16d..., derivative 07d8a16d...
   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm_2x1: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared each run's figures with those of run
signoff_19 and passed. Every own script passed on both layouts, among them:

::

   clock table: clean
   gate enable proof: passed
   curve kept proof: passed
   liberty check: pass, limit 5 ps, 800 ps SS -0.9 ps, FF -0.9 ps; 889 ps SS -0.9 ps, FF -0.9 ps
   liberty check: pass, limit 5 ps, 889 ps SS +0.7 ps, FF +0.8 ps            (derivative)
   after shift and rst_n: ls_clk low until core edge 14, then 4 rises with the reset codes
   after shift without rst_n: ls_clk low until core edge 12, then 4 rises with the reset codes
   seed 1, 400 presetn falls, 270 within 25 ps of a clk_core rise
   case a: 12603120 output pixels, 0 errors
   case b: 12603120 output pixels, 0 errors
   final: estimate less sign-off -0.13 to +0.57 ps      (block, func; shift -0.06 to +0.73)
   final: estimate less sign-off -0.37 to +0.89 ps      (derivative, func; shift -0.39 to +0.89)

The path classes give the curve read at +478.9 ps (block, 889 ps), +389.9 ps
(block, 800 ps) and +524.1 ps (derivative), 816 paths each, and their fault
runs failed as they must. The scan shift simulation passed on both final
netlists, and the spare checks with their four fault copies each.

--release
---------

On the build of ``make signoff``, each configuration with ``--release`` and
an output folder of its own:

::

   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults     (50 min, 3 threads)
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults          (50 min, 3 threads)
   SIGNOFF PASS ltm_2x1: 30 passed; not applicable: frozen, antenna, levels, faults      (25 min, 6 threads)

The block's two ran side by side while ``make signoff`` signed off the
derivative, and the derivative's after ``make signoff`` had ended.

Test command
------------

``.ci/run`` (``make ci``) passed on a clean clone of e3b39fe with an empty
``HOME`` in 662 seconds, beside the release run. An earlier clean run on
commit 2ebb446, the first layout's checksums, passed in 540 seconds, and
one on commit be7df17, after the release records, in 623 seconds.

On commit b30952f, which changes two comments and no logic, the test command
passed on a clean clone with an empty ``HOME`` in 647 seconds. On another
clean clone of that commit, ``make final``, ``make block-final-check``,
``make final-2x1``, the derivative's ``final-check`` and ``make
netlist-check`` (6 threads, 9 minutes) rebuilt both layouts to the final
DEFs above (``daf3d501…`` and ``ea8b158b…``) and the netlist
``07d8a16da47f3eaf40ba06fef12eb4c550d222f8efbf7ac013817e0f46b33d5c``; the
tree step's log shows no scan link from the ``ls_clk`` register in either
layout.
