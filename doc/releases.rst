Releases
========

Every release of ``ltm`` is one commit and one release run, in which a clean
clone of that commit was built to GDS and signed off with ``make signoff``
and with ``--release``. Up to release 1.5 a release is the block at
1.125 GHz (889 ps). From release 1.6 the same layout is also signed off as
the speed grade ``ltm_1250`` at 1.25 GHz (800 ps), with limits of its own.
Release 1.8 adds the derivative ``ltm_2x1``, the block's netlist laid out
again in a 2:1 outline and qualified at 1.125 GHz only. Each figure below
names the run that measured it, and the run records hold the full reports.

All timing figures rest on the kit's typical-only SRAM views, derated by
10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 9 10 33 40

   * - Release
     - Commit
     - Release run
     - Content
     - Final DEF SHA-256
   * - 1.9
     - e3b39fe
     - release_13
     - four RTL defects of release 1.8.1 mended, each with a test; both
       layouts laid out again from the mended netlist
     - derivative
       ``ea8b158ba51ec2f46fca5cd909e0b53458eb3c54586e6b1cba90e0740dc1ee91``;
       block
       ``daf3d5010729e7738894ee891872c26c9f8379211c57cb65a870c789d3d66cd1``
   * - 1.8.1
     - 976781a
     - release_12
     - the hand-off documents (a short README and this document), the
       derivative's placed DEF compared in CI, the curve read class;
       both layouts of release 1.8
     - derivative
       ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``;
       block
       ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
       (release 1.8's)
   * - 1.8
     - c9c16e4
     - release_11
     - the 2:1 derivative ``ltm_2x1`` at 1.125 GHz, and the block as
       release 1.7, rebuilt from the generalized scripts
     - derivative
       ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``;
       block
       ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
       (release 1.7's)
   * - 1.7
     - 565db9e
     - release_10
     - hold and clock-tree recovery of the speed-grade layout, same netlist,
       outline and pins
     - ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
   * - 1.6
     - 04ed719
     - release_9
     - 1.25 GHz speed grade, laid out again, with release 1.5's function
     - ``88919a6320f4c475849255fb5b0f6ab49d3ae29b7522dfd1d3100585a5aba4af``
   * - 1.5
     - 1f134ec
     - release_8
     - the slew filter's rising step as a metal-only change of release 1.4
     - change ``slew_rise``
       ``d90b9add0b737f4ab2cd4e4851853ccf0211e03110cb5e8494df3011a25911ef``;
       base ``a6820ec7...`` (release 1.4's)
   * - 1.4
     - be1d83d
     - release_7
     - 50 spare groups and the metal-only ECO stage
     - ``a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe``
   * - 1.3
     - 584f33d
     - release_6
     - clock balance at the gated branches and hold recovery
     - not recorded (equal to run signoff_6's)
   * - 1.2
     - 2423751
     - release_5
     - memory clock gating
     - not recorded (equal to run signoff_5's)
   * - 1.1
     - 68a373e
     - release_3
     - hold repair on real misses and the hand-off views, on a new layout
     - not recorded (equal to run signoff_4's)
   * - 1.0
     - e8c8d3f
     - release_2
     - the first layout signed off in both modes
     - not recorded (equal to run signoff_3's)

The release runs of releases 1.0 to 1.3 record no checksum of the final
DEF. They record only that it equals, byte for byte, the final DEF of the
sign-off run named in the table. The checksum of release 1.6 is in run
release_9 and that of release 1.4 in run release_7.

Release 1.9
-----------

Release 1.9 mends four defects of release 1.8.1's RTL at their cause, adds
a test of each that failed on the old sources (run record mends_19), and
lays both layouts out again from the mended netlist (run record
layout_19).

- Curve writes: a pending write goes to its macro in any cycle in which
  that macro is not read, so pixels in every cycle of the blanking no
  longer hold the solve off; ``CURVE_LATE`` marks a write that met a read
  of its own macro. Testbench runs ``blank_pixels`` and ``curve_late``
  are new, the ``frames`` run expects the strobe while a skipped frame
  still streams, and the curve store proof now checks every read against
  the stored words and every write at its macro.
- Zone counters: the zone sum and bright count hold the largest legal zone
  at every ``ZONE_COLS`` (27 and 15 bits at 32 columns, 28 and 16 below),
  in the RTL and the reference model; ``make zone-cols-24`` is new.
- ``ls_clk`` after shift: the ``ls_clk`` register is no longer a scan
  flop, so ``ls_clk`` stays low after shift until the quarter domain has
  left reset; the scan shift simulation leaves shift with every scan flop
  at 1, with and without ``rst_n``.
- ``presetn``: the enables of the configuration and snapshot gates are
  registers; ``make presetn-enables`` is new.
- Layout: the synthesized netlist has 27,260 cells (SHA-256
  ``07d8a16da47f3eaf40ba06fef12eb4c550d222f8efbf7ac013817e0f46b33d5c``,
  the same for both layouts), 9,023 scan flops and 13 unscanned registers in the
  clock and reset unit. The tree step now clocks the ``ls_clk`` register
  and the core reset synchronizer from their leaf buffer, and the block's
  curve-write delay buffers aim at the write registers' latest estimate
  (0 ps), as the derivative's do; the first layout's ``clk_core`` skew of
  81.4 ps and the second's ``clk_quarter`` skew of 80.0 ps led to these
  (run record layout_19). The placed DEFs are ``69f82e5b...`` (block) and
  ``488d239e...`` (derivative).
- Documents: the interface specification's ten clarifications (Blanking,
  register table, Register file, Frames, Test) and the integration notes'
  first ``pix_in_sof`` at core edge 267, the write rule, the counter widths
  and the unscanned ``ls_clk`` register in the specifications.

The metal-only change stage and the changes made with it (sections
Release 1.5 and Release 1.8) took the final layouts of releases 1.7 and
1.8 as bases. Their scripts and patches stay in the tree, outside the
build and CI, and run at commit 976781a.

Release run
~~~~~~~~~~~

Release 1.9 is commit e3b39fe (run release_13). On a clean clone of it,
the build gave both layouts' placed and final DEFs of run layout_19, and
``make signoff`` gave ``SIGNOFF PASS ltm_1250: 30 passed``, ``SIGNOFF PASS
ltm: 30 passed`` and ``SIGNOFF PASS ltm_2x1: 30 passed``, with both
final-DEF comparisons, the new own simulations, the path classes with their
fault runs and every other own script passing on both layouts, in 95
minutes. On the same build, ``--release`` passed for ``signoff/ltm_1250.toml``
and ``signoff/ltm.toml`` (50 minutes each, 3 threads, beside the end of
``make signoff``) and ``signoff/ltm_2x1.toml`` (25 minutes, 6 threads). The
test command passed on a clean clone of the release commit in 662 seconds.
The Liberty checks of the hand-off views gave -0.9 ps (block, both grades,
SS and FF) and +0.7 / +0.8 ps (derivative, SS / FF). Later commits change
documents and run records, and two comments that change no logic: the
reason at the ``ls_clk`` port gate in the clock and reset unit, and the
``ls_clk`` register's scan link in the tree step.

Block and derivative
~~~~~~~~~~~~~~~~~~~~

Figures of run signoff_19 (sign-off with ``--record`` on release 1.9's
layouts) and the project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Block at 889 ps
     - Speed grade at 800 ps
     - Derivative at 889 ps
   * - sign-off with ``--record``
     - PASS 29
     - PASS 29
     - PASS 29
   * - worst setup, func SS
     - +145.6 ps
     - +56.6 ps
     - +63.8 ps
   * - worst hold, func FF / shift FF
     - +3.3 / +3.6 ps
     - +3.3 / +3.6 ps
     - +3.7 / +3.7 ps
   * - the ECO against the sign-off, 30 worst FF ends
     - -0.13 to +0.57 ps (func), -0.06 to +0.73 ps (shift)
     - the block's layout
     - -0.37 to +0.89 ps (func), -0.39 to +0.89 ps (shift)
   * - hold buffers
     - 265
     - the block's layout
     - 224
   * - skew at SS, core / half / quarter
     - 56.3 / 50.5 / 63.8 ps
     - the same
     - 29.7 / 22.3 / 66.3 ps
   * - curve read at SS
     - +478.9 ps
     - +389.9 ps
     - +524.1 ps
   * - IR drop, VDD / VSS
     - 0.650% / 0.705%
     - 0.722% / 0.782%
     - 0.937% / 0.940%
   * - power at TT
     - 47.780 mW
     - 52.969 mW
     - 47.686 mW
   * - SLVT share
     - 2.43% (774 of 31,876 cells)
     - the same
     - 0.60% (185 of 30,863 cells)
   * - utilization
     - 54.8%
     - the same
     - 54.0%
   * - mutants, coverage
     - 27 of 30, 19 of 20; 99.003%, 97.881%
     - the same
     - the same

Release 1.8.1
-------------

Release 1.8.1 changes no RTL, constraint, floorplan, tree, ECO or layout
setting, and both layouts stay those of release 1.8. It changes the
documents that go with the hand-off, the DEF checks and the path classes.

- The README is the hand-off page: what the design is, one picture of the
  block's routed layout, the specification's targets against the measured
  figures of the block at 1.125 and 1.25 GHz and of the derivative, the
  status, the hand-off, building and testing, and the documents. Its
  release-by-release text moved here whole. ``make readme-kept-check``
  finds each of the 430 figures, checksums, commits, run names and
  literals of release 1.8's README in the README or this document, and
  its fault run, which cuts the open items from a copy of this document,
  fails with 16 of them missing.
- Each layout's placed and final DEF are compared with the checksums of
  its release (``make placed-check`` and ``final-check``, the block's
  under their old names too). CI now compares the derivative's placed DEF
  (``c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751``)
  as it does the block's, and ``make signoff`` its final DEF. The fault
  run moves one placed cell by one site and must see the check fail, in
  CI on both layouts::

     moved:     - _30976_ INVx1_ASAP7_75t_L + PLACED ( 5994 67230 ) FS ;
     FAIL derivative placed check: .../build/ltm_2x1/checks/placed_fault/moved.def is not release 1.8's placed DEF
     derivative placed check fault: the check fails on a DEF with one cell moved by one site

- The curve read class of the path classes holds each capture register's
  worst path from a curve macro's read data and nothing else, and the
  script fails when it holds any other path or misses a capture register
  (run record curve_read_1). Release 1.8's class reported a scan link into
  a lockup latch on the block (+307.1 ps) and missed the curve read at 791
  of the 816 capture registers, whose worst path starts at the bank
  select. By the new class the block reads +524.0 ps at 889 ps (+540.1 ps
  before) and the derivative +522.9 ps (+526.7 ps before), on the final
  layouts with the sign-off's parasitics. ``make signoff`` runs the class
  with its fault run on both final layouts, and CI on both placed ones.

Release run
~~~~~~~~~~~

Release 1.8.1 is commit 976781a (run release_12). On a clean clone of it,
the build gave both layouts' placed and final DEFs of release 1.8, and
``make signoff`` gave ``SIGNOFF PASS ltm_1250: 30 passed``, ``SIGNOFF PASS
ltm: 30 passed`` and ``SIGNOFF PASS ltm_2x1: 30 passed``, with both
final-DEF comparisons, the path classes with their fault runs and every
other own script passing on both layouts, in 100.2 minutes. On the same
build, ``--release`` passed for ``signoff/ltm_2x1.toml`` (36.1 minutes, 6
threads), ``signoff/ltm_1250.toml`` (32.3 minutes) and ``signoff/ltm.toml``
(31.2 minutes). The test command passed on a clean clone of the release
commit in 1,005 seconds, with the placed-DEF fault runs of both layouts
failing as they must. It had failed on commit deaff71, where the path
classes' fault run stopped on a path that ends at a port (run record
curve_read_1). Later commits change documents and run records, and add the README's
kept check (``make readme-kept-check``), which neither CI nor ``make
signoff`` runs.

The README of release 1.8.1 (commit aa8f5d0) gave the targets and the
status below, which release 1.9's README replaces.

Targets as the README gave them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each target of the specification against the measured figure of the block
at 1.125 GHz, the same layout at 1.25 GHz, and the derivative at 1.125 GHz.
The block's two columns come from run hold_17 (its sign-off with
``--record``, clock tables, pin slacks and own scripts) and the derivative's
from run signoff_2x1_2, except where a cell names run release_12, the
release run of release 1.8.1 on the same layouts. Run hold_17 laid the
block out with the flow of commit b2ced16 and run signoff_2x1_2 the
derivative with that of commit 1053257, and run release_12 rebuilt both
from commit 976781a to the same DEFs. Slacks are in ps.

=================================================  ==============================  ========================  ==============================
Target (specification)                             Block, 1.125 GHz                Speed grade, 1.25 GHz     Derivative, 1.125 GHz
=================================================  ==============================  ========================  ==============================
pixels per core cycle: 1                           1                               1                         1
pixel rate, 13% over 4K120 active (0.9953 Gpx/s)   1.1249 Gpx/s, +13.0%            1.25 Gpx/s, +25.6%        1.1249 Gpx/s, +13.0%
pixel latency: at most 17 core cycles              16                              16                        16
solve: at most 60,000 quarter cycles               1,209                           1,209                     1,209
instances: about 50,000 (estimate)                 27,274 synth., 31,587 laid out  same layout               27,274 synth., 30,759 laid out
``ZONE_COLS``: 24 to 32; macros: 12                32; 12                          32; 12                    32; 12
setup / hold func SS, ps                           +148.5 / +15.4                  +59.5 / +15.4             +63.8 / +14.3
setup / hold func TT, ps                           +238.7 / +8.6                   +194.2 / +8.6             +241.0 / +9.5
setup / hold func FF, ps                           +279.1 / +3.4                   +234.6 / +3.4             +286.4 / +3.2
setup / hold shift SS, ps                          +2188.7 / +13.2                 +2188.7 / +13.2           +2212.2 / +9.5
setup / hold shift TT, ps                          +2252.4 / +8.6                  +2252.4 / +8.6            +2289.7 / +9.5
setup / hold shift FF, ps                          +2291.6 / +3.4                  +2291.6 / +3.4            +2334.3 / +3.7
uncertainty: setup 27 ps, 300 ps ``pclk``; hold 8  in the constraints              same                      same
pixel in, north, 320 ps in: setup / hold           +348.8 / +6.0                   +259.8 / +6.0             +356.7 / +6.1
pixel out, south, 355 ps out: setup / hold         +361.8 / +35.9                  +272.8 / +35.9            +378.1 / +36.1
light-source codes, west, 1.95 ns out              +1337.8 / +3.4                  +981.8 / +3.4             +1364.1 / +3.9
APB, west, 5.0 ns each way                         +3936.0 / +4.9                  +3936.0 / +4.9            +3979.0 / +4.9
outline 4:1 (derivative 2:1), um                   389.88 x 97.47                  same layout               276.48 x 138.24
utilization 54%                                    54.7%                           same layout               54.0%
signal layers M1 to M7                             M2 to M7, M1 pin access         same layout               M2 to M7, M1 pin access
IR drop within 3% per rail, VDD / VSS              0.693% / 0.800%                 0.770% / 0.889%           0.94% / 0.83%
SLVT at most 25% of cells                          3.29%                           same layout               0.50%
skew within 80 ps, core / half / quarter           63.9 / 49.6 / 62.8              same                      67.2 / 25.3 / 76.9
insertion, core at most 350 ps, ps                 250.3 to 314.2                  same                      225.8 to 292.9
insertion, half / quarter at most 420 ps           297.9 / 320.4 (max)             same                      289.0 / 304.3 (max)
crossing skew within 80 ps, ps                     -51.6 to +46.3                  same                      -43.5 to +39.6
synchronous paths timed; reasons written           no exception; 23 others         same                      same
divider phase simulation                           pass [release_12]               same (RTL)                same (RTL)
curve read at SS (known risk), ps                  +524.0 [release_12]             +435.0 [release_12]       +522.9 [release_12]
power at TT on the workload (no limit)             47.740 mW                       52.924 mW                 47.686 mW
sign-off                                           PASS 29; 30 [release_12]        PASS 29; 30 [release_12]  PASS 29; 30 [release_12]
=================================================  ==============================  ========================  ==============================

- Pixel rate is the sign-off's measure on the sustained workload, and its
  margin is over 3840 x 2160 x 120 active pixels a second. Latency, solve
  time, ``ZONE_COLS``, the 12 macros and the 27,274 synthesized cells are
  the same netlist's in all three columns.
- Interface rows give the worst setup slack at SS and hold slack at FF
  over the interface's pins (pin slack tables). The speed grade's pins are
  the block's.
- Clock figures are at SS in functional mode. Crossing skew is the range
  over the core-to-half, half-to-core, core-to-quarter and quarter-to-core
  registers.
- No exception lies among ``clk_core``, ``clk_half`` and ``clk_quarter``,
  and there is no multicycle path. The 23 exceptions (reset inputs, scan
  outputs, the ``pclk`` crossings, and in shift the functional ports and
  unselected data pins) each carry their reason in the constraints.
- The curve read is each capture register's worst path from a curve
  macro's read data, at 889 ps for the block and derivative and 800 ps for
  the speed grade, on the sign-off's parasitics.
- Sign-off gives ``SIGNOFF PASS`` with 29 checks passed in the runs with
  ``--record`` and 30 in the release run.

Status as the README gave it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8.1 is commit 976781a, and its release run is release_12. It
keeps both layouts of release 1.8 byte for byte and changes documents, the
DEF checks and the path classes only.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed DEF (SHA-256)
     - Final DEF (SHA-256)
   * - block ``ltm`` and speed grade ``ltm_1250``
     - ``cbf235614daae31191a40b5fb0f61addd7076e8c7e69b571aec1b41feb549e52``
     - ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
   * - derivative ``ltm_2x1``
     - ``c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751``
     - ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``

On a clean clone of commit 976781a, ``make signoff`` rebuilt both layouts
to the DEFs above and gave ``SIGNOFF PASS ltm_1250: 30 passed``,
``SIGNOFF PASS ltm: 30 passed`` and ``SIGNOFF PASS ltm_2x1: 30 passed``,
with both final-DEF comparisons and every own script passing, and
``--release`` of each of the three configurations passed on the same build
(run release_12). Later commits change documents and run records, and add the README's
kept check (``make readme-kept-check``), which neither CI nor ``make
signoff`` runs.

Closed:

- Function, RTL at ``ZONE_COLS`` = 32, testbench with mutants and
  coverage, constraints of both modes, scan, and the layout to GDS with its
  ECO stage.
- Sign-off of the block at 1.25 and 1.125 GHz and of the derivative at
  1.125 GHz, with every own script on both layouts.
- Hand-off sets, views, clock tables, pin tables and integration notes of
  both layouts.
- Spare groups and the metal-only change stage, tried on both bases.
- CI compares the placed DEF of both layouts with its checksum, and each
  comparison is seen to fail on a DEF with one cell moved (release 1.8.1).
- The curve read class holds the curve reads only, one for each of the 816
  capture registers, and its check fails on any other path (release 1.8.1).

Open, each in full in the Releases document, section Open items:

- Derivative: hold at FF +3.2 ps (0.2 ps above the +3 ps aim),
  ``clk_quarter`` skew 76.9 ps, and curve-write paths held by the ECO.
- Derivative: 15 quarter-to-half hold buffers and 66 in ``other`` (block
  0 and 48).
- Mutation survivors 0, 3, 4, 16 and 105, within the bars.
- Block: hold at FF +3.4 ps (0.4 ps above the aim), and the ECO's figure
  1.6 ps off the sign-off's behind the scan inputs in shift.
- Block: four hold-buffer classes over their release 1.5 counts.
- Block: statistics memory clock pins 25.7 to 28.6 ps ahead of the
  ``clk_half`` mean.
- Block: ``clk_core`` skew 63.9 ps, the latest registers not traced.
- 27,274 cells against the planned 50,000, not padded.
- IR drop fed at the M9 supply pins, with no bump map.
- No common-path credit in the block's Liberty on output budgets.
- The 4K120 power is an estimate from one synthetic frame.

Release 1.8
-----------

Release 1.8 adds a derivative of the block in a 2:1 outline and keeps the
block as release 1.7.

- The block: the layout scripts now take the outline and the macro
  arrangement from the layout configuration, and the block built from them
  is release 1.7's layout, placed DEF ``cbf23561...`` and final DEF
  ``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``
  (runs block_18 to block_18d). CI compares the placed DEF on every
  landing and ``make signoff`` the final DEF. Its figures are release
  1.7's, with their runs (section Release 1.7).
- The derivative ``ltm_2x1``: the block's synthesized netlist (SHA-256
  ``df8909d1...``, compared by ``make netlist-check``) laid out again in a
  276.48 x 138.24 um outline with the curve groups facing a middle band (run
  floorplan_2x1_a, chosen over a staggered arrangement, run
  floorplan_2x1_b), at 889 ps, with its own configuration
  (``flow/config_2x1.mk``, ``flow/layout_2x1.mk``, ``make LAYOUT=2x1``),
  design file ``designs/ltm_2x1.json``, sign-off configuration
  ``signoff/ltm_2x1.toml``, folders, views and hand-off documents. It is
  qualified at 1.125 GHz only, and the speed grade is not part of this
  release. Its layout is that of run signoff_2x1_2 (final DEF
  ``7153a17df3249d245862650f23f30a542d054feac1a9d2019f48da32812ec2fb``),
  signed off with ``--record``: ``SIGNOFF PASS ltm_2x1: 29 passed``.

Release run
~~~~~~~~~~~

Release 1.8 is commit c9c16e4 (run release_11). On a clean clone of it,
the build gave the block's final DEF ``d2ccb24b...`` (release 1.7's) and
the derivative's ``7153a17d...``, and ``make signoff`` gave ``SIGNOFF PASS
ltm_1250: 30 passed``, ``SIGNOFF PASS ltm: 30 passed`` and ``SIGNOFF PASS
ltm_2x1: 30 passed``, with the block's final-DEF comparison and every own
script passing on both layouts, in 107.8 minutes. On the same build,
``signoff run signoff/ltm_2x1.toml --release`` passed (37.4 minutes, 6
threads), and so did ``--release`` of ``signoff/ltm_1250.toml`` (34.9
minutes) and ``signoff/ltm.toml`` (32.9 minutes), all three with
``SIGNOFF PASS`` and 30 passed (run record release_11). Later commits
change documents and run records only.

The test command (``.ci/run``, which runs ``make ci``) passed on a clean
clone with an empty ``HOME`` of commit c9c16e4, the release commit, in
1,046 seconds, beside the release run's build, and of commit 0c6d185, after
the release run's records, in 939 seconds. With the derivative's
placement, floorplan check, fault run and early sign-off it takes about 5
minutes more than in release 1.7 (738 seconds on commit 4247ff8).

Block and derivative
~~~~~~~~~~~~~~~~~~~~

The block and the derivative, a row each (each figure from the run named in
its row):

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 10 10 8 10 12

   * - Layout
     - Runs
     - Grades
     - Sign-off
     - Setup SS, 889 ps
     - Hold FF
     - Hold buffers
     - Power, 1.125 GHz
     - Outline
   * - block ``ltm``
     - hold_17 (figures), block_18 to block_18d (same DEF)
     - 1.25 and 1.125 GHz
     - PASS 29 and 29
     - +148.5 ps
     - +3.4 ps
     - 136
     - 47.740 mW
     - 389.88 x 97.47 um, 4:1
   * - derivative ``ltm_2x1``
     - signoff_2x1_2
     - 1.125 GHz only
     - PASS 29
     - +63.8 ps
     - +3.2 ps
     - 148
     - 47.686 mW
     - 276.48 x 138.24 um, 2:1

Targets
~~~~~~~

Release 1.8's targets in full, the block's and the derivative's side by
side (block: release 1.7's layout, run hold_17, and the release run;
derivative: run signoff_2x1_2 and the project's own scripts on its layout):

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Limit or aim
     - Block (``ltm``, ``ltm_1250``)
     - Derivative (``ltm_2x1``)
   * - layout
     - block: release 1.7's final DEF; derivative: the block's netlist
     - ``d2ccb24b...`` (runs block_18 to block_18d)
     - netlist ``df8909d1...``, the block's
   * - sign-off
     - SIGNOFF PASS
     - both grades, 29 passed each (hold_17)
     - 889 ps, 29 passed (signoff_2x1_2)
   * - outline, die area, utilization
     - block 4:1, derivative 2:1 within 1%; at most 38,500 um2; 51 to 57%
     - 389.88 x 97.47 um, 38,002 um2, 54.7%
     - 276.48 x 138.24 um (2.000:1), 38,220 um2, 54.0%
   * - worst setup, SS, func, at 889 ps
     - at least 0, aim +20 ps
     - +148.5 ps (+59.5 ps at 800 ps)
     - +63.8 ps
   * - curve read at 889 ps, SS, extracted
     - reported
     - +540.1 ps
     - +526.7 ps
   * - worst hold, both modes, SS / TT / FF
     - at least 0, aim at FF +3 ps
     - +13.2 / +8.6 / +3.4 ps
     - +9.5 / +9.5 / +3.2 ps
   * - the ECO against the sign-off, 30 worst FF ends
     - within 1 ps, or traced
     - -0.06 to +0.93 ps (func), -0.03 to +1.60 ps (shift, traced)
     - -0.01 to +0.89 ps (func), -0.22 to +0.91 ps (shift)
   * - hold buffers
     - at most 169
     - 136
     - 148
   * - clock insertion at SS, ``clk_core`` / divided clocks
     - at most 350 / 420 ps
     - 314.2 / 320.4 ps
     - 292.9 / 304.3 ps
   * - skew at SS, core / half / quarter, crossings
     - at most 80 ps
     - 63.9 / 49.6 / 62.8 ps, -51.6 to +46.3 ps
     - 67.2 / 25.3 / 76.9 ps, -43.5 to +39.6 ps
   * - clock trunk ends over 70 ps at SS
     - none
     - none (worst 68.5 ps)
     - none (worst 56.5 ps)
   * - IR drop at 1.125 GHz, VDD / VSS
     - at most 3%
     - 0.69% / 0.80%
     - 0.94% / 0.83%
   * - SLVT share
     - at most 25%
     - 3.29%
     - 0.50%
   * - power at TT at 1.125 GHz
     - derivative at most 48.24 mW
     - 47.740 mW (clock tree and gates 1.727)
     - 47.686 mW (clock tree and gates 1.743)
   * - pixels per cycle, latency, solve
     - 1, 16, at most 60,000 quarter cycles
     - 1, 16, 1,209
     - 1, 16, 1,209
   * - mutants, coverage
     - release 1.6's bars
     - 26 of 30, 19 of 20; 99.002%, 97.679%
     - the same
   * - Liberty check
     - within 5 ps a port
     - -0.7 / -0.6 ps (SS / FF)
     - +0.7 / +0.7 ps, with its own constraints at 889 ps
   * - spares
     - 50 groups, all free, check clean
     - clean, 718 free
     - clean, 718 free
   * - metal-only trial
     - once on each base
     - run eco_trial_3
     - run eco_trial_2x1: frozen 0 0 0 0, 3 nets routed again

The curve read figures in this table are those of release 1.8's path
classes. Section Release 1.8.1 gives them by the class of that release.

The derivative's run records are floorplan_2x1 (trial arrangements),
tree_2x1 (clock slew at the curve-write delay buffers), signoff_2x1 (layout
and sign-off, with its hold buffers by class beside the block's, macro pin
offsets and power split) and eco_trial_2x1. The run record block_18 holds
the block's rebuilds.

What is open, in the derivative and carried over from release 1.7 for the
block, is listed in section Open items.

Closed as of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~

- The 2:1 derivative (release 1.8): its own configuration, floorplan from
  two trial arrangements, sign-off at 889 ps, hand-off set and documents.
  The layout scripts take the outline and arrangement from the layout
  configuration, and the floorplan check reads the same, with a fault run
  in each layout.
- RTL of every unit at ``ZONE_COLS`` = 32, behind macro, clock-gate,
  synchronizer and clock-mux wrappers. The root clock muxes are named kit
  cells.
- Testbench of eight runs, with exact reset release edges, a status
  coherence run and a register written and read over ``scan_clk`` in scan
  capture, mutants and coverage in CI.
- Constraints for ``func`` and ``shift``.
- Floorplan at 54%, power grid, 16 scan chains ordered by clock leaf, with
  the branches behind unit gates grouped by the net above their gate, and
  three lockup latches, clock trees, routing, the ECO stage and GDS.
- The sign-off command in both modes, and the project's own scripts: scan
  shift through every chain, the four-state simulation after reset, the
  divider phase simulation, the clock table, SLVT share, utilization and
  outline, the Liberty check, the scan enable proof, the gate enable proof,
  the curve kept-word proof, and the hold-buffer count with its causes
  report (``make hold-causes``).
- Hand-off views, integration notes and the hand-off clock table.
- The ECO stage reads its parasitics before its constraints, so its port
  budgets count from the sign-off's register (run record eco_port_hold).
- The power split gives the macros' view power and their stated power apart.

What each earlier release closed is given in its own section below.

Release 1.7
-----------

Release 1.7 is the speed-grade layout recovered on its hold and clock side:
the netlist, outline, pins, floorplan, macro places, grid and spare groups
of release 1.6, laid out again so that hold buffers fall from 351 to 136,
the worst hold at FF rises from +2.6 to +3.4 ps, no clock trunk end lies
over the tree's 70 ps slew aim (release 1.6: 22), and the clock tree takes
less power than release 1.6's at both grades. The function, RTL, model,
testbench, cases, design files and both limits are release 1.6's, and the
testbench, cases and limits are the locked set (``signoff lock``). It signs
off at 1.25 GHz with the speed grade's limits (``signoff/ltm_1250.toml``)
and at 1.125 GHz with the block's own (``signoff/ltm.toml``) on the same
GDS, netlist and views. Its final DEF has the SHA-256
``d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc``. The
layout is that of run hold_17 (flow of commit b2ced16), where both
configurations were run with ``--record``: ``SIGNOFF PASS ltm_1250: 29
passed`` and ``SIGNOFF PASS ltm: 29 passed``.

Release 1.7 is commit 565db9e (run release_10). On a clean checkout of it,
``make signoff`` rebuilt the layout to the same DEF in 73 minutes, with
``SIGNOFF PASS ltm_1250: 30 passed`` and ``SIGNOFF PASS ltm: 30 passed``
and every own script passing, and ``signoff run signoff/ltm_1250.toml
--release`` and ``signoff run signoff/ltm.toml --release`` on the same
build passed. Later commits change documents and run records only.

Changes
~~~~~~~

What changed, each with its run record:

- The ECO stage times like the sign-off (run eco_signoff_1). The router's
  own extraction had put the worst func FF hold end 4.9 ps above the
  sign-off's. The stage now writes the routed DEF and extracts it in
  OpenROAD as the sign-off does, runs check rounds at FF in both modes after
  its last repair round, and sets its hold margin per class from the
  difference left between the two timers (3.1 ps, with more hold
  uncertainty at crossings, macro pins and the pixel and scan inputs).
  ``make eco-compare`` compares the ECO's figures with the sign-off's at the
  30 worst FF hold ends of each mode.
- The tree step sizes or splits each trunk over the aim, judged against
  routed slews, taps the memory feeds once the trunks stand, sizes the
  ``clk_core`` memory feeds and trunk drivers down where their loads allow,
  and restores the ``clk_core`` mean at its root (run tree_17). ``make
  clock-power`` measures the tree's power at TT.
- The chain order step orders by branch (the flops behind one unit gate),
  enters each branch at its earliest flop and leaves it at its latest, by
  the fast corner's arrivals (run scan_order_17): scan-link buffers of the
  functional round 134 to 1.
- The Liberty check runs with the constraints of both grades, the gate
  shares and the 4K120 power at both grades (run checks_1), and ``make
  pin-slacks`` gives the slack at every signal pin at SS and FF at both
  grades.

The metal-only stage (``make eco-metal``) stays the method for a change
after the base layers, now on release 1.7's final DEF, and release 1.4's
function-neutral trial was run on it once (run eco_trial_3).

The constraints have the core period as their one parameter,
``CORE_PERIOD_PS`` (889 for the block's grade, 800 for the speed grade).
Each sign-off configuration sets it through its modes' variables, and the
flow exports 800. The speed grade's design file ``designs/ltm_1250.json``
is the block's with ``clk_core`` at 0.800 ns, written by ``make
grade-design`` (``flow/grade_design.py``) and compared by ``make
grade-design-check``, so the sign-off runs the bench, the gate simulation
and the workload at 800 ps (``pclk`` at 12.5 core periods) under
``ltm_1250``.

Closed in release 1.7:

- Hold and clock-tree recovery (release 1.7, runs eco_signoff_1, tree_17,
  scan_order_17 and hold_17): the ECO stage extracting as the sign-off
  does, with check rounds at FF and a margin per class; every clock trunk
  end within the 70 ps aim; the curve banks ahead of their domain's mean
  again; the chain order step by branch; hold buffers 351 to 136, hold at
  FF +2.6 to +3.4 ps, and the clock tree's power 1.959 to 1.916 mW at
  1.25 GHz. The metal-only trial on the new base (run eco_trial_3).
- Both grades in the project's own checks (run checks_1): the Liberty check
  times the ports with the constraints of each grade through the one set of
  models written at 800 ps (largest difference -0.9 ps at SS and -0.8 ps at
  FF at both), and the gate shares are counted at both grades, with the
  4K120 line lasting as long at 1.25 GHz (views' power 5.79 mW at 4K120 at
  both grades, 3.48 and 3.69 mW on the workload).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.7's targets and measured results, from run hold_17 (the sign-off
of each configuration with ``--record``, and the project's own scripts on
its layout, flow of commit b2ced16):

.. list-table::
   :header-rows: 1
   :widths: 28 20 18 18 16

   * - Target
     - Limit or aim
     - 1.25 GHz (800 ps)
     - 1.125 GHz (889 ps)
     - Source
   * - sign-off
     - SIGNOFF PASS
     - PASS, 29 passed
     - PASS, 29 passed
     - sign-off
   * - worst setup slack, SS, func
     - at least +20 ps at 800 ps, +60 ps at 889 ps
     - +59.5 ps
     - +148.5 ps
     - sign-off ``slack``
   * - worst setup slack, SS, shift
     - at least +20 ps, +60 ps
     - +2188.7 ps
     - +2188.7 ps
     - sign-off ``slack``
   * - worst hold slack, both modes, SS, TT and FF
     - at least 0, aim at FF +3 ps
     - +3.4 ps (FF, both modes), +8.6 ps (TT), +13.2 ps (SS)
     - the same
     - sign-off ``slack``
   * - the ECO's hold figure against the sign-off's, 30 worst FF ends
     - within 1 ps, or traced
     - -0.06 to +0.93 ps (func), -0.03 to +1.60 ps (shift, scan inputs
       traced)
     - the same layout
     - eco comparison
   * - hold buffers
     - at most 169; scan links of the func round at most 20
     - 136; 1
     - the same
     - hold-buffer table
   * - clock trunk ends over 70 ps at SS
     - none
     - none (worst 68.5 ps)
     - the same
     - clock table
   * - ``clk_core`` insertion, SS
     - at most 350 ps
     - 250.3 to 314.2 ps
     - the same
     - clock table
   * - ``clk_half`` and ``clk_quarter`` insertion, SS
     - at most 420 ps
     - 248.3 to 320.4 ps
     - the same
     - clock table
   * - skew in each domain, SS
     - at most 80 ps; ``clk_half`` registers no worse than release 1.6
     - 63.9, 49.6, 62.8 ps (core, half, quarter); ``clk_half`` registers
       46.05 ps (release 1.6: 46.07)
     - the same
     - clock table
   * - skew at crossing registers
     - at most 80 ps
     - -51.6 to +46.3 ps
     - the same
     - clock table
   * - static IR drop at 1.25 GHz
     - at most 3% each rail
     - 0.77% VDD, 0.89% VSS
     - 0.69% VDD, 0.80% VSS
     - sign-off ``ir``
   * - SLVT share
     - at most 25% of cells
     - 3.29%
     - the same
     - SLVT share
   * - power at TT on the workload
     - at most release 1.6's plus 0.05 mW (52.998, 47.811 mW)
     - 52.924 mW
     - 47.740 mW
     - sign-off ``power``
   * - power of the clock tree and gates
     - no higher than release 1.6's (1.959, 1.765 mW)
     - 1.916 mW
     - 1.727 mW
     - power split
   * - pixels per core cycle
     - at least 1
     - 1
     - 1
     - bench ``workload``
   * - pixel rate
     - at least 1.2497 and 1.1247 Gpixel/s
     - 1.25 Gpixel/s
     - 1.1249 Gpixel/s
     - sign-off ``goals``
   * - pixel latency, core cycles
     - 16 at both grades
     - 16
     - 16
     - bench ``workload``
   * - frame end to new curves and codes, quarter cycles
     - at most 60,000
     - 1,209
     - 1,209
     - bench ``workload``
   * - outline and pins
     - release 1.6's
     - 389.88 x 97.47 um, every pin unchanged
     - the same
     - floorplan check, pin table
   * - utilization
     - 51 to 57%
     - 54.7%
     - the same
     - floorplan check
   * - mutants caught
     - 26 of 30, 19 of 20 control (release 1.6's)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - sign-off ``mutants``
   * - line and branch coverage
     - at least 99.0% and 97.6%
     - 99.002%, 97.679%
     - the same
     - sign-off ``coverage``
   * - spare groups, all free
     - 50 groups, spare check clean
     - 50 groups, 718 cells, none used; clean
     - the same
     - spare check
   * - block Liberty against flat timing
     - within 5 ps a port
     - -0.7 ps (SS), -0.6 ps (FF)
     - -0.7 ps (SS), -0.6 ps (FF)
     - Liberty check

Power by group
~~~~~~~~~~~~~~

Power at TT on the workload, by group of cells (``make power-split``), in
mW. The stated part is what each grade's limits give for the macros (8 x
4.45, 2 x 1.67 and 2 x 1.12 mW at 1.25 GHz; 8 x 4.0, 2 x 1.5 and 2 x 1.0 mW
at 1.125 GHz):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.6 at 1.125 GHz (grade_3)
     - 1.7 at 1.125 GHz (hold_17)
     - 1.6 at 1.25 GHz (grade_3)
     - 1.7 at 1.25 GHz (hold_17)
   * - macros, their views
     - 3.482
     - 3.482
     - 3.697
     - 3.697
   * - macros, stated by the limits beyond the views
     - 37.000
     - 37.000
     - 41.180
     - 41.180
   * - spare cells
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - flops and latches
     - 4.101
     - 4.096
     - 4.547
     - 4.541
   * - clock tree and gates
     - 1.765
     - 1.727
     - 1.959
     - 1.916
   * - other logic
     - 1.412
     - 1.435
     - 1.565
     - 1.589
   * - total
     - 47.761
     - 47.740
     - 52.948
     - 52.924

Clock table
~~~~~~~~~~~

The clock table is measured at both grades on each grade's sign-off
parasitics (the speed grade's and the block's grade's clock table
documents). The two are equal in every figure, as latencies do not follow
the period. Against release 1.6 the ``clk_core`` skew at SS grew from 58.6
to 63.9 ps, ``clk_half`` fell from 51.4 to 49.6 ps (46.05 ps over its
registers alone, 46.07 in release 1.6) and ``clk_quarter`` from 63.1 to
62.8 ps, all within 80 ps. Worst setup and hold by path group in each mode
and corner at the speed grade are in the path-group table, and the slack at
every signal pin at both grades in the pin slack table (run hold_17).

Release 1.6
-----------

Release 1.6 is the 1.25 GHz speed grade, laid out again, with release 1.5's
function (commit 04ed719, run release_9, layout of run grade_3).

- The speed grade (release 1.6, runs grade_1 to grade_3): the fold of
  release 1.5's change into the main sources with the new lock, the
  constraints with the core period as their one parameter, the speed
  grade's configuration and design file, the path classes at placement
  and on the routed layout (``make path-classes``), the power recovery's
  margin set again for 800 ps, the ECO's hold margin raised to 8 ps, the
  hand-off constraints of both modes at both grades, and the clock table
  at both grades (``make clock-tables``). Release 1.4's function-neutral
  metal-only trial was run once on the new layout (run eco_trial_2).

Release 1.6's power by group and clock figures stand beside release 1.7's
in section Release 1.7.

Release 1.5
-----------

Release 1.5 is the slew filter's rising step as a metal-only change of
release 1.4 (commit 1f134ec, run release_8).

- The slew filter's rising step in metal (release 1.5, runs joins_1,
  slew_rise_1 and signoff_9): join nets found by simulation of the base
  netlist and proved by the equivalence checker with a fault copy that it
  refuses, 68 spares of five kinds in nine groups, the untouched nets held
  while the touched ones are routed, the change's own configuration
  passing every check, the new bench run failing on release 1.4's RTL
  (``make eco-case-on-base``), and the change's own scripts
  (``make eco-checks``).

Release 1.4
-----------

Release 1.4 adds 50 spare groups and the metal-only ECO stage (commit
be1d83d, run release_7).

- Spare cells and the metal-only ECO stage (release 1.4, Spare cells, runs
  spares_1, signoff_8 and eco_trial_1): 50 groups over the row area, every
  standard cell within 23.4 um of one, the planned slew change mapped onto
  the spare kinds (``make spare-map``, ``make spare-map-sim``) and covered
  near the solver, the spare check with its fault copies (``make
  spares-check``, ``make spares-check-fault``), and ``make eco-metal``
  tried on a spare buffer in the APB register block with every run check of
  its own configuration passing. The solver's curve-write registers are
  clocked after the write registers they feed, which held 204 paths that
  the spare groups had pushed 8 to 14 ps short (quarter to core 237 to 10
  buffers).

Release 1.3
-----------

Release 1.3 balances the clock at the gated branches and recovers the hold
buffers (commit 584f33d, run release_6).

- Clock balance at the gated branches (release 1.3, runs hold_3 and
  signoff_6): the solver's read-data registers clocked later than the
  ``clk_quarter`` registers they feed (half to quarter 162 to 0 hold
  buffers), the chain order step grouping gated branches (scan links in the
  func round 122 to 36), a planned ``ls_clk`` lead over the codes at the
  pins (light-source outputs 164 to 1), the long ``clk_core`` trunk split
  and the ``pclk`` trunk repeated (every trunk end within the 70 ps aim),
  and power recovery after the tree step's setup repair to keep the power
  at release 1.2's. Hold buffers 638 to 198.

Release 1.2
-----------

Release 1.2 is the memory clock gating (commit 2423751, run release_5).

- Memory clock gating (release 1.2): a gate at each of the 14 macro clock
  pins, curve banks that skip reads of the word they keep, retimed enables
  proved equal to the macros' own (``make gate-enable-proof``). The macros'
  view power on the workload falls from 34.83 to 3.48 mW and the block's
  from 79.56 to 47.82 mW (run signoff_5).

Release 1.1
-----------

Release 1.1 is hold repair on real misses and the hand-off views, on a new
layout (commit 68a373e, run release_3).

- Hold buffers of release 1.1 recovered at their causes (run hold_2).

The test command (``.ci/run``, which runs ``make ci``) passed on a clean
clone of commit e9e1a36, which records release 1.1, with an empty ``HOME``
in 6.3 minutes.

Release 1.0
-----------

Release 1.0 is the first layout signed off in both modes (commit e8c8d3f,
run release_2).

Hand-off in detail
------------------

``make handoff`` builds the set that chip integration receives into
``build/ltm/handoff`` from the final database, and ``make signoff`` runs it
before the sign-off command. The hand-off views description (Crinoline-LTM
hand-off views) describes each file, and the integration manual
(Crinoline-LTM integration) how to place and connect the block.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``ltm.gds``
     - merged GDS with fill
     - no
   * - ``ltm.v``, ``ltm_physical.v``
     - final netlist, and one with the physical cells for LVS
     - no
   * - ``ltm_SS.spef``, ``ltm_FF.spef``
     - parasitics at each sign-off corner
     - no
   * - ``ltm_func_800.sdc``, ``ltm_shift_800.sdc``, ``ltm_func_889.sdc``,
       ``ltm_shift_889.sdc``
     - constraints of each mode at each grade (800 ps for 1.25 GHz, 889 ps
       for 1.125 GHz) with every value resolved
     - no
   * - ``ltm.lef``
     - abstract: pins on their edges, supply on M9, obstructions
     - ``views/ltm.lef``
   * - ``ltm_func_SS.lib``, ``ltm_func_FF.lib``, ``ltm_shift_SS.lib``,
       ``ltm_shift_FF.lib``
     - timing models, one corner each
     - ``views/``

One set of views serves both grades. The timing models are written with the
speed grade's constraints, and their arcs do not follow the period. The
sign-off compares the committed views with the ones just built
(``[[rebuilt]]``) under both configurations. ``make liberty-check`` times
the ports through the block's Liberty and flat with the constraints of each
grade, and fails where they differ by more than 5 ps.

The hand-off documents, all generated from run hold_17, are:

- ``doc/clock_table.rst`` (1.25 GHz) and ``doc/clock_table_889.rst``
  (1.125 GHz), the hand-off clock tables, with each macro clock pin against
  its domain's mean
- ``doc/pins.rst``, the pin table
- ``doc/timing_groups.rst``, the slack by path group at 1.25 GHz
- ``doc/pin_slacks.rst``, the slack at each signal pin at SS and FF at both
  grades

The hold-buffer and hold-cause tables of the release are in run hold_17.
The signal pins are where release 1.1 put them (``flow/pin_places.tcl``).

The derivative's hand-off set is built the same way with ``make LAYOUT=2x1
handoff`` into ``build/ltm_2x1/handoff``: GDS, netlists, SPEF at SS and FF,
``ltm_func_889.sdc`` and ``ltm_shift_889.sdc`` written from its own layout
(each port budget's reference is the register nearest the mean arrival of
its own tree), the abstract and the timing models at 889 ps, committed in
``views/ltm_2x1/``. Its clock table, pin table, pin slacks at SS and FF,
and integration notes with outline, pin places, power and drop are in
``doc/ltm_2x1/`` (run signoff_2x1_2), and its Liberty check runs with its
own constraints (``make LAYOUT=2x1 liberty-check``). Its pins were found by
the pin placer within each interface's span and fixed in
``flow/pin_places_2x1.tcl``.

Locked sets and earlier releases
--------------------------------

The testbench, cases and limits of a release are its locked set, which
``signoff lock`` checks, and the test command checks it through the
``lock`` item of the sign-off command on the sources. Each release's
locked set is its own commit's files. A sign-off of an earlier release's
checkout is judged against that commit's testbench, cases and limits (for
release 1.5, its testbench, cases and limits with the ``rtl/`` of release
1.4), not against a later lock. Releases 1.6 and 1.7 share one locked set.
Release 1.8.1 keeps release 1.8's: copying the lock changed no file, and
``signoff lock`` gave LOCK PASS on the release commit (run release_12).

To build an earlier release, check out its commit from the release table
and run ``make signoff`` with that commit's locked set in place.

RTL freeze
----------

The RTL was frozen at commit d2d7e3c (the memory clock gating of release
1.2, whose reason was the power report of run signoff_4) and before that at
commit 6ef1558. The freeze ended with release 1.6's first commit (be58f68),
which folded release 1.5's change into ``rtl/``. The speed grade then
closed at 800 ps with no further RTL change (runs grade_1 to grade_3), and
releases 1.7 and 1.8 made none either. Their synthesis gives the same
27,274 cells, and the 2:1 derivative takes that netlist unchanged. An
RTL change now needs the path that calls for it at 0.800 ns, its slack and
class, in its commit and run record, passes the locked testbench, and keeps
release 1.5's mutant and coverage bars.

Building and testing in detail
------------------------------

The test command, which CI runs through ``.ci/run``, is::

   make ci

After comparing the speed grade's and the derivative's design files with
``design.json``, it runs the sign-off command on the sources::

   signoff run signoff/ltm_1250.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/ltm.toml --only lock,design,bench

It then synthesizes and places the block, compares its placed DEF with
release 1.7's, runs the CI layout check, the floorplan check and its fault
run, equivalence of the placed netlist, the early sign-off on the
placed DEF, the two own simulations (``divider-phase`` and
``known-outputs``), the gate enable and curve kept-word proofs, each
with its faulty copy, and the spare mapping simulation and the spare check
with its faulty copies on the placed layout. Last it places the
derivative, compares its netlist with the block's, and runs its floorplan
check, the check's fault run and the early sign-off on it. Its times are
given with each release (section Release 1.8 for the current one).

From release 1.8.1 on, ``make ci`` also compares the derivative's placed
DEF with release 1.8's, runs the placed-DEF comparison's fault run on both
layouts, and runs the path classes with their fault run on both placed
layouts. ``make signoff`` also compares the derivative's final DEF with
release 1.8's and runs the path classes with their fault run on both final
layouts on the sign-off's parasitics.

Other targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make model``
     - runs the model's self-test and regenerates ``tests/cases``
   * - ``make synth``, ``floorplan``, ``place``
     - the layout stages, in ``build/ltm``
   * - ``make picture``
     - ``doc/layout_placed.png`` from the placed DEF
   * - ``make bench``
     - the testbench and mutants under the sign-off command
   * - ``make final``
     - the layout to GDS, with the ECO stage (``reports/eco.rpt``)
   * - ``make handoff``, ``make views``
     - the hand-off set in ``build/ltm/handoff``; ``views`` copies the
       abstract and timing models into ``views/``
   * - ``make liberty-check``
     - the block's Liberty against flat timing at SS and FF, with the
       constraints of both grades
   * - ``make clock-table-doc CLOCK_RUN=name``, ``make pin-table``
     - ``doc/clock_table.rst`` and ``doc/pins.rst`` from a run's layout
   * - ``make timing-groups TIMING_RUN=name``
     - ``doc/timing_groups.rst`` from a finished sign-off run
   * - ``make pin-slacks PIN_SLACK_RUN=name``
     - ``doc/pin_slacks.rst``, setup at SS and hold at FF at every signal
       pin at both grades, from a finished sign-off run
   * - ``make hold-buffers``, ``make power-split``
     - hold buffers by class (``reports/hold_buffers.rpt``) and power by
       group of cells
   * - ``make hold-causes``
     - causes of three hold classes on the routed layout before the ECO
       stage (``reports/hold_causes.rpt``), with the scan links grouped by
       the clock path that launch and capture share
   * - ``make eco-compare``
     - the ECO's hold figures against the sign-off's at the 30 worst FF
       ends of each mode, term by term (``reports/eco_compare_*.rpt``),
       after the sign-off
   * - ``make clock-table-routed``, ``make clock-power``
     - the clock table and the clock tree's power at TT of the routed
       layout on the flow's own extraction, before any sign-off
   * - ``make scan-enable-check``, ``scan-enable-check-fault``
     - proof of the shift hold exception on the final layout, and the same
       check on a faulty copy, which it must fail
   * - ``make gate-enable-proof``, ``gate-enable-proof-fault``
     - proof that each retimed memory gate enable equals its macro's enable,
       and the same proof on a faulty copy, which must fail
   * - ``make curve-kept-proof``, ``curve-kept-proof-fault``
     - proof that the curve banks' kept-word compare changes no output of
       the curve store, and the same proof on a faulty copy, which must fail
   * - ``make gate-shares``
     - open share of each memory clock gate on the workload and at 4K120,
       at both grades, into ``doc/gate_shares.rst``
   * - ``make spare-map``, ``spare-map-sim``
     - the planned slew change mapped onto the spare kinds
       (``build/ltm/spares/mapping.tsv``), and its netlist simulated over
       every difference and shift
   * - ``make spares-check``, ``spares-check-fault``
     - the spare groups of the final layout counted, their reach and the
       spares near the solver measured (``reports/spares.rpt``), and the
       same check on four faulty copies, which it must fail
   * - ``make eco-metal METAL_NAME=name METAL_PATCH=file``
     - a metal-only change on the routed base, in ``build/eco/name/layout``,
       with ``METAL_BASE_SHA256`` to check the base's DEF
   * - ``make grade-design``, ``grade-design-check``
     - the speed grade's design file from ``design.json``, and the check
       that the committed one equals it
   * - ``make pin-places``
     - ``flow/pin_places.tcl`` from the abstract of release 1.1
   * - ``make signoff``
     - from a clean checkout to GDS and the hand-off views, then the
       block's final DEF against release 1.7's, the sign-off command at both
       grades and the project's own scripts, then the same for the
       derivative (``signoff-2x1``); fails if any of them fails
   * - ``make LAYOUT=2x1 TARGET``
     - any layout, check or hand-off target on the derivative, in
       ``build/ltm_2x1`` (sign-off output ``build/signoff/final_2x1``,
       views ``views/ltm_2x1``, documents ``doc/ltm_2x1``)
   * - ``make place-2x1``, ``final-2x1``, ``handoff-2x1``, ``signoff-2x1``
     - the derivative from the block's synthesis: placed, to GDS, its
       hand-off set, and its sign-off with the own scripts
   * - ``make netlist-check``
     - the derivative's synthesized netlist against the block's, by SHA-256
   * - ``make block-placed-check``, ``block-final-check``
     - the block's placed and final DEF against release 1.7's checksums
   * - ``make placed-check``, ``final-check``, ``placed-check-fault``
     - the same on either layout (``LAYOUT=2x1``: against release 1.8's),
       and the placed check on a copy with one cell moved by one site,
       which it must fail; ``placed-check-2x1``, ``placed-check-fault-2x1``
       run them on the derivative
   * - ``make path-classes``, ``path-classes-fault``
     - worst setup paths at SS in functional mode by class, with each
       capture register's worst curve read in the curve read class
       (``CLASS_DESIGN``, ``CLASS_SPEF``, ``CLASS_DIR``), and the same with
       a path from a capture register put into that class, which the
       check must fail
   * - ``make readme-kept-check``, ``readme-kept-check-fault``
     - every figure, checksum, run name and literal of release 1.8's README
       found in the README or this document, and the same check on a copy
       of this document without its open items, which must fail
   * - ``make floorplan-check-fault``, ``floorplan-check-fault-2x1``
     - the floorplan check on a copy with a curve macro turned half round,
       which it must fail
   * - ``make derivative-design``, ``derivative-design-check``
     - the derivative's design file from ``design.json``, and the check
       that the committed one equals it
   * - ``make pin-places-2x1 PIN_PLACES_FROM=def PIN_PLACES_RUN=name``
     - ``flow/pin_places_2x1.tcl`` from a placed DEF whose pins the pin
       placer found

Make ``build`` a link to a folder outside the checkout before a long run.

Open items
----------

Open in release 1.9
~~~~~~~~~~~~~~~~~~~

Each item as it stands on release 1.9's layouts (runs layout_19 and
signoff_19). The subsections after this one keep the items as they were
written for release 1.8 and for the block of release 1.7.

.. _open-hold-buffers:

Hold buffers
   The block takes 265 hold buffers and the derivative 224, against 136 and
   148 in release 1.8 (run record layout_19, by class). The light-source
   class holds 58 and 73 of them, since the ``ls_clk`` register and the
   core reset synchronizer are clocked from their leaf buffer, one buffer
   later than before; the block has 53 core-to-quarter ends (captures in
   ``u_solver``), 11 behind a unit clock gate and 113 in ``other`` (64 in
   ``u_apply``, 40 in ``u_input``); the derivative 39 quarter-to-core, 16
   quarter-to-half and 2 core-to-half ends. The ends were not traced one by
   one. No limit of the specification bounds the count.

.. _open-curve-writes:

Curve-write hold paths
   Both layouts now aim the solver's curve-write delay buffers at the write
   registers' latest estimate, and the ECO holds those paths.

.. _open-mutants-19:

Mutation survivors
   Survivors 3, 4 and 16, and control mutant 104 (27 of 30 and 19 of 20,
   within the bars). Mutant 0, the kept-word compare stuck at 1, is now
   caught by ``blank_pixels`` and ``frames``. The reasons for 3, 4, 16 and
   104 are those of release 1.8 (section Carried over from release 1.7,
   Mutation survivors, where 104 is numbered 105).

.. _open-curve-late:

``CURVE_LATE`` and a lost curve write
   Only the run ``curve_late`` must set ``CURVE_LATE``, and it uses
   ``ZONE_W`` = 1, outside the legal configurations, because no legal
   stream makes a write wait for certain. A curve write lost at a macro is
   seen by the curve store proof and by that run's status and strobe; no
   run compares pixels after such a loss, and ``blank_pixels`` passed on a
   copy whose writes ignore the reads.

.. _open-zone-cols-30:

Counters at 30 columns
   ``ZONE_COLS`` = 30 and the largest legal zone (170 x 255 pixels at 24
   columns) were not simulated; ``make zone-cols-24`` runs zones of
   170 x 193 pixels.

.. _open-hold-gate:

Register file hold gate
   The enable of ``u_gate_hold``, the ``pclk`` gate of the hold register,
   takes ``rst_pclk`` and ``core_reset_pclk``, which assert without a
   ``pclk`` edge. A runt pulse there can only reach a hold register that is
   loaded again before the next request, and the core side is held at
   once. This rests on reading the RTL; no run shows it.

.. _open-presetn-pixels:

``presetn`` and pixels
   ``make presetn-enables`` runs no pixels, so it does not show that
   pixels, statistics and the light-source outputs are undisturbed by
   ``presetn``; the testbench's reset runs cover ``presetn`` with traffic.

.. _open-statistics-pins-19:

Statistics memory clock pins
   The ``u_hist`` and ``u_zone`` clock pins stand 13.7 to 19.0 ps ahead of
   the ``clk_half`` mean at SS in the block (clock table of run signoff_19),
   within the skew limit.

.. _open-trunk-slew-19:

Clock trunk slew in the block
   Three ``clk_core`` trunk ends are over the tree builder's slew aim of
   70 ps at SS, all on ``clknet_leaf_1__11340_``: ``clkbuf_split_2/A`` at
   110.5 ps, ``clkbuf_leaf_3__11340_/A`` at 95.5 ps and
   ``clkbuf_leaf_2__11340_/A`` at 71.3 ps (clock table of run signoff_19;
   release 1.8 had none). The aim is a design figure, not a limit, and the
   sign-off's clock and slew checks pass; the cause was not traced. The
   derivative's worst trunk end is 57.4 ps.

.. _open-documents-19:

Places in the documents that disagree
   Found while the interface specification was clarified and not changed:
   section Pixel stream says the input opens at the first ``pix_in_sof``
   after the configuration arrives and leaves the histogram clear to
   section Resets; no figure is given for when the status registers show
   core state again after ``rst_n``, nor for a ``presetn`` that rises inside
   a ``pclk`` edge's window; "in one transfer of the whole configuration
   after each write" reads loosely where several writes share a transfer;
   the testbench description's mutant 2 answer says an event is never lost,
   which holds for that run only; its APB row does not say that a transfer
   extended by ``presetn`` completes at the fourth ``pclk`` edge.

Still open as written below: the instance count (27,260 cells in release
1.9), IR drop fed at the supply pins, no common-path credit in the block's
Liberty, and the 4K120 power estimate. Closed in release 1.9: the
derivative's hold at FF (+3.7 ps) and ``clk_quarter`` skew (66.3 ps), the
block's hold at FF (+3.3 ps) and the ECO's offset behind the scan inputs
(the ECO lies within 1 ps of the sign-off in both modes on both layouts),
and the ``clk_core`` skew item (56.3 ps).

Open in release 1.8
~~~~~~~~~~~~~~~~~~~

.. _open-2x1-hold:

Derivative's hold at FF and ``clk_quarter`` skew
   The derivative's hold at FF is +3.2 ps, 0.2 ps over the aim, and its
   ``clk_quarter`` skew 76.9 ps, 3.1 ps under the limit (run
   signoff_2x1_2). Its curve-write delay buffers aim at the write
   registers' latest estimate, 0 ps beyond it (the block's 10 ps took the
   skew to 85.7 ps, run tree_2x1_3), so the ECO holds those paths instead.

