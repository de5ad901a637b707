Early sign-off of the constraints
=================================

The placed DEF of ``place_1.rst`` was given to the early sign-off in both
modes (runs early_1 and early_2)::

   signoff run signoff/ltm.toml --early build/ltm/placed.def

The first run failed the checks ``constrained`` and ``sdc``::

   fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
   fail input_delay/shift: 2 inputs have no set_input_delay: clk_core, pclk
   fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 85 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)
   fail output_delay/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 107 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 2] ns as written at SS)

Cause and fix
-------------

Each mode left the other mode's clock ports free. In func ``scan_clk`` is now
held low by case analysis, and in shift ``clk_core`` and ``pclk`` are. With a
constant on the other input the root muxes also pass only one clock, which
the case analysis on ``scan_mode`` alone did not ensure for a mux built from
gates.

In shift the functional data ports had been given the scan budget of 2 ns on
``scan_clk``. The locked limits give those ports budgets in func only, so a
delay in shift is refused. They now have a bound of one scan period
(``set_max_delay -ignore_clock_latency``) with no hold check, which keeps
every scan flop behind them constrained without a port budget.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass
     - pass
   * - constrained
     - 17 of 19
     - 19 of 19
   * - sdc
     - 20 of 22
     - 22 of 22
   * - exceptions
     - 3 of 3
     - 3 of 3
   * - verdict
     - FAIL
     - PARTIAL

The second run gave::

   figures: timed_endpoints=40288 exceptions=19 excepted_endpoints=2420 max_delays_ns=5.889
   SIGNOFF PARTIAL ltm (not signed off): 5 passed

Note that ``presetn`` and ``rst_n`` are timed by their bound alone, as
intended. The port ``ls_clk`` is listed by the timer as an unconstrained
endpoint in func, since it carries the forwarded clock; the sign-off accepts
it, and the CI check leaves out ports that are the source of a clock.

Not checked
-----------

An early run uses ideal clocks, so the reference pins of the port budgets,
the latencies and every slack remain for the full sign-off. With SI on the D
net, the scan inputs drive nothing yet, and their delays and the exceptions
on them were not judged.
