Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second review followed the first
specification. Each finding below is a failing case worked through the plan,
with the fix that the specification adopted and the test or run that covers
it. The outcome column gives the result of the last run that was made, with its
commit or run, or says that the covering test has not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR1
     - A plain 2-bit counter makes clk_quarter rise where clk_half falls, and
       a divide-by SDC times half-to-quarter paths at 1.778 ns where the
       hardware gives 0.889 ns.
     - serious
     - Two divider clock gates on the clk_core root, the quarter enable high
       only where the half enable is high; generated clocks with ``-edges
       {1 2 5}`` and ``{1 2 9}`` on the gate outputs.
     - Divider phase simulation after reset and after shift; sign-off timing
       of the crossings.
     - divider phase simulation passes (commit 2374f30); timing of the
       crossings at placement met (run place_3)
   * - DR2
     - The divided domains see no edge while ``rst_n`` is low, so
       ``ls_strobe`` stays high through a mid-traffic reset, the codes are
       unknown after power-up, and the core captures an unreset curve-write
       strobe.
     - serious
     - Reset sequencer that starts the divider and releases all three
       domains on one quarter edge after two divided edges each; ``ls_clk``
       low until the quarter domain leaves reset.
     - Bench run ``reset_core``: ``rst_n`` while ``ls_strobe`` is high and
       in mid-solve, no ``ls_clk`` edge in reset, first edge with strobe low
       and reset codes, no curve write in reset.
     - pass, bench run reset_core (commit 36e141f)
   * - DR3
     - Domains released on different core edges drop the pair of a pixel
       that arrives in the first cycle after reset.
     - serious
     - Common release edge; the pixel input opens at the first
       ``pix_in_sof`` after release and configuration.
     - Bench run ``reset_core``: ``pix_in_sof`` in the first cycle after
       ``rst_n`` rises is ignored, the next frame's statistics match the
       model.
     - pass, bench run reset_core (commit 36e141f)
   * - DR4
     - A toggle handshake across ``pclk`` is left with equal toggles after a
       reset of one side following an even number of writes, so the core
       runs on defaults while the registers read other values.
     - serious
     - Reset-aware transfer: each reset synchronized into the other domain,
       both sides idle while either is in reset, the whole configuration sent
       again after either reset.
     - Bench runs ``reset_apb`` and ``reset_both``: resets after even and odd
       numbers of writes and in each cycle of a transfer.
     - pass, bench runs reset_apb and reset_both (commit 36e141f)
   * - DR5
     - A frame end sent straight to the solver arrives before the last pairs
       reach the histogram, so the read-and-clear loses a count or carries a
       bin into the next frame.
     - serious
     - The frame end travels with the pixel pairs; the half domain signals
       the solver after the last histogram write and zone-row store.
     - Bench run ``frames``: frames whose last pixels fall in bin 0, results
       compared with the model every frame.
     - pass, bench run frames (commit 36e141f)
   * - DR6
     - A frame end from the line count alone starts the solver early on an
       extra ``pix_in_eol`` and never on a missing one.
     - serious
     - A frame ends at the programmed last line or at ``pix_in_sof``;
       pixels after the end are not counted; frames with a wrong line length
       are marked broken and not solved.
     - Bench run ``frames``: extra and missing line ends, frame start in
       mid-line.
     - pass, bench run frames (commit 36e141f)
   * - DR7
     - A flop divider behind a second scan mux adds about 150 ps to the
       divided clocks and exceeds the 420 ps insertion limit.
     - serious
     - Divided clocks are gated copies of clk_core on one tree; the clock
       script measures the crossing registers' arrivals and corrects them.
     - Clock-tree run and clock table.
     - pass: insertion 281.8 to 316.5 ps on clk_core and at most 310.2 ps
       on the divided clocks, crossing skew -22.0 to +11.2 ps (clock table,
       run signoff_2)
   * - DR8
     - In scan shift ``ls_clk`` runs at the scan rate while the codes carry
       chain data, so the laser driver loads random currents.
     - serious
     - ``ls_clk`` held low while ``scan_mode`` is high.
     - Bench run ``shift``; scan shift simulation through every chain.
     - pass, bench run shift (commit 36e141f) and scan shift simulation of
       the routed netlist (run signoff_2)
   * - DR9
     - Histogram forwarding keyed on the bin misses two pixels in bins 2k
       and 2k+1, which share a word, and loses a count.
     - minor
     - Forwarding on the word address.
     - Bench run ``frames``: consecutive pixels in bins 2k and 2k+1.
     - pass, bench run frames (commit 36e141f)
   * - DR10
     - The first frame after ``rst_n`` reads uninitialised curves.
     - minor
     - Unity gain until the first complete solve has written every curve.
     - Four-state simulation after reset; bench run ``reset_core``
       compares the first frame with the model at unity gain.
     - pass, known_outputs_tb and bench run reset_core (commit 36e141f)
   * - DR11
     - The timing budget counted 5% OCV and the skew aim once.
     - minor
     - Separate rows: 657 ps left on the core path and 492 ps on the curve
       read path.
     - Placed timing at SS in the trial netlist.
     - met at placement: +75.9 ps on clk_core (run place_3)
   * - DR12
     - Eight macros and four channels take 338 um of 410 um, which 10 um
       halos cannot fit; the root was drawn off centre; the corner sinks are
       256 um from the root.
     - minor
     - Halos at most 2 um, capture column at least 20 um, root at the
       centre, clock budget on 256 um.
     - Floorplan check in CI: halos, orientation, pin sides.
     - pass, floorplan check on run place_3
   * - DR13
     - The curve macro's read pins sit at the bottom of its pin edge, far
       from the bank mux.
     - minor
     - West macro of a pair R180, east macro MX.
     - Floorplan check in CI: macro orientation.
     - pass, floorplan check on run place_3

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR14
     - The histogram macros keep their contents through ``rst_n``, so the
       first frame after a reset counts on top of old bins.
     - serious
     - After every ``rst_n`` the histogram unit writes zero to all 128 words
       of both macros; the pixel input stays closed until that is done.
     - Bench run ``reset_core``: reset in mid-frame, then the next frame's
       results compared with the model.
     - pass, bench run reset_core (commit 36e141f)
   * - DR15
     - A frame ended by ``pix_in_sof`` lets the next frame count into
       statistics that the solver is still reading.
     - serious
     - The statistics are reserved from the frame end until the solve ends;
       a frame that starts in that interval is not counted and sets
       ``STATUS.FRAME_SKIPPED``.
     - Bench run ``frames``: frame start within 64 cycles of a frame end.
     - pass, bench run frames (commit 36e141f)
   * - DR16
     - Leaving scan shift without a reset leaves the reset sequencer and the
       divider in a shifted state.
     - serious
     - The sequencer is unscanned and held in its start state while
       ``scan_mode`` is high, as is the divider.
     - Bench run ``shift``; divider phase simulation after shift.
     - pass, bench run shift and divider phase simulation (commit
       36e141f)
   * - DR17
     - After ``rst_n`` the light-source driver keeps the codes it held before
       the reset.
     - serious
     - One ``ls_strobe`` with the reset codes after the quarter domain
       leaves reset, before the pixel input opens.
     - Bench run ``reset_core``.
     - pass, bench run reset_core (commit 36e141f)
   * - DR18
     - The first frame after ``rst_n`` runs on default geometry because the
       configuration has not yet arrived from the register file.
     - serious
     - The pixel input opens only at the first ``pix_in_sof`` after the
       whole configuration has arrived; the interface specification gives
       the longest delay.
     - Bench run ``reset_core`` with non-default geometry.
     - pass, bench run reset_core (commit 36e141f)