.. _open-2x1-quarter-half:

Derivative's quarter-to-half hold buffers
   The derivative takes 15 quarter-to-half hold buffers, a class that the
   block has had none of since release 1.6 (16 in release 1.5): the
   solver's read addresses into ``u_hist/read_addr`` and
   ``u_zone/zone_addr``, whose ``clk_half`` captures are clocked 19 ps
   after the solver's ``clk_quarter`` launch registers at FF (in the block
   both stand within 1.5 ps). It also takes 66 in ``other`` against the
   block's 48. Its total, 148, is within 169, and the tree was not
   balanced further for these classes (run signoff_2x1_2).

.. _open-2x1-placed-checksum:

Derivative's placed DEF in CI (closed in release 1.8.1)
   CI compares the block's placed DEF with its checksum. The derivative's
   placed DEF has no recorded checksum in CI. Its placed DEF in run
   release_11 has the SHA-256
   ``c5a6036302fee5fa52ad7a1118b7b29e96619f214f8bf85f3283d777daee8751``.
   Release 1.8.1 records that checksum in the derivative's layout
   configuration, and CI compares it on every landing (section Release
   1.8.1).

.. _open-2x1-ci-period:

Derivative placed at 800 ps in CI
   The first CI run with the derivative (commit 962a1a9) placed it at
   800 ps through the block's exported period. This was fixed in commit
   546faa8.

