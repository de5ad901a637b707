ECO hold figures against the sign-off
=====================================

Release 1.6's ECO stage reported a worst func FF hold of +8.0 ps after its
first round, and the sign-off read +2.6 ps on the same layout (run grade_3).
Run grade_2 had shown the same gap at a 5 ps margin. This run splits the gap
at the 30 worst FF hold ends of each mode, term by term, on release 1.6's
final layout (DEF 88919a63…, commit 04ed719), fixes it in the flow, and
measures it again on a dry run of the fixed ECO stage on the same tree.

Each figure comes from ``flow/eco_compare.tcl``. The sign-off's figures are
reproduced by OpenROAD's timer on the sign-off's own FF parasitics of run
grade_3 (``ls_code_b[11]`` at +2.567 ps, the sign-off's worst func FF end
to the picosecond). The ECO's figures come from the router's timer with the
ECO's parasitics.

Cause
-----

The terms, as the ECO's figure less the sign-off's, over the 30 worst ends:

.. list-table::
   :header-rows: 1

   * - Term
     - func
     - shift
   * - parasitics (the router's own extraction against the sign-off's SPEF, both in the router's timer)
     - +0.68 to +5.25 ps
     - +0.13 to +1.58 ps
   * - timer (the router's timer against OpenROAD's on the sign-off's SPEF)
     - -0.04 to +0.63 ps
     - -0.06 to +0.06 ps
   * - derates
     - 0 (the same constraints, 5% early and late)
     - 0
   * - common-path credit (within the router's timer, own against sign-off parasitics)
     - 0 to +0.12 ps
     - +0.07 to +0.27 ps
   * - port references
     - none among the 30 ends; ``ls_code_*`` count against ``ls_clk`` at its pin, which is in the capture term
     - none
   * - slew at the port loads (``ls_code_*``)
     - -0.02 to +0.09 ps
     - none

The parasitics are the cause. The router's ``extract_parasitics`` is an
extractor of its own, and on the same rules it puts different capacitance
on the clock nets and the port loads. At ``ls_code_b[11]`` it gives the
``ls_clk`` capture path 3.4 ps less delay and the data path 1.6 ps more
(8.10 against 3.15 ps). It takes neither ``define_process_corner`` nor the
cut layers' resistances, so its figures do not move with them.

The rounds were not the cause here. On release 1.6 the shift rounds added
22 cells after the func FF round, and on the dry run below the ECO's last
round and its final database read the same at every one of the 60 ends.

The remaining timer term is 0.6 ps at ends captured at ``clk_core`` or
``ls_clk`` below a divided-clock launch (``ls_code_*``, the
``u_regs/snap_*`` captures of the solver's status). The router's timer gives
the late slew at the output of the ``clk_core`` root multiplexer as 17.4 ps,
and OpenROAD's as 19.5 ps, so the next buffer differs by 0.5 ps. That part of
the capture path has no credit, because the launch runs through the quarter
gate.

Fix
---

The ECO stage now writes the routed DEF before any extraction and extracts it
in OpenROAD with the platform's rules and via resistances, as the sign-off
does (``flow/eco_extract.tcl``, ``flow/extract.tcl``, commit ab32ba1). The
same extraction serves the hand-off SPEF and the hold-cause report. Check
rounds at FF in both modes follow the last repair round. They change nothing
while every end keeps the margin, and otherwise they repair and run again.
The 4 ps of extra macro hold uncertainty, which covered the router's
extraction of the macro feeds, went with it.

After the fix
-------------

Dry run (run eco_signoff_1 dry): the fixed stage at a 4 ps margin on release
1.6's tree, compared with OpenROAD's timer on the stage's own extraction of
the final DEF. That extraction equals the sign-off's: on release 1.6's DEF it
gave the same slack at all 60 ends, and the clock table on it equals run
grade_3's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Ends
     - before (router's extraction), func
     - after, func
     - before, shift
     - after, shift
   * - all 30 worst
     - +0.69 to +5.86 ps
     - -0.06 to +0.95 ps
     - +0.12 to +1.60 ps
     - -0.02 to +0.95 ps
   * - scan links, registers within one clock
     - +0.7 to +1.6 ps
     - -0.06 to +0.06 ps
     - +0.1 to +1.6 ps
     - -0.02 to +0.06 ps
   * - divided clock into ``clk_core`` or ``ls_clk``
     - +5.0 to +5.9 ps
     - +0.59 to +0.61 ps (``recip_y``: +0.48)
     - none
     - none
   * - macro inputs (``u_hist`` read and write addresses)
     - none among the 30
     - +0.94 to +0.95 ps
     - none
     - +0.70 to +0.95 ps

The worst func FF end of the dry run reads +3.55 ps in the sign-off's
session (``u_regs/snap_gain[0]``), with the ECO at +4.15 ps; the worst shift
FF end +4.04 ps. The dry run left 199 hold buffers, against 351 on release
1.6: scan links 53 (func) and 15 (shift), quarter to core 26, behind a unit
gate 32, light-source outputs 11, macro inputs 14, other 48.

The check rounds were seen to fail once. With no repair rounds and one check
pass allowed, on the routed database before the ECO stage, the func FF check
found -25.9 ps, repaired with 163 cells, the shift check repaired with 17,
and the stage stopped: "ECO checks still repairing after 1 passes".

Margin
------

The hold margin is the aim at FF (+3 ps) and the difference per class,
rounded up to 0.1 ps: 3.1 ps for most ends, and 0.6 and 0.9 ps of further
hold uncertainty in the ECO's hold and check rounds for a divided clock into
``clk_core`` or ``ls_clk`` and for macro clock pins. These differences are
measured again on the release 1.7 layout (run record of the release).

Not done: the terms were split at the 30 worst ends of each mode only. The
timer term was traced to the multiplexer's slew and not further into the two
timers' delay calculation.