Review of the first full pass
-----------------------------

The layout that first passed the sign-off (release_1) was reviewed as a
block owner reads it before hand-off. The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R1
     - 9,148 hold buffers for 8,993 flops, most on scan links ordered before
       the clock tree existed, repaired to a 15 ps margin with both corners
       in one session. Every buffer toggles in functional mode.
     - serious
     - Chains ordered again by clock leaf once the tree stands, late leaves
       first; hold repaired only in the ECO stage, one mode and corner at a
       time on extracted parasitics, after the measured change of hold slack
       from the tree to the routed layout (up to 8.9 ps) and the two-corner
       latency errors were found.
     - Runs eco_1 and signoff_3; scan shift simulation of the routed
       netlist.
     - 2,621 hold buffers (from 9,148); hold met at FF in ``func``
       (+7.9 ps) and ``shift`` (+7.9 ps); the aim of fewer than 1,500 was
       missed by three attempts and stays open (``signoff/pending``)
   * - R2
     - The outline was sized from an estimate and gave 55.8% on the routed
       layout.
     - minor
     - Outline derived again from the placed area at 54% of the core:
       389.88 x 97.47 um, 4:1, 38,002 um2 against the goal of 38,500.
     - Floorplan check and the sign-off's goals.
     - 54.6% on the routed layout of signoff_3, goals pass
   * - R3
     - The root clock muxes were dissolved by synthesis, so the clock script
       found the root as the cell behind the port.
     - minor
     - Each ``ltm_clock_mux`` instantiates an ``AO22x2_ASAP7_75t_L``
       (``u_cell``) with an ``INVx2_ASAP7_75t_L`` select, kept by
       synthesis; the kit has no two-input multiplexer. The clock script
       finds ``u_clk_rst/u_mux_core/u_cell`` and ``u_mux_pclk/u_cell`` by
       name.
     - Bench, equivalence and the RTL check of the sign-off.
     - pass, signoff_3 (commit 0f64dee)
   * - R4
     - Mutant 6 (release after one quarter edge) broke the release rule of
       DR3 unseen; mutants 2 and 104 (status snapshot early or per
       register) survived.
     - serious
     - Exact release edges in the interface specification, checked after
       every reset; a ``status`` run reading all status registers around a
       snapshot in twelve ``pclk`` phases.
     - Sign-off ``mutants``; bench runs ``reset_core``, ``reset_both`` and
       ``status``.
     - mutant 6 caught by every run; 28 of 30 and 19 of 20 caught
       on the RTL before R3, 27 of 30 in signoff_3, where the new mutant 10
       of the root mux survives (open); mutants 2 and 104 stay unobservable at the ports with
       the ``status`` run as the evidence; mutant 15 stays equivalent
   * - R5
     - The flow had no ECO stage.
     - serious
     - ``flow/eco.tcl`` on the routed database, run by ``make route`` and so
       by ``make signoff``: hold at FF in both modes, then setup at SS, with
       design rules to a 10% margin, incremental placement and routing, and
       a report of each added or resized cell.
     - ``reports/eco.rpt`` of each build; runs eco_1 and signoff_3.
     - 2,610 cells added in its rounds on the signoff_3 layout; DRC clean
   * - R6
     - The pending row on the old cells limit no longer applied.
     - minor
     - Row removed with the new lock.
     - Sign-off ``lock``.
     - pass, signoff_3
   * - R7
     - The trunks carry a double-spacing rule only, without a figure for
       their slew.
     - minor
     - The rule, the nets that carry it and the trunk-end slews stated in
       the specification; the clock table lists every trunk end against the
       tree's aim of 70 ps.
     - Clock table of signoff_3.
     - 223 trunk nets; worst end 96.3 ps at SS, 9 of 594 ends over the aim
       (no specification limit; the sign-off's clock slew check passes)


Review of release 1.0
---------------------

Release 1.0 was reviewed for area recovery with its testbench held fixed.
The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - H1
     - In shift the kit's SDFH view keeps an unconditioned hold check on D,
       although every scan flop loads SI; about 520 hold buffers served
       those checks.
     - serious
     - Hold false path in ``shift.sdc`` to the D pins of the scan flops
       whose SE lies in the fanout of ``scan_en``, found by query; proof by
       ``make scan-enable-check`` on the final layout (SE from ``scan_en``
       through buffers alone), seen failing on a faulty copy. The SI checks
       in func were judged from the paths and kept.
     - Runs hold_2 and signoff_4; scan shift simulation of the routed
       netlist.
     - 596 buffers to 0; 8,981 pins, check clean
   * - H2
     - 409 buffers recorded on the curve write data between two clocks.
     - serious
     - The cause was the repair padding ends that met hold (the data run
       from ``clk_quarter`` into ``clk_core`` behind ``u_curve/u_icg_write``);
       the repair now buffers only ends that miss the margin.
     - Run hold_2.
     - crossing buffers 901 to 124, the rest within a few ps of the
       margin
   * - H3
     - Registers behind unit clock gates took hold buffers because gated
       branches came out late after routing.
     - serious
     - Unit gates tried one level up the tree (run4): each came out 16 to
       49 ps early, so none was kept. The padding was removed as for H2.
     - Run hold_2.
     - 66 to 32; open in part: no finer balance than one tree level was
       found
   * - H4
     - Light-source outputs held by 186 delay cells against ``ls_clk``.
     - serious
     - The timer's late latency of ``ls_clk`` runs through the core reset
       synchronizer. Stopping ``clk_core`` there gained 22 ps, but the timing
       model writer kept the path (Liberty check 88.6 ps off), so it was
       taken out. Moving ``ls_clk_q`` and its gate to the pin was tried twice
       and made it worse; an earlier ``ls_clk_q`` would break requirement 9's
       skew.
     - Runs hold_2 and signoff_4.
     - open: 158 buffers on 37 outputs (hold miss of 112.3 ps at FF before
       the ECO)
   * - H5
     - 264 buffers on memory inputs.
     - minor
     - Memory clock pins measured against their clock's mean (35 ps early
       to 12 ps late at the tree step); the buffers were padding.
     - Run hold_2.
     - 258 to 29
   * - F1
     - One worst path per mode and corner does not serve chip integration.
     - minor
     - ``flow/timing_groups.py`` writes worst setup and hold per path group
       from the sign-off's own timing reports (``make timing-groups``) and
       fails on a report it can't read (seen on a truncated one).
     - ``doc/timing_groups.rst`` of the release run.
     - done
   * - F2
     - Mutant 10 (pclk root mux select inverted) survives.
     - minor
     - The testbench is held fixed in this release; the mutant stays listed
       in doc/testbench.rst and the README with its reason.
     - Sign-off ``mutants``.
     - done in release 1.2 (T1 below): caught as mutant 11 of the new draw
   * - F3
     - ``flow/eco.tcl`` wrapped its body in ``if {1} {``.
     - minor
     - Written as plain steps; the ECO reproduced release 1.0's database
       byte for byte.
     - Run liberty_1.
     - done
   * - F4
     - Three scripts each rewrote the kit's sequential Liberty.
     - minor
     - One procedure in ``flow/liberty.tcl``; the arc, the timer's behaviour
       without the change and run liberty_1 stated in doc/spec.rst.
     - Run liberty_1.
     - done


Review of the memory clock gating plan
--------------------------------------

The plan for release 1.2, which gates the clock of each memory macro, was
reviewed before the RTL change. The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR19
     - The gate planned beside each macro clock pin was the unit gate's
       ``ICGx1``, which sizing never changes. Driving a 25 fF pin it adds
       about 134 ps at SS with a 268 ps slew, so the curve macro pins land
       near 400 ps against the 350 ps insertion limit and about 135 ps from
       their domain's mean, and hold at the macro inputs at FF loses about
       60 ps. The tree step, which sets macro pins aside and hangs them on
       the register tree, would find an unloaded gate output and stop, and
       hanging the pin past the gate would lose the gating.
     - serious
     - Each macro pin has a gate cell sized for the pin (``ltm_icg_macro``,
       ``ICGx8DC``, 37.5 ps into 27 fF at SS against 35.5 ps for the buffer
       it replaces), placed at the pin. The tree step sets the gate's clock
       input aside and feeds it from a buffer beside the nearest leaf, one
       level up the macro's branch.
     - Clock table of the new layout with its macro pin rows, the sign-off's
       clock checks, hold at the macro inputs at FF in the timing-group
       table.
     - done, run signoff_5: macro pins 267.6 to 287.6 ps (clk_core) and
       252.2 to 297.7 ps (clk_half) at SS, -28.0 to +17.6 ps from their
       domain's mean, skew within 80 ps; worst hold at a macro input
       +1.2 ps at FF; sign-off clock checks pass
   * - DR20
     - A histogram write enable moved one stage earlier and reset to 0 keeps
       the write gate closed at the first edge after release while the clear
       address steps on, so word 0 keeps its old count after a mid-frame
       ``rst_n``.
     - minor
     - Each retimed enable register loads the next value of the present
       enable in every cycle, reset included. The retimed enables are
       ``even_read_gate``, ``odd_read_gate`` (reset 0), ``even_write_gate``,
       ``odd_write_gate`` (reset 1) in ``ltm_hist`` and ``even_gate``,
       ``odd_gate`` (reset 0) in ``ltm_zone_stats``.
     - Bench runs ``reset_core`` and ``reset_both``; ``make
       gate-enable-proof``, which fails on a copy whose even write enable
       resets to 0.
     - done: both runs pass on commit d2d7e3c, and the proof passes and
       fails its faulty copy

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R8
     - The worst hold end, ``pix_in_valid`` at func FF, reads +5 ps in the
       ECO stage and +0.2 ps in the sign-off.
     - minor
     - The ECO read its SDC before its SPEF, so the port budgets' reference
       register was picked on unwired clock nets and every ``pix_in`` end was
       launched 6.5 ps late (7.75 ps in the ECO session against 0.16 ps in
       the sign-off on the release 1.1 layout). The ECO now reads the SPEF
       first. What remains is the ECO's own extraction, at most 1.84 ps at
       any port end near the limit, which the ECO's 5 ps hold margin covers,
       so no separate port margin is set.
     - ``runs/eco_port_hold.rst``; run signoff_5.
     - done: on the release 1.1 layout the ``pix_in`` ends agree within
       -0.53 to +1.13 ps; on signoff_5 no port is among the worst hold
       ends
   * - R9
     - The README and the run records give the memories' power as one
       figure.
     - minor
     - ``make power-split`` gives the macros' view power and the power that
       the limits state beyond the views as two rows, and the Releases
       document and the run records carry both.
     - Run signoff_5.
     - done, run signoff_5: views 34.83 to 3.48 mW, stated 37.00 mW in
       both

Mutation survivors of release 1.2
---------------------------------

The mutation run of the gated RTL (run release_4, testbench of release 1.0)
left five survivors against a bar of four. With the testbench open, each was
tried for a test at the ports before it was listed.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - T1
     - The ``scan_mode`` select of the ``pclk`` root mux inverted (mutant
       11) leaves the register file unclocked in scan mode, and no run shows
       it.
     - minor
     - The interface specification describes capture beside shift. The
       ``shift`` run ends with a write and a read of ``ZONE_RECIP`` over
       ``scan_clk`` in capture, and reads every read-write register back
       over ``pclk`` after ``rst_n``.
     - Bench run ``shift`` on the RTL and on both netlists; the mutation
       run.
     - done, run release_5: mutant 11 caught by ``shift``, 26 of 30
       caught; the gate-level runs pass
   * - T2
     - The kept-word compare of the curve banks held at 1 (mutant 0) reads
       the macros more often, which no port shows.
     - minor
     - None in the design. ``make curve-kept-proof`` shows by k-induction
       that the curve store's outputs are unchanged in functional mode, and
       fails on a copy whose curve writes leave the valid bit set.
     - ``make curve-kept-proof`` and its fault target, in CI and in the own
       checks.
     - done, commit 1e09bc6: proof passed in 50 s, fault copy failed at
       the kept capture word
   * - T3
     - The odd histogram write gate's enable held at 1 (mutant 3), and the
       odd histogram read enable held at 1 (mutant 16), clock or enable the
       macro in more cycles, which no port shows.
     - minor
     - None. ``make gate-enable-proof`` proves each gate enable equal to
       the macro's own enable, so the macro acts in the same cycles. The
       last step rests on the macro model and is reasoning.
     - ``make gate-enable-proof``.
     - open as reasoning: the proof passes; the macro step is not proved
   * - T4
     - The status take forced (mutants 4 and 105) shows newer status
       snapshots.
     - minor
     - None. The interface specification bounds only the age of each
       status register, so no test at the ports can tell.
     - Bench run ``status``.
     - open as reasoning, unchanged since release 1.0

Review of the release 1.3 plan
------------------------------

The plan for release 1.3, which balances the clock at the gated branches and
recovers hold buffers with the RTL and the testbench held fixed, was
reviewed before the layout change. The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR21
     - Judging changes after the tree: hold is repaired only by the ECO on
       the routed layout, so no hold count exists after the tree, and the
       tree's estimates missed routed FF arrivals at gated branches by up to
       30 ps, more than the 3 to 9 ps being set.
     - serious
     - The tree step only steers. Each change is judged on the routed layout
       after the ECO at FF, with every class counted as in signoff_5.
     - Hold-buffer class table of each run that decided something, routed
       and after the ECO (``runs/hold_3.rst``).
     - done: 29 layouts judged so, from 638 buffers (hold_3a) to 198
       (hold_3z, the layout of signoff_6). The estimates were seen to
       mislead: the estimate of the trunk split put its far group 25.5 ps
       later, the routed layout 3.5 ps earlier at FF.
   * - DR22
     - Treating a gated branch as a leaf is what the chain order step
       already did (it groups flops by the net at their clock pin), so it
       would not move the 111 links; the stated cause was not in the record.
     - serious
     - Take the links from the ECO's report, compare the arrivals that the
       order step used with the routed FF arrivals, and fix the step at the
       cause shown.
     - Run record table of links by cause, before and after; the class
       count.
     - done: ``make hold-causes`` compares them link by link. In signoff_5
       70 of the 122 links lay within the 5 ps tolerance and 44 had an
       estimate that was not early; estimated and routed leads agreed to
       about 4 ps, and links between gates on different clock nets missed
       in 69% of cases against 13% on one net. The step now groups gated
       branches by the net above their gate, with no tolerance across
       gates. SI func 122 to 36 links in signoff_6 (7 ordered early at a
       change of group, 14 within the tolerance, 13 with an estimate not
       early, 2 from the opening flop).
   * - DR23
     - A rule that every crossing's launch arrives no earlier than its
       capture would pull the curve-write and colour-peak groups apart
       inside ``clk_core``, where both directions cross with 889 ps of
       setup, and move the hold need onto their neighbours.
     - serious
     - Lag only ``hist_rd_*`` and ``zone_rd_data`` (macro read data that
       feeds only the solver), within the 60 ps aim; move no other group.
     - H2 class counts per direction; crossing skew in the clock table;
       setup at SS by group.
     - done: delay buffers in front of the two unit gates only; half to
       quarter 162 to 0 buffers, the read-data paths at +10.4 ps and more
       at FF before the ECO, their crossing at SS from -41.3 to -21.9 ps.
       The split of the long ``clk_core`` trunk did move the ``clk_core``
       branches and so the core and quarter crossings (129 buffers in
       hold_3l); a buffer in front of the split's copy restored most of the
       balance (quarter to core 23, core to quarter 0 in signoff_6, against
       14 and 0 in signoff_5).
   * - DR24
     - ``ls_clk`` and the codes cannot share a leaf: the codes are
       ``clk_quarter`` and ``ls_clk`` a ``clk_core`` register, parting at
       the root. Matched paths still need about 25 ps at FF, and moving the
       code registers to their pins shortens the code route, which is on the
       hold side.
     - serious
     - A planned lead of ``ls_clk`` over the codes at the pin, sized to the
       FF hold need and measured after routing; the integration notes
       restate the pin slacks at both corners.
     - H4 class count; pin setup and hold at SS and FF in the integration
       notes.
     - done: the measured need was 89.6 to 120.4 ps, most of it from the
       core reset synchronizer's path into the output gate. The gate, the
       ``ls_clk`` register and the synchronizer now sit at the pin, clocked
       two levels above their leaf, and the code registers are clocked up
       to 60 ps later (the estimate at SS), as far as their data inputs
       allow. H4 164 to 1 buffer; pin slacks in the integration notes.
   * - DR25
     - Lifting the five early ``clk_half`` macro pins to within 15 ps of
       the mean makes them 7 to 9 ps later at FF, and every input of those
       macros loses that hold; an earlier gated layout failed a macro input
       by 1.9 ps. No limit asks for it.
     - serious
     - Early macro pins stay; H5's rise of 13 is named as the ECO's
       deliberate extra uncertainty at the macro clock pins.
     - H5 class count; hold at the macro inputs at FF in the timing-group
       table.
     - done: no macro pin was moved and the ECO keeps its 4 ps; H5 37 to 22
       buffers in signoff_6.

Review of the release 1.4 plan
------------------------------

The plan for release 1.4, which adds spare cells to the base layers and a
metal-only ECO stage with the RTL and the testbench held fixed, was reviewed
before the layout change. The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR26
     - A spare flop of the scan type with a tied clock stops the chain
       stitch after global placement ("is on no clock tree"), and listing a
       scan-type flop as unscanned fails the floorplan check.
     - serious
     - Spare flops are plain ``DFFHQNx1`` (LVT), listed among the unscanned
       registers with the reason; a flop taken by a later change stays
       unscanned and listed.
     - Scan check and floorplan check on the release layout; the spare
       table.
     - done: the 50 spare flops are ``DFFHQNx1``, listed as
       ``spare_*_dff*``; floorplan check (62 unscanned) and scan check clean
       on signoff_8.
   * - DR27
     - "Power may rise only by the spares' leakage" (about 0.3 uW) is far
       inside the tens of uW that any re-placed layout moves either way; the
       same holds for IR drop and the SLVT share.
     - serious
     - Power at TT on the workload at most 0.05 mW over 47.82 mW, with the
       spares' power on its own line of the power split; IR drop and SLVT
       share within their limits.
     - Power split of the release sign-off run.
     - done: 47.767 mW in signoff_8, the spare cells 0.62 uW on their
       own line; IR drop 0.74% and 0.79%, SLVT share 2.48%.
   * - DR28
     - A trial that runs only routing, timing and frozen misses what a
       metal-only change breaks: signal vias lost from a DEF streamed from
       another folder (only drc and lvs see it), and the function (only
       equivalence). The ECO script would land without ever making a GDS
       that signs off.
     - serious
     - The trial writes its GDS and runs frozen, equivalence, rtl,
       structure, routing, drc, lvs and timing with its own ``--out``; it
       measures the clock table again.
     - Trial run record with those checks' lines.
     - done: eco_trial_1 wrote its GDS and passed frozen, equiv, rtl,
       structure, routing, drc, lvs and the timing group (SIGNOFF
       PARTIAL); 4 nets routed again, none of them a clock net.
   * - DR29
     - Carrying the changed RTL in ``rtl/`` and reversing the patch to
       rebuild the base breaks the requirements' ECO form, and the base
       layout would be judged against the changed RTL (rtl check: layout
       older than the RTL).
     - serious
     - The frozen RTL and scripts stay; the ECO is a script on the rebuilt
       base; RTL and test changes are a patch in ``eco/`` applied to a
       copy; own sign-off configuration with the same limits, ``[frozen]``
       and own targets. The release records its DEF checksum for the later
       base.
     - Release run record (checksum); in release 1.5, the ECO's own
       sign-off.
     - done in release 1.5: ``rtl/``, ``tb/``, ``tests/cases``, the
       constraints, the base flow and ``signoff/ltm.toml`` are as in
       release 1.4; the change ``slew_rise`` is an RTL, a test and a metal
       patch in ``eco/slew_rise/``, applied to a copy, with its own
       configuration ``signoff/ltm_slew_rise.toml``; ``make eco-layout``
       starts only from a rebuilt base whose DEF has the SHA-256 of
       signoff_8 (run signoff_9).
   * - DR30
     - "At least 60 spare gates within 40 um of the solver" counts any
       kind, but the planned slew change needs two wide detects per colour,
       nearly all NAND2 or NOR2, which six groups of the base mix do not
       hold.
     - serious
     - The planned change is mapped onto the spare kinds by a trial
       synthesis, enough of the kinds it needs are placed near ``level_*``
       and ``ls_code_*``, and the spare table counts by kind against the
       mapping.
     - Spare table by kind near the solver against the trial mapping;
       ``make spares-check`` fails on a shortfall.
     - done: the mapping needs 9 inverters, 15 NAND2 and 39 NOR2;
       within 40 um of the registers lie 34, 38 and 66 in signoff_8.

Review of the release 1.5 plan
------------------------------

The plan for release 1.5, which makes the slew filter's rising step in
metal on the base of release 1.4, was reviewed. The findings and their
outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR31
     - The metal-only stage began by clearing ``build/eco/NAME``, so a
       change whose patched copy and synthesized netlist lie in
       ``build/eco/slew_rise/`` would lose them before its layout is
       written, and design, bench, gatesim, coverage, mutants, rtl, size
       and equiv would fail on every clean build.
     - serious
     - The copy goes to ``build/eco/slew_rise/source/``, the layout to
       ``build/eco/slew_rise/layout/``, and the stage clears only its own
       folder.
     - ``make signoff`` on a clean checkout, both configurations SIGNOFF
       PASS.
     - done: the stage clears only ``build/eco/slew_rise/layout``;
       ``make signoff`` on a clean checkout of 1f134ec gave SIGNOFF PASS
       for both configurations (run release_8).
   * - DR32
     - The spare budget fits only a join at the adder's input (step bit 0,
       step bits 11 to 1, *d*\ [6:0]). If step bit 0 is not a net, the +1
       after the adder needs a 12-bit increment a colour, about 300 cells
       against 177 logic spares within reach.
     - serious
     - The join nets are settled first on the rebuilt release 1.4
       netlist, by name or proof. With no entry point, release 1.5 is an
       all-layer ECO in the same form, and the spare plan's weakness is
       listed.
     - Run record of the join search (nets per colour, their proof); the
       change's frozen figures.
     - done: no name survived synthesis, and every join net is proved by
       the equivalence checker, whose fault copy is refused; step bit 0 is
       a net in every colour (``_16334_``, ``_16505_``, ``_16045_``) read
       only by the adder's bit 0 (run joins_1). The change is metal-only:
       68 spares, cells added, removed, resized and moved 0, 149 nets
       routed again (run signoff_9).

