Liberty check and gate shares at both grades
============================================

Run checks_1 times the block's ports through its timing models and flat
with the constraints of both grades, and counts the memory clock gates'
shares and the macro views' power at both grades. Before it, the Liberty
check read the speed grade's constraints only, and the gate shares had not
been counted on the RTL of release 1.6. The run is recorded and not
released, and its build files are not kept in the repository.

The layout was built by ``make final`` and ``make handoff`` from commit
ab32ba1, with 4 threads, in about 6 and 2 minutes. Its final DEF has the
SHA-256
``6af0d760c584bf7a3245fc8134c2372324f3ebb1f93c81be0f928e714aefddb5``. It is
the layout of the current flow (the ECO stage with the sign-off's extraction
and a 4 ps hold margin), not that of run grade_3, whose views are
committed. The checks ran on that commit with the changes to the check and
the gate share scripts in the working tree.

Liberty check
-------------

``make liberty-check`` took 8 s. At each grade the flat side reads that
grade's func constraints, and the model side the same four models, written
at 800 ps::

   largest difference at 800 ps, SS: -0.9 ps (scan_out[2] fall early arrival)
   largest difference at 800 ps, FF: -0.8 ps (scan_out[2] fall early arrival)
   largest difference at 889 ps, SS: -0.9 ps (scan_out[2] fall early arrival)
   largest difference at 889 ps, FF: -0.8 ps (scan_out[2] fall early arrival)
   liberty check: pass, limit 5 ps, 800 ps SS -0.9 ps, FF -0.8 ps; 889 ps SS -0.9 ps, FF -0.8 ps

Worst flat figures of some groups at SS, and the largest difference (model
less flat), in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at 800 ps
     - Setup at 889 ps
     - Hold at both
     - Difference at both
   * - ``pix_in_*``
     - 269.4
     - 358.4
     - 24.2
     - -0.2 setup, +0.1 hold
   * - ``pix_out_*``
     - 205.0
     - 294.0
     - 51.8
     - -0.4 setup, -0.2 hold
   * - APB inputs
     - 3925.7
     - 3925.7
     - 27.1
     - -0.5 setup, +0.3 hold
   * - ``rst_n``, ``presetn``
     - 701.5
     - 790.5
     - 
     - 0.0

The 538 compared figures of each corner moved by the same amount on both
sides between the grades, within 0.001 ps. Setup slack against ``clk_core``
grew by 89.0 ps, the APB ports, hold slacks and arrivals did not move. The
models' arcs hold no period, and the constraints bring it in, so the one set
of models written at 800 ps serves both grades. As a second test the four
models were written again from the model constraints at 889 ps
(``HANDOFF_MODEL_PERIOD=889`` into a folder of their own). Three came out
equal byte for byte, and the func model at FF differed only in the minimum
period of ``clk_core``, 438.66571 against 438.66565 ps.

``make liberty-check LIBERTY_CHECK_MODEL=bad`` passed at both grades with
the same figures in 23 s. The router's writer leaves the clock ports' driver
out, so these models have the hand-off models' arcs and differ from them
only in the supply pins and comment lines. With
``LIBERTY_CHECK_WRITER='$(OPEN_LAYOUT_CMD)'`` the check failed, as it must,
in 107 s::

   FAIL 889 ps, FF: scan_out[9] fall_late is timed on one side only
   liberty check: FAIL, limit 5 ps, 800 ps SS -422.6 ps, FF -252.7 ps; 889 ps SS -422.6 ps, FF -252.7 ps

It failed on 1076 figures at each grade, 188 of each corner timed on one side
only, and the largest slack difference was +102.9 ps at SS (``apb_pslverr``
hold).

Gate shares
-----------

``make gate-shares`` ran the workload and 4K120 runs of both grades one
after another in 38 s, with 2 simulator threads, and wrote the document
Memory clock gate shares. The speed grade's 4K120 run keeps the line of the CTA timing,
3.704 us, so a line holds 4629.63 core cycles at 1.25 GHz (lines of 4630 and
4629 cycles) and a frame 10,416,667.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles counted
     - Macro views (mW)
     - With every gate open (mW)
   * - workload_889
     - 107,597
     - 3.475
     - 
   * - 4k120_889
     - 9,375,000
     - 5.790
     - 34.836
   * - workload_800
     - 107,622
     - 3.689
     - 
   * - 4k120_800
     - 10,416,667
     - 5.790
     - 38.534

The block's grade gave the figures of the document from release 1.2 but for
the workload run's length, 107,597 core cycles against 107,608, which comes
from the bench of release 1.6. Every open count, and every count of the
4K120 run, is unchanged. At the speed grade 12 of the 14 gates open as often
as at the block's grade in both runs. The two histogram read gates trade
opens between the even and the odd memory (up to 1,820 a frame at 4K120)
with the same sum. The 4K120 shares therefore fall to 0.900 of the block's
grade's, and the views' power at 4K120 stays at 5.790 mW. On the workload
the same opens come at a faster clock, 3.689 mW against 3.475 mW.

Sign-off list
-------------

``make signoff`` already runs ``liberty-check``, which now covers both
grades, so the Makefile's list was not changed. ``make gate-shares`` stays
out of it. It simulates the RTL, not the layout, it has no limit to pass,
and it rewrites a committed document.

Not run
-------

Neither the sign-off command nor ``make signoff`` was run. The views were not
committed again from this layout. The Liberty check was not run at the
block's grade on the layout of run grade_3, and OpenSTA was not used to time
the top a second time.