Carried over from release 1.7 for the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. _open-mutants:

Mutation survivors
   Mutation survivors 0, 3, 4, 16 and 105 (within the bars, which the
   block meets exactly at 26 of 30). Mutant 0 is proved to change no output
   of the curve store in functional mode (``make curve-kept-proof``).
   Mutants 3 and 16 rest on the gate enable proof and reasoning from the
   macro model, and 4 and 105 on reasoning from the interface
   specification, which bounds only the status registers' age (testbench
   description, section Mutation survivors). An inverted select at the core
   root mux, which is not in the draw, would most likely go unseen by the
   capture test. None of the drawn mutants falls in the slew function, and
   the bench's own solver step takes the rising-step rule with no run in
   which its step of 1 decides a result (testbench description, section Run
   of the change slew_rise).

.. _open-hold-ff:

Hold at FF over the aim
   Hold at FF is +3.4 ps in both modes, over the +3 ps aim by 0.4 ps, at a
   scan link in ``u_zone`` that the ECO left unbuffered above its margin
   (run hold_17). The ECO's figure lies 1.6 ps above the sign-off's behind
   the scan inputs in shift, where the two timers put the ``scan_clk``
   reference pin 1.6 ps apart. That class and the others are covered by
   the margin per class, and the timers' difference at the root
   multiplexer was not traced further.