Three minor findings were taken as they stood: synthesis of the copy reads
the copy's own file list and not ``rtl/``; the change's configuration is
run once with ``--record`` before the release run, since the record held
rows only for ``ltm``; and the new case is written to catch changes of the
patched slew function, since release 1.4 caught exactly its mutant bar.


Review of the release 1.6 plan
------------------------------

The plan for release 1.6, a 1.25 GHz speed grade laid out again with
release 1.5's function, was reviewed. The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR33
     - The plan let the latency become 17 core cycles at the speed grade
       where the path classes leave no other fix. The locked testbench
       holds a latency of 16 and fails every pixel at 17, and both grades
       share one netlist, so the block's grade would change its sync delay
       too; a difference between the grades cannot exist.
     - serious
     - The latency stays 16 at both grades; a retime moves logic within
       the existing stages.
     - Bench ``workload`` on the RTL and the final netlist,
       ``bench_latency_cycles`` 16 under both configurations.
     - done: no retime was needed. The bench ``workload`` gives a latency
       of 16 core cycles for every pixel under both configurations
       (``bench_latency_cycles`` 16, least and most 16), and the gate
       simulation of the final netlist passes under both (run grade_3).
   * - DR34
     - With one design file, the sign-off runs the bench and the workload
       at 889 ps while the speed grade's constraints are at 800 ps: the
       power check's period item fails, the IR drop is not the 1.25 GHz
       figure, and no run tries ``pclk`` at 12.5 core periods. Setting the
       design file to 0.800 fails the block's configuration instead.
     - serious
     - The speed grade has its own design file (``designs/ltm_1250.json``,
       ``clk_core`` at 0.800 ns), named by ``signoff/ltm_1250.toml``; each
       configuration sets its constraints' period through its modes'
       variables.
     - ``signoff run signoff/ltm_1250.toml`` whole: bench, gate
       simulation, power and IR at 800 ps.
     - done: ``signoff run signoff/ltm_1250.toml`` passed whole (run
       grade_3): bench and gate simulation at 800 ps, the workload behind
       power and IR at 800 ps with ``pclk`` at 10 ns (12.5 core periods),
       whose period items the power check confirms.
   * - DR35
     - The new lock (release 1.5's testbench with ``slew_rise``, the speed
       grade's limits, no ``rtl/``) differs from main and from every
       release commit: main's lock check fails until the fold lands, and a
       sign-off of release 1.4's or 1.5's checkout now fails the lock.
     - serious
     - The fold lands in one commit with the lock copy and
       ``signoff/ltm_1250.toml``. Each release's lock set is its own
       commit's files, which Releases, section Locked sets and earlier
       releases, says; release 1.5's evidence stays run release_8 and its
       DEF checksum.
     - The test command on the fold's commit (``signoff lock`` passes);
       the release table of the Releases document.
     - done: the fold landed as one commit (be58f68) with the lock copy,
       ``signoff/ltm_1250.toml`` and ``designs/ltm_1250.json``, and
       ``signoff lock`` passes on it; the Releases document gives each
       release's commit and run, and says that each release's lock set is
       its own commit's files.

Three minor findings were taken as they stood: mutants and coverage run on
each RTL change before it goes to layout, since release 1.5 met the mutant
bar exactly and the testbench is locked; the utilization is held to the
floorplan check's band (51 to 57%) rather than only reported; and at the
speed grade ``ls_clk`` and the light-source codes run at 312.5 MHz, above
the block grade's 281.25 MHz driver rate, which the integration notes state
for the chip's driver.


Review of the release 1.7 plan
------------------------------

The plan for release 1.7, a hold and clock-tree recovery of the speed-grade
layout with the same netlist, outline and pins, was reviewed. The findings
and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR36
     - ``clk_half`` skew of at most 30 ps cannot be met while the early
       macro pins stay: at SS the domain's minimum, 250.6 ps, is the
       histogram macro's read clock pin itself, 30.4 ps under the mean.
       Against release 1.5 the macro pins moved from 6 to 12 ps to 26 to
       30 ps ahead, and curve banks 2_1, 3_0 and 3_1 from early to 9 to
       14 ps late at FF, where the macro-input hold buffers rose from 18
       to 40.
     - serious
     - Each macro feed is tapped towards its release 1.5 offset, judged by
       the macro-input hold class at FF (DR25 stands). The 30 ps skew holds
       where the pins return; otherwise the registers' own spread is no
       worse than release 1.6's and the macro lead is stated.
     - Clock table macro-pin rows and skew at both grades; macro-input
       class count.
     - done in part (run hold_17): the curve banks came back from 7.5 to
       13.0 ps late to between 12.2 ps ahead and 16.5 ps late at SS, and the
       macro-input class holds 18 buffers, as in release 1.5. The
       ``u_hist`` and ``u_zone/u_mem_even`` pins stay 25.7 to 28.6 ps ahead
       at SS: shrinking their feeds brought them within 5.4 ps of the mean
       and took the macro-input class from 13 to 65 buffers (run tree_4), so
       they stay (DR25). ``clk_half`` skew is 49.6 ps with those pins and
       46.05 ps over the registers alone (release 1.6: 46.07 ps).
   * - DR37
     - The buffer count and the hold aim conflict: release 1.5's 169
       buffers came with +3.4 and +3.7 ps at FF, no layout since 1.1
       signed off at +5 ps, and release 1.6 took about 50 buffers a ps of
       margin. Caps per class at release 1.6's counts fail core to half
       (0 in 1.6, 40 in 1.5) once ``clk_half`` sinks move.
     - serious
     - The hold aim at FF is +3 ps (the bar stays 0). A dry run of the ECO
       at the new margin gives each class's budget, less what the tree and
       order fixes remove. Hold wins over the count, and a missed count is
       listed by class with its cause.
     - Hold-buffer class table before and after; dry-run counts in the
       run record.
     - done (run hold_17): the dry run at the new margins on release 1.6's
       tree gave 181 buffers (run eco_signoff_1); the layout took 136, with
       the func-round scan links at 1 and hold at FF +3.4 ps in both modes.
       Classes over release 1.5's count are listed with their causes in the
       run record.
   * - DR38
     - The scan-order fix was to be tuned before the tree fix, though 14 of
       the 22 trunk ends over the aim are the ``u_zone/g_col[even].u_icg1``
       clock pins, whose registers hold 130 of the 134 links. The order
       step has applied no tolerance across gated branches since release
       1.3, so the -5 to 0 ps leads come from leaf boundaries. Divided-clock
       trunks cannot be split without raising core to quarter (run
       hold_3e).
     - serious
     - Trunks and macro feeds first, then the order step on the new tree,
       fixed at the leaf boundaries (each leaf ends on its latest flop and
       the next opens on its earliest). Divided-clock trunks are sized, not
       split. The tree step's trunk check is set from routed figures.
     - Trunk rows of the clock table; scan-link class by cause on the new
       tree.
     - done (runs tree_17, scan_order_17 and hold_17): no trunk end over
       the 70 ps aim at SS (worst 68.5 ps), the tree step's trunk check set
       from routed slews, divided-clock trunks sized only, and the order step
       fixed at the boundaries between gates on one clock net, which the
       grouping showed to be the cause: func-round scan-link buffers 134 to
       1.
   * - DR39
     - The ECO times func FF only in its first round. Later shift rounds
       add cells and reroute neighbours, and nothing times func FF again
       (run grade_2: +5.1 ps after the round, +0.4 ps at sign-off), so a
       comparison of terms on the grade_3 database can come out clean and
       set the margin too low.
     - serious
     - Check-only FF rounds in both modes after the last repair round,
       which repair again or fail. The ECO's last-round and final-database
       figures are compared with the sign-off's at the 30 worst FF hold
       ends, and the difference is measured again on the release 1.7
       layout before the margin is set.
     - Run record: the ECO against the sign-off per end, both modes.
     - done (runs eco_signoff_1 and hold_17): the cause was the router's own
       extraction, 4.9 ps optimistic at the worst func FF end. The ECO now
       extracts as the sign-off does, check rounds at FF follow the repair
       rounds, and the margin is set per class from the remaining timer
       difference, measured again on the release 1.7 layout.
   * - DR40
     - "Power no higher than release 1.6's" rests on the tree, not on the
       buffers: 182 added buffers moved other logic only from 1.409 to
       1.412 mW, while rebuilt trees moved the clock group by -20 and
       -55 uW, and trunk sizing at 1.25 GHz adds clock power.
     - serious
     - Power at most release 1.6's plus 0.05 mW at each grade (DR27's
       allowance), the clock-tree group no higher than release 1.6's, and
       each tree change judged by that group.
     - Power split of both sign-off runs.
     - done (run hold_17): 52.924 mW at 1.25 GHz and 47.740 mW at 1.125 GHz
       against 52.948 and 47.761 mW; clock tree and gates 1.916 and
       1.727 mW against 1.959 and 1.765 mW.

