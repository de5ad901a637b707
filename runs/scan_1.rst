Scan chains
===========

The scan flops of ``ltm`` were stitched into 16 chains after the first global
placement (run scan_1), from commit 872071a with the working tree of 25
December 2026, and the layout was taken through detailed placement with
``make place``. The placed netlist was then checked with ``make
floorplan-check``, simulated in shift with ``make scan-shift`` and compared
with the RTL by ``make equiv`` (run equiv_2). The early sign-off was run on
the placed DEF (run early_3). The design of the chains is described in
Crinoline-LTM scan.

Results
-------

From ``reports/scan_chains.rpt`` of the stitching step::

   chain length inversions lockups  wire_um  trees
   5        561        561       1     1058  clk_core:433,clk_half:128
   13       561        561       1     1291  clk_half:64,clk_quarter:497
   15       561        561       1     1361  clk_quarter:60,pclk:501
   scan stitch: 8981 flops in 16 chains, 3 lockup latches

The other 13 chains hold 561 or 562 flops of one clock tree. The checks gave::

   scan chains: 16 chains of 561, 562 flops, 8981 flops in all
   scan check: clean
   chain  5: length 561, counted 561, inverting, 626 bits checked
   BENCH PASS
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   scan_en=0, scan_mode=0
   SIGNOFF PARTIAL ltm (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Item
     - place_3
     - scan_1
   * - clk_core WNS (ps)
     - 75.9
     - 79.4
   * - clk_half WNS (ps)
     - 503.0
     - 202.6
   * - clk_quarter WNS (ps)
     - 469.6
     - 359.1
   * - pclk WNS (ps)
     - 4,012.3
     - 4,018.3
   * - Worst hold (ps)
     - 9.1
     - 11.5
   * - Design area (um2)
     - 19,960
     - 19,963
   * - Chain wire, flop to flop (mm)
     - none
     - 16.3
   * - Timed endpoints, early sign-off
     - 40,288
     - 40,311

The worst clk_half and clk_quarter paths are now chain links through lockup
latches (``scan_lockup_5_0`` to a clk_half SI pin, and a clk_quarter flop
into ``scan_lockup_13_0``). They are timed in functional mode although they
carry no data there, and meet by a wide margin. The worst functional paths
of those clocks are unchanged.

Fixes in this run
-----------------

The first ``make flow-ci`` after stitching failed with 32 unconstrained
endpoints in functional mode: the 16 ``scan_out`` ports, and the SI pins of
the 16 first flops, which only the unclocked ``scan_in`` ports reach. The
functional constraints now hold ``scan_in`` low by case analysis, as they do
``scan_en``, and bound the paths to ``scan_out`` by one core period with no
hold check. The CI check is then clean, and the early sign-off passes
``constrained``, ``sdc`` and ``exceptions`` with 22 exceptions (19 before).

The equivalence job of place_3 fails on the stitched netlist, because the
chains now drive ``scan_out``, which the RTL ties low::

   Found difference for PO: scan_out[10] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

The port is now taken off the reference and off a copy of the netlist, and
``scan_mode`` is held at 0 beside ``scan_en``.

Failures seen once
------------------

Each check was given a bad input once, to see that it fails.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Chain list with chain 3 one flop too long (562)
     - ``chain 3: 561 flops counted, expected 562``, ``303 of 626 pattern
       bits came back wrong``, ``BENCH FAIL 2 errors``, exit 1
   * - Netlist with the SI nets of two flops swapped (the 1,001st and
       5,001st SI in the file, ``_01016_`` and ``_00428_``)
     - chain 3 counted 490 flops and chain 13 stayed unknown after the
       flush, ``BENCH FAIL 6 errors``, exit 1
   * - Netlist with the ``ls_clk`` port buffer driven from ``scan_clk``
     - ``ls_clk is 1 at 2.5 ns with scan_mode high``, ``ls_clk rose at 2.5 ns
       with scan_mode high``, exit 1
   * - Database with the lockup of chain 5 bypassed and two SI pins swapped
       (``u_apply/pix_out_g[9]`` and ``u_solver/st_white[9]``)
     - ``flow/check_scan.tcl``: three links across trees with no lockup
       latch, chains 3 and 13 beginning at each other's ``scan_in``, lengths
       differing by 142 flops, ``scan check: 6 failures``, exit 1

The bad netlists were made from ``scan_shift/ltm.v`` of the build and run
with the same simulator command as ``make scan-shift``; the bad database was
written from ``3_place.odb`` by a scratch script.

After the clock tree
--------------------

A trial of the clock tree step on this layout (``make cts``, with the tree
settings of the working tree) kept every chain: the scan check is clean on
``4_cts.odb`` and ``make scan-shift SCAN_DESIGN=.../4_cts.odb`` passes, with
the three lockups on the trees that launch into them. Hold repair there
inserted 6,159 buffers, of which 4,757 sit on 4,283 of the 8,981 chain
links, because the SI pins keep their hold checks in functional mode at the
hold margin of the flow.

Not checked
-----------

Shift timing on ``scan_clk`` with built trees, the capture cycle
(``scan_mode`` high with ``scan_en`` low, which no mode constrains), the
routed netlist, and the sign-off checks that follow routing (``logic``,
``crossings``, ``electrical``) were not run. The lockup latches will need an
entry that allows latches in the sign-off configuration.
