First full sign-off
===================

The routed layout of ``ltm`` from ``make final`` (final_1, see
``route_1.rst``) was given to the full sign-off in both modes at SS, TT and
FF (signoff_1)::

   signoff run signoff/ltm.toml -j 8

Before it, ``signoff/ltm.toml`` was given what the layout needs: the three
lockup latches of the scan chains and the unread APB inputs under
``[[allow]]``, and a ``[[crossing]]`` entry for each scheme of the RTL (the
handshake toggles through ``ltm_sync2`` in both directions, the configuration
and status words that they qualify, and the resets through
``ltm_reset_sync``). The synchronizers into the core are also cleared by the
reset sequencer, so that entry names ``u_clk_rst.domain_reset`` under
``gated_by``.

Failures
--------

The run failed ``electrical``, ``slack`` and ``record``::

   fail slew/func/SS: 6 pins over; worst _33521_/A1 0.4322 ns (at most 0.32), _47498_/B 0.4203 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: pclk
   fail hold/shift/SS: -0.06964 ns (at least 0), scan_in[5] to u_curve/rd_data3[10]$_DFF_P_/SI; 200 of 19988 endpoints miss, by 4.173 ns in all
   error run: runs/signoff.csv has no row for ltm: run once with --record, and commit it

Causes and fixes
----------------

The six pins over the slew limit are the loads of the inverted ``scan_mode``,
which selects both root muxes and runs across half the die from one INVx1.
Case analysis holds ``scan_mode``, so repair left the net alone. The tree step
now makes the buffers and inverters behind the ``scan_mode`` port at least x4.

``pclk`` met its root mux directly. The tree step now puts a BUFx12f beside
the port, as it does for ``clk_core``.

The shift hold misses were of two kinds. The first flop of 12 chains missed
by up to 73 ps, because the functional constraints hold ``scan_in`` low and
the flow never saw those paths. The other 188 were functional paths from the
pclk tree to the core tree (``cfg_hold`` to the core configuration
registers). In shift both trees carry ``scan_clk`` and these keep their hold
checks, while the functional constraints waive them. In the functional mode
the pclk tree was 130 ps earlier than the core tree.

Balancing the pclk tree to the core tree in the functional mode (route_3) was
wrong by the way ``scan_clk`` reaches the two roots from the east edge, and
turned the misses the other way (status words into pclk, down to -112 ps).
With the pclk root beside the core root and the feeds measured by a clock put
on ``scan_clk`` for the moment (route_4), 189 paths were still 40 ps short,
because a direct flop-to-flop path has no room for any residue. The flow now
restores, for its own repair only, the hold checks between pclk and the core
clocks, with pclk moved by the measured difference of the feeds, and gives
the scan inputs a minimum delay of 0 against the core tree. The constraints
in ``constraints/`` are unchanged.

The run record comes from ``--record``, which wrote ``runs/signoff.csv``.

Results
-------

The layout of final_2 was signed off (signoff_2)::

   signoff run signoff/ltm.toml -j 8 --record

   PASS  electrical   13 of 13 items passed, 153 s
   PASS  slack        45 of 45 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 577 s
   PASS  drc          3 of 3 items passed, 1310 s
   SIGNOFF PASS ltm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_1
     - signoff_2
   * - Verdict
     - FAIL
     - PASS
   * - Setup slack, func SS (ps)
     - 71.1
     - 79.6
   * - Hold slack, worst (ps)
     - -69.6 (shift SS)
     - 10.7 (FF)
   * - Shift hold misses
     - 200
     - 0
   * - Pins over the slew limit
     - 6
     - 0
   * - Cell area (um2)
     - 6,155.7
     - 6,188.4
   * - Utilization (%)
     -
     - 55.8
   * - IR drop (%)
     -
     - 1.20
   * - Power (mW)
     - 79.8
     - 79.7

Worst slack of each clock in signoff_2, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_core
     - clk_half
     - clk_quarter
     - ls_clk
     - pclk
     - scan_clk
   * - func SS, setup
     - 79.6
     - 258.3
     - 331.1
     - 1225.2
     - 3954.7
     -
   * - func SS, hold
     - 24.8
     - 27.7
     - 24.4
     - 77.0
     - 51.4
     -
   * - func TT, hold
     - 17.4
     - 19.1
     - 17.3
     - 56.0
     - 32.2
     -
   * - func FF, hold
     - 11.1
     - 12.7
     - 10.7
     - 41.4
     - 20.4
     -
   * - shift SS, setup
     -
     -
     -
     -
     -
     - 2211.8
   * - shift FF, hold
     -
     -
     -
     -
     -
     - 10.7

The layout is 390.96 x 97.74 um, with 38,882 placed cells, 14,415 um2 of
macros and no router or DRC marker beyond the stock ones (39,011). Of its
38,882 cells, 9,148 are hold buffers and 3.3% are SLVT.

.. image:: ../doc/layout_routed.png
   :width: 800
   :alt: routed layout, cells and M7 signal wires

Not checked
-----------

The IR drop is taken with the M9 supply pins of the block as its feed
points, as the plan names them. No bump map was given to the sign-off. Paths
that touch the memories rest on their typical views. The project's own
outline, SLVT share and clock table checks are clean on final_2 (clock table
in ``cts_1.rst``).