Review of the release 1.8 plan
------------------------------

The plan for release 1.8, a derivative that lays the block's netlist out
again in a 2:1 outline at the block's grade, was reviewed against the
project's scripts, lock and hand-off rules. The plan's own figures were
checked against the macro LEFs and the release 1.7 records and held (169 um
a curve group, 93.6 of 135.7 um of core height, 206 against 244 um to the
farthest corner). The findings and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR41
     - The floorplan check fixes the block's arrangement: curve macros
       flush with the south core edge in R180/MX pairs, a capture column
       of at least 20 um between curves 3 and 4, every other macro north
       and MY, ratio 4:1 within 0.05. A facing arrangement fails it four
       ways, or the check is cut down until it holds no orientation; 0.05
       is 2.5% at 2:1.
     - serious
     - The check reads the expected ratio (within 1%), edges,
       orientations, channels, band and pin spans from the configuration
       that the macro script reads, and still fails a misplaced or
       misturned macro in either layout. CI places the derivative and runs
       the check and the early sign-off on it.
     - The check's fault run on a misturned macro in each layout; CI log.
     - done: the check reads the layout configuration (``OUTLINE_RATIO``,
       ``UTILIZATION_BAND``, ``CURVE_GROUPS``, ``CURVE_ORIENTS``,
       ``CURVE_CHANNEL_UM``, ``CURVE_GROUP_GAP_UM``, ``STATS_MACROS``,
       ``PIN_SPANS``). ``make floorplan-check-fault`` failed on the block's
       turned u_curve/u_bank0_0/u_macro three ways (run block_18c) and
       ``floorplan-check-fault-2x1`` on the derivative's turned
       u_curve/u_bank2_0/u_macro four ways; both are in CI with the
       derivative's placement, floorplan check and early sign-off (CI on
       962a1a9 passed in 1,015 s, and on the release commit c9c16e4 in
       1,046 s).
   * - DR42
     - Closing the derivative in shared scripts moves the block's final
       DEF, and nothing before the release run would show it, since CI
       stops at placement.
     - serious
     - Every setting the derivative changes is a variable of its
       configuration and the block's values stay; the block's margins are
       measured again on the derivative before use. CI compares the
       block's placed DEF with the checksum recorded after the
       generalization; ``make signoff`` fails where the block's final DEF
       differs from release 1.7's.
     - Placed-DEF checksum in CI; release run's final DEF SHA-256.
     - done: the derivative's settings are ``flow/config_2x1.mk`` and
       ``flow/layout_2x1.mk`` (curve-write delay buffers, ECO margins,
       grades, folders). The block rebuilt to release 1.7's placed and
       final DEF after the generalization and after each shared-script
       change (runs block_18, block_18c, block_18d); run block_18b showed
       the final-DEF comparison failing on a change that moved the
       block's quarter gate. ``make block-placed-check`` runs in CI and
       ``make block-final-check`` in ``make signoff``. The ECO margins were
       measured again on the derivative (run signoff_2x1_1: -0.17 to
       +0.87 ps) and kept. The release run (release_11) rebuilt the block
       to ``d2ccb24b...`` from a clean clone, and its final-DEF comparison
       passed.
   * - DR43
     - The lock holds ``signoff/ltm_2x1.limits.toml``, which main lacked,
       so the lock check failed on every landing until it was copied.
     - serious
     - The first landing of release 1.8 copies the lock.
     - CI on that commit, ``signoff lock`` passing.
     - done: commit e6c2a4d copied the lock and nothing else (LOCK PASS);
       CI runs the lock check in its sign-off runs.
   * - DR44
     - The derivative's period was not stated: synthesized again at
       889 ps it has another netlist, and laid out at 800 ps it is closed
       at a grade it does not ship.
     - serious
     - The derivative takes the block's synthesized netlist (SHA-256
       compared) and its layout stages are constrained at 889 ps; setup at
       SS at least 0 at 889 ps with the aim +20 ps.
     - Netlist checksums; the derivative's sign-off at 889 ps.
     - done: ``make netlist-check`` compares the two netlists
       (``df8909d1...`` both). A clean clone first laid the derivative out
       at 800 ps through ``make place-2x1``, since the block's make
       exported its own period to the sub-make; the derivative now sets
       889 ps (commit 546faa8). The derivative signed off at 889 ps with
       +63.8 ps of setup at SS (runs signoff_2x1_2 and release_11).
   * - DR45
     - The block's hand-off SDCs replace each mean-arrival reference with
       the register nearest the block's own tree's mean, so on the
       derivative's tree the port budgets would shift and its Liberty
       check would read the wrong reference.
     - serious
     - The derivative's hand-off SDCs are written from its own layout at
       889 ps; its Liberty check and pin slacks use them.
     - The derivative's Liberty check and pin-slack report.
     - done: ``make LAYOUT=2x1 handoff`` resolves the references on the
       derivative's layout and writes ``ltm_func_889.sdc`` and
       ``ltm_shift_889.sdc``, and the models at 889 ps. The hand-off
       grades had first stayed the block's (models at 800 ps), found by
       the Liberty check's report and fixed (commit 82ade49). On run
       signoff_2x1_2 the Liberty check with these constraints passed
       (largest difference +0.7 ps at SS and FF), and the pin slacks at
       889 ps give 356.7 ps of setup and 3.9 ps of hold at the worst pins.

