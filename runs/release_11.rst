Release 1.8 run (release_11)
============================

A clean clone of commit c9c16e4, with the locked set beside it, ran
``make final``, ``make handoff``, ``make final-2x1`` and ``make
handoff-2x1`` (beside the test command on another clean clone), and then
``make signoff`` with 8 threads, while the three ``--release`` runs went
beside it with 6 threads each on the same build.

Layouts
-------

- Block: placed DEF ``cbf235614daae31191a40b5fb0f61addd7076e8c7e69b571aec1b41feb549e52``
  and final DEF ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``,
  release 1.7's (``block final check`` passed in ``make signoff``).
- Derivative: placed DEF ``c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751``
  and final DEF ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``,
  those of run signoff_2x1_2.
- Both synthesized netlists ``df8909d1daaf1bd74797f8d99fd5640ac23249f2684afb47282cae9e3efae2db``
  (``netlist check`` passed).

make signoff
------------

Exit 0 in 107.8 minutes::

   block final check: the final DEF is release 1.7's (d2ccb24b...)
   SIGNOFF PASS ltm_1250: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ltm: 30 passed; not applicable: frozen, antenna, levels, faults
   netlist check: block df8909d1..., derivative df8909d1...
   SIGNOFF PASS ltm_2x1: 30 passed; not applicable: frozen, antenna, levels, faults

and every own script passed on both layouts: clock tables (800 and 889 ps
for the block, 889 ps for the derivative), floorplan check, SLVT share, scan
enable check and its fault copies, gate-enable and curve-kept proofs, hold
buffers (136 and 148) and hold causes, ECO comparison (block -0.06 to
+0.93 and -0.03 to +1.60 ps; derivative -0.01 to +0.89 and -0.22 to
+0.91 ps), pin slacks, Liberty check (block -0.7 / -0.6 ps at both grades;
derivative +0.7 / +0.7 ps at 889 ps), scan shift through every chain of
both layouts, four-state and divider-phase simulations, spare mapping
simulation, spare check and its four fault copies on both layouts.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time, threads
   * - ``signoff/ltm_2x1.toml --release``
     - ``SIGNOFF PASS ltm_2x1: 30 passed``
     - 37.4 min, 6
   * - ``signoff/ltm_1250.toml --release``
     - ``SIGNOFF PASS ltm_1250: 30 passed``
     - 34.9 min, 6
   * - ``signoff/ltm.toml --release``
     - ``SIGNOFF PASS ltm: 30 passed``
     - 32.9 min, 6