.. _open-hold-classes:

Hold-buffer classes over release 1.5
   Four hold-buffer classes stay over their release 1.5 counts: quarter to
   core 39 (10), all ``u_regs/snap_*`` captures clocked 16 to 18 ps after
   the solver's status registers at FF; light-source outputs 15 (2), where
   ``ls_clk`` follows the reset input of its output gate; scan links of the
   shift round 14 (10); core to quarter 1 (0). Each class's cause is in run
   hold_17, and none was recovered.

.. _open-macro-clock-pins:

Statistics memory clock pins ahead of ``clk_half``
   The ``u_hist`` and ``u_zone/u_mem_even`` clock pins stay 25.7 to 28.6 ps
   ahead of the ``clk_half`` mean at SS, against 8.9 to 11.6 ps in release
   1.5. Their inputs hold +3.4 to +5.7 ps at FF, and lifting the pins took
   the macro-input class from 13 to 65 buffers (run tree_4, DR25). So
   ``clk_half`` skew is 49.6 ps with them, not 30 ps, and its registers'
   own spread, 46.05 ps, is release 1.6's. Curve bank 1_0 is 26.2 ps ahead,
   and banks 0_0 and 0_1 and the zone odd memory are later than in release
   1.5 (+2.4 to +16.5 ps), each with its input hold in run hold_17.

.. _open-core-skew:

``clk_core`` skew
   ``clk_core`` skew at SS rose from 58.6 to 63.9 ps with the trunk changes
   (within 80 ps, run hold_17). The latest registers were not traced.

.. _open-instance-count:

Instance count
   The instance count is below the planned 50,000 at the largest allowed
   ``ZONE_COLS``, and the design is not padded to reach it. Synthesis gives
   27,274 cells (run hold_17), and the run record zone_cols gives the count
   at each ``ZONE_COLS``.

.. _open-ir-bumps:

IR drop fed at the supply pins
   The IR drop is fed at the M9 supply pins, as no bump map exists (runs
   hold_17 and signoff_2x1_2).

.. _open-liberty-credit:

No common-path credit in the block's Liberty
   The block's Liberty models carry no common-path credit on output budgets
   (Crinoline-LTM hand-off views, section Liberty check, where the credit
   is measured on the layout of run grade_3).

.. _open-4k120-power:

4K120 power
   The 4K120 power is an estimate from one simulated frame of a synthetic
   picture (run checks_1), and the histogram's read share depends on the
   picture.