Defects of release 1.8.1
------------------------

Four defects of release 1.8.1's RTL, each worked through the interface
specification with an input that shows it, were mended at their cause in
release 1.9 (run record mends_19):

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 18 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR46
     - Pixels in every cycle of the vertical blanking (none counted, all
       through the apply pipeline) hold off every curve write, because a
       write waits for a cycle with ``rd_valid`` low. The solve does not
       end while they last, over requirement 6's 60,000 quarter cycles, and
       the next frame is skipped and shown with the old curves.
     - serious
     - A write goes to its macro in any cycle in which that macro is not
       read; a read of the bank's other macro or of its kept word lets it
       go. ``CURVE_LATE`` marks a write that met a read of its macro.
     - Testbench runs ``blank_pixels``, ``frames`` and ``curve_late``;
       ``make curve-kept-proof``.
     - done: ``blank_pixels`` failed on commit aa8f5d0 (first strobe after
       7,872 quarter cycles) and passes with both strobes after about 1,210;
       ``curve_late`` fails with ``ev_late`` tied low; the proof passes and
       its fault run fails (run record mends_19).
   * - DR47
     - At ``ZONE_COLS`` = 24 and 30 a legal zone holds up to 43,350 pixels,
       whose sum and bright count need 28 and 16 bits; 27 and 15 bits wrap
       at 32,768 pixels, and the zone gain comes out as if the zone were
       dark.
     - serious
     - Both widths follow from the largest legal zone at the given
       ``ZONE_COLS``, in the zone statistics, the grid word, the solver and
       the reference model. At 32 columns they stay 27 and 15 bits.
     - ``make zone-cols-24``; the model's tests.
     - done: 8,160 pixel errors on commit aa8f5d0, pass on the mended RTL;
       the model's test of a largest zone failed before its mend.
   * - DR48
     - ``ls_clk_q`` is a scan flop, so the last shift pattern can leave a 1
       in it, and ``ls_clk`` rises as soon as ``scan_mode`` falls, with
       chain data on ``ls_strobe`` and the codes while the quarter domain is
       still in reset.
     - serious
     - The register stays off the chains; its RTL holds it at 0 while
       ``scan_mode`` is high and while the sequencer holds the domain
       resets.
     - ``make scan-shift`` (every scan flop at 1, leaving shift with and
       without ``rst_n``).
     - done: failed on the placed netlist of commit aa8f5d0 in both
       variants; passes on the placed and final netlists of release 1.9.
   * - DR49
     - ``presetn`` asserts ``pclk_reset_core`` without a core edge, and it
       entered the enables of ``u_gate_cfg`` and ``u_gate_snap``
       combinationally; a fall inside a gate's window can pass a runt pulse
       and leave the unreset ``cfg_*`` registers with a mixed
       configuration.
     - serious
     - Both enables are registers, one core edge after the decision.
     - ``make presetn-enables``.
     - done: 296 enable changes away from a core edge on commit aa8f5d0,
       none on the mended RTL.
