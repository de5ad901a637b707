Crinoline-LTM specification
===========================

``ltm`` is the illumination and local tone-mapping unit of a 4K laser-projector
controller. It measures each frame, sets the laser source currents for the
next frame, and applies a local gain to every pixel so that the picture keeps
its look at the lower light. It is one flat level on ASAP7 with 12 SRAM
macros. What is seen at the ports and registers is specified in the interface
specification; this document is the plan that implements it.

Data flow
---------

Pixels enter on the north edge at up to one per core cycle and leave on the
south edge 16 core cycles later. While frame N is shown, its statistics are
gathered at half rate. In the vertical blanking after frame N the solver, at
quarter rate, turns them into new source currents and new zone curves, which
frame N+1 uses.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit (instance)
     - Clock
     - Function
   * - ``ltm_input`` (``u_input``)
     - clk_core
     - Port registers, max(R,G,B), position, frame rules, active
       configuration, frame peaks, pixel pairs for the statistics.
   * - ``ltm_hist`` (``u_hist``)
     - clk_half
     - 256-bin histogram in two two-port macros (even and odd slot of each
       pair), read-modify-write with forwarding on the word address, read
       and clear for the solver, clear after reset.
   * - ``ltm_zone_stats`` (``u_zone``)
     - clk_half
     - Sum, peak and bright count per zone, accumulated in two banks of
       register sets (one set per zone column) and stored into two grid
       macros at each zone-row end.
   * - ``ltm_solver`` (``u_solver``)
     - clk_quarter
     - White level, currents, slew filter, global gain, knots, curve writes,
       light-source output registers.
   * - ``ltm_curve_mem`` (``u_curve``)
     - clk_core
     - Eight curve macros in four parity banks, read port for the apply
       pipeline, write buffer for the solver.
   * - ``ltm_apply`` (``u_apply``)
     - clk_core
     - Weights, curve addresses, knot select, interpolation, bilinear blend,
       RGB scale and output registers.
   * - ``ltm_regs`` (``u_regs``)
     - pclk, clk_core
     - APB4 register file and the configuration and status transfers to and
       from the core domain.
   * - ``ltm_clk_rst`` (``u_clk_rst``)
     - all
     - Root scan clock muxes, divider, reset synchronizers, reset sequencer,
       ``ls_clk``.

The sizing parameter ``ZONE_COLS`` (24, 30 or 32) sets the number of zone
columns. It scales the zone-statistics register sets and the widths of the
zone column fields. The zone grid always has 16 rows.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Net
     - Source
     - Period
   * - clk_core
     - ``u_clk_rst/clk_core_root``
     - port ``clk_core`` through the root scan mux
     - 0.889 ns
   * - clk_half
     - ``u_clk_rst/clk_half``
     - divider clock gate ``u_clk_rst/u_gate_half``
     - 1.778 ns
   * - clk_quarter
     - ``u_clk_rst/clk_quarter``
     - divider clock gate ``u_clk_rst/u_gate_quarter``
     - 3.556 ns
   * - ls_clk
     - port ``ls_clk``
     - register ``u_clk_rst/ls_clk_q`` on clk_core
     - 3.556 ns
   * - pclk
     - ``u_clk_rst/pclk_root``
     - port ``pclk`` through the root scan mux
     - 10.0 ns
   * - scan_clk
     - port ``scan_clk``
     - reaches every register through the two root muxes in shift
     - 5.0 ns

The divider is a 2-bit counter ``core_phase`` clocked by clk_core. The two
divider gates are ICG cells on the clk_core root, after the root mux. The half
gate is enabled while ``core_phase[0]`` is 1 and the quarter gate while
``core_phase`` is 3, both only while the sequencer runs the divider. Each
divided clock is therefore a pulse of half a core period, both rise on the
core edge where ``core_phase`` goes from 3 to 0, and clk_half rises also where
it goes from 1 to 2. The counter stays at 0, with both enables low, while the
divider is stopped (``rst_n`` low, sequencer start state, ``scan_mode`` high).
In shift the gates' test enable is ``scan_mode``, so scan_clk passes through
them.

``ls_clk`` is a clk_core register that is high while ``core_phase`` is 0 or
1. Its rising edge is the core edge on which clk_quarter rises. It is held low
while ``scan_mode`` is high and until the quarter domain leaves reset. The
register is not scanned, so it leaves shift at 0 whatever the chains held.

Crossing rules
~~~~~~~~~~~~~~

Every path among clk_core, clk_half and clk_quarter is timed at the edge
relation that the timer derives from the generated clocks, which is one core
period wherever a faster domain launches into a slower one. The units follow
these rules so that each crossing is correct at that relation:

- ``core_phase`` is a clk_core register that every unit may read. A half
  edge at which the sampled ``core_phase`` is 3 is also a quarter edge. A
  half edge at which it is 1 is the half edge in the middle of a quarter
  period.
- Events between the synchronous domains are toggles. The source flips a
  register once per event and holds any data that goes with it until the next
  event. The receiver keeps the last value it saw and acts once on a
  difference. Events must be spaced by at least one period of the receiving
  clock. A toggle is seen once whatever the ratio of the two clocks, so no
  unit depends on how many times a slower signal is sampled.
- Data launched by a slower domain is stable for its whole period. A faster
  receiver may sample it more than once and must act only through a toggle or
  a ``core_phase`` qualification.
- A core register that the half domain samples changes only at core edges
  where ``core_phase`` goes from 0 to 1 or from 2 to 3, so it is captured
  exactly one core period later, at the next half edge. A quarter-domain
  register captured by the core domain is taken at the core edge where
  ``core_phase`` goes from 0 to 1, one core period after the quarter edge.

No multicycle path is used among the synchronous domains.

Resets
------

``rst_n`` and ``presetn`` each enter one reset synchronizer per clock that
needs them. The synchronizers assert asynchronously (ASAP7
``DFFASRHQNx1_ASAP7_75t_L`` cells, unscanned) and release after two edges.
All other registers reset synchronously from the synchronized, active-high
resets below, because no ASAP7 scan flip-flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``rst_core``
     - clk_core
     - core domain in reset
   * - ``rst_half``
     - clk_half
     - half domain in reset (a core register, sampled by clk_half)
   * - ``rst_quarter``
     - clk_quarter
     - quarter domain in reset (a core register, sampled by clk_quarter)
   * - ``rst_pclk``
     - pclk
     - register file in reset
   * - ``core_reset_pclk``
     - pclk
     - ``rst_n`` or the core release, synchronized into pclk; high while the
       core domains are in reset
   * - ``pclk_reset_core``
     - clk_core
     - ``presetn`` synchronized into clk_core; high while the register file is
       in reset

The reset sequencer is a small clk_core state machine behind the ``rst_n``
synchronizer. It is not scanned and is held in its start state while
``scan_mode`` is high. While the synchronized ``rst_n`` is asserted it holds
``rst_core``, ``rst_half`` and ``rst_quarter`` high and the divider stopped.
After release it starts the divider, waits until the half and quarter clocks
have each risen at least twice, and then clears all three reset signals at
one core edge on which ``core_phase`` goes from 3 to 0. The core domain leaves
reset at that edge, the half and quarter domains at their next edges. The
half and quarter domains have therefore seen the reset on at least two of
their own edges, and no domain captures from a domain still in reset.

Unit boundaries
---------------

Signals between units are registered at the source unless noted. Widths use
``COL_BITS`` = 5 for the zone column.

Clocks and resets (``ltm_clk_rst``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outputs: ``clk_core_root``, ``clk_half``, ``clk_quarter``, ``pclk_root``,
``core_phase[1:0]``, ``rst_core``, ``rst_half``, ``rst_quarter``,
``rst_pclk``, ``core_reset_pclk``, ``pclk_reset_core``, port ``ls_clk``.
Inputs: ports ``clk_core``, ``pclk``, ``scan_clk``, ``scan_mode``,
``rst_n``, ``presetn``.

Input stage to apply pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel sampled at port edge *n* is presented to ``ltm_apply`` in registers
updated at edge *n* + 1. ``ltm_apply`` drives the output ports from edge *n* +
16. Pixels that are discarded (input closed) are not presented.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ap_valid``, ``ap_sof``, ``ap_eol``
     - 1
     - pixel and its flags
   * - ``ap_r``, ``ap_g``, ``ap_b``, ``ap_max``
     - 12
     - components and max(R,G,B)
   * - ``ap_col``, ``ap_row``
     - 5, 4
     - zone column and row
   * - ``ap_xz``, ``ap_yz``
     - 9, 8
     - offsets inside the zone
   * - ``ap_cfg_load``
     - 1
     - pixel starts a counted frame; apply takes ``APPLY_EN``, ``RECIP_X``
       and ``RECIP_Y`` from the active configuration with it

Input stage to statistics (pixel pairs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted pixels are packed into pairs by core cycle: slot 0 holds the pixel
of the core cycle in which ``core_phase`` is 0 or 2, slot 1 the pixel of the
following cycle. The pair registers follow the rule for core-to-half
crossings above, so each pair is taken by exactly one half edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pr_valid0``, ``pr_valid1``
     - 1
     - the slot holds a counted pixel
   * - ``pr_max0``, ``pr_max1``
     - 12
     - max(R,G,B) of the slot
   * - ``pr_col0``, ``pr_col1``
     - 5
     - zone column of the slot
   * - ``pr_row0``, ``pr_row1``
     - 4
     - zone row of the slot
   * - ``pr_row_end0``, ``pr_row_end1``
     - 1
     - a zone row ends after this slot's pixel (the ``pix_in_eol`` of the
       last line of a zone row in a counted frame); slot 1, if valid after
       ``pr_row_end0``, belongs to the next zone row
   * - ``pr_frame_start``
     - 1
     - the first counted pixel of a frame is in this pair; the statistics
       start from zero before its pixels are added
   * - ``pr_frame_end``
     - 1
     - a counted frame ended in or before this pair, after its counted
       pixels

Frame-level signals from the input stage (core registers, stable while the
statistics are reserved): ``fe_ok`` (the last counted frame was complete),
``fe_peak_r``, ``fe_peak_g``, ``fe_peak_b`` (12 bits each), and the active
configuration ``act_*`` (every field of the configuration registers, by its
register field name in lower case, for example ``act_clip_count``). Status
pulses (one core cycle): ``ev_skip``, ``ev_broken``. Level: ``input_open``.

A frame that ends at a ``pix_in_sof`` ends before that pixel; the pair that
carries ``pr_frame_end`` then holds no counted pixel after the end.

Statistics to solver
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``stats_done_t``
     - ``ltm_hist`` (half)
     - toggles when the last histogram write and the last zone-row store of
       a counted frame are done (``ltm_zone_stats`` gives ``zone_idle`` to
       ``ltm_hist`` for this)
   * - ``hist_rd_t``, ``hist_rd_addr[6:0]``
     - solver (quarter)
     - read and clear one histogram word in both macros
   * - ``hist_rd_even[63:0]``, ``hist_rd_odd[63:0]``
     - ``ltm_hist`` (half)
     - the word before clearing, ready for the quarter edge two quarter
       periods after the request edge; bin 2w in bits 31:0, bin 2w+1 in bits
       63:32
   * - ``zone_rd_t``, ``zone_rd_row[3:0]``, ``zone_rd_col[4:0]``
     - solver (quarter)
     - read one zone's statistics
   * - ``zone_rd_data``
     - ``ltm_zone_stats`` (half)
     - ``sum``, ``peak`` and ``bright`` from bit 0 up, ready for the quarter
       edge two quarter periods after the request edge; 54 bits (27, 12, 15)
       at ``ZONE_COLS`` = 32 and 56 bits (28, 12, 16) at fewer columns, the
       widths ``SUM_BITS`` and ``BRIGHT_BITS`` that ``ltm`` derives from the
       largest legal zone
   * - ``hist_clear_busy``
     - ``ltm_hist`` (half)
     - high from reset until both histogram macros are cleared

The solver issues at most one histogram or zone request per quarter period.

Solver to curve store and core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cw_t``, ``cw_bank[1:0]``, ``cw_addr[6:0]``, ``cw_data[203:0]``
     - solver (quarter)
     - write one curve; bank = {row[0], col[0]}, address = {row[3:1],
       col[4:1]}; knot *k* in bits 12k+11:12k
   * - ``cw_busy``
     - ``ltm_curve_mem`` (core)
     - a curve write is waiting; the solver sends the next write only at a
       quarter edge that samples it low
   * - ``solve_done_t``
     - solver (quarter)
     - a solve finished: statistics released
   * - ``curves_new_t``
     - solver (quarter)
     - a complete solve has written every curve
   * - ``ls_code_r/g/b``, ``ls_strobe``
     - solver (quarter)
     - light-source output registers (ports)
   * - ``st_gain[13:0]``, ``st_white[11:0]``, ``st_frame_count[15:0]``,
       ``st_busy``
     - solver (quarter)
     - status values for the register file

The solver sends the last curve write, waits until ``cw_busy`` is sampled low
again, and only then flips ``curves_new_t`` and ``solve_done_t``, so a curve
store that is marked valid holds every curve.

Apply pipeline to curve store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ltm_apply`` registers ``rd_valid`` and ``rd_addr0`` to ``rd_addr3`` (7 bits
each, one per bank, in the bank's address format) at edge *a*. The curve store
drives the macros from these registers and returns ``rd_data0`` to
``rd_data3`` (204 bits each, after the bank's 2:1 macro mux) in capture
registers updated at edge *a* + 2. A bank whose kept word is the one asked for
skips the read and its capture register holds that word (section Memory clock
gating), so ``rd_data`` is the same as if the word had been read again. A
pending write goes to its macro in any cycle in which that macro is not read.
Other signals: ``curves_valid`` (core register, set by ``curves_new_t``,
cleared only by reset) and the status pulse ``ev_late`` (a write met a read of
its macro).

Configuration and status transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds the configuration in pclk registers. After any write
to a configuration register, and after either reset ends, it copies the whole
configuration into a hold register and flips a request toggle. The core side
synchronizes the toggle in two stages, flips an acknowledge toggle, which the
pclk side synchronizes in turn, and at the next core edge captures the hold
register into the received configuration ``cfg_*``. The enable of that
capture gate, like the one of the status snapshot below, is a register, so
it changes only at core edges even when ``presetn`` or ``rst_n`` asserts
``pclk_reset_core`` or ``rst_core`` between them. A write that arrives
during a transfer is sent by the next one. While either side is in reset, as seen through
``core_reset_pclk`` and ``pclk_reset_core``, both toggles and the
synchronizer stages are held at 0, so the two sides restart in step. The core
side raises ``cfg_ready`` at its first capture after ``rst_core`` ends.

Status flows the other way by the same scheme. The core side captures a
snapshot (levels and pending event flags, which it then clears) and flips its
toggle, and the pclk side takes the snapshot and merges the events into the
sticky bits of ``STATUS``. The loop repeats continuously.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Instances
     - Clock
     - Wrapper
   * - histogram
     - fakeregfile_128x64
     - ``u_hist/u_mem_even``, ``u_hist/u_mem_odd``
     - clk_half
     - ``ltm_mem_hist``
   * - zone grid
     - fakeram_256x64
     - ``u_zone/u_mem_even``, ``u_zone/u_mem_odd``
     - clk_half
     - ``ltm_mem_grid``
   * - curves
     - fakeram7_64x256
     - ``u_curve/u_bank<b>_<m>`` for bank *b* = 0 to 3, macro *m* = 0, 1
     - clk_core
     - ``ltm_mem_curve``

Each wrapper contains the macro instance ``u_macro`` with the kit's pin names
and ties unused data inputs low. The project's own simulation model of each
macro is in sim/. Its behaviour: on the rising clock edge with ``ce_in`` high,
a write (``we_in`` high) stores ``wd_in`` and a read returns the stored word on
``rd_out`` after the edge, holding it until the next read. The two-port
register file reads on ``rclk`` with ``ren_in`` and writes on ``wclk`` with
``wen_in`` under ``wmask_in``. Reading and writing one word on the same edge is
not used by the design.

The zone grid stores zone (r, c) in macro ``c[0]`` at address 16 r + (c >> 1).
A curve bank holds zone (r, c) with r[0], c[0] equal to the bank's parity at
address {r[3:1], c[4:1]}; address bit 6 selects the bank's macro.

Memory clock gating
-------------------

Every macro clock pin is driven by a clock gate of its own, ``u_gate`` in the
curve and grid wrappers and ``u_gate_read`` and ``u_gate_write`` on the
``rclk`` and ``wclk`` pins of each histogram register file, 14 in all. The
gates are ``ltm_icg_macro`` (``ICGx8DC_ASAP7_75t_L``, test enable on
``scan_en``), so in shift every macro sees ``scan_clk`` as before. A gate is
open only in a cycle in which its macro is read, written or cleared, and its
enable equals the macro's own chip, read or write enable in every cycle.

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate enable
   * - curve ``u_curve/u_bank<b>_<m>``
     - the macro's ``ce_in``: a read of bank *b* that selects macro *m*, or the
       pending write to it
   * - histogram ``u_hist/u_mem_*``, ``rclk``
     - register ``*_read_gate``, equal to ``ren_in``: a solver read or a pixel
       word that is not forwarded
   * - histogram ``u_hist/u_mem_*``, ``wclk``
     - register ``*_write_gate``, equal to ``wen_in``: the clear after reset, a
       solver clear or a pixel update
   * - grid ``u_zone/u_mem_*``
     - register ``even_gate`` or ``odd_gate``, equal to ``ce_in``: a row store
       or a solver read

Each bank of the curve store keeps the 7-bit address of the word that it last
read and a valid bit. A bank reads only when ``rd_valid`` is high and the
address asked for differs from the kept one or the kept word is not valid, and
only the addressed macro of the bank is then clocked. The bank's capture
register loads one cycle after such a read and holds otherwise, so the design
never relies on a macro holding its read data between reads. A curve write to
a bank, reset and a new set of curves (``curves_new_t``) clear the bank's
valid bit. Reads keep their priority over curve writes at each macro. A
pending write is clocked into its macro in any cycle in which that macro is
not read, also while the pixel reads the bank's other macro or takes the kept
word, and the bank's valid bit clears with it.

The histogram and grid enables are registers. Each loads, in every cycle, the
value that the present enable takes in the next cycle, formed from the next
values of the registers that the enable reads. In reset those registers load
their reset values, so the histogram write enables load 1 and word 0 is
cleared at the first edge after release, and the read and grid enables
load 0. ``make gate-enable-proof`` proves by induction, on the histogram and
zone statistics units with free inputs, that each of these registers equals
its macro's enable in every cycle after the first reset edge. It fails on a
copy whose even write enable resets to 0.

In the tree step each gate is placed at its pin, and its clock input, not the
macro pin, is set aside before the tree is built and then fed from a buffer
beside the nearest leaf of the register tree, one level up the macro's branch
(section Clock tree and scan). ``ICGx8DC`` drives the 25 fF pin in 37.5 ps at
SS, against 35.5 ps for the ``BUFx12f`` that drove it in release 1.1, so the
macro pins stay near their domain's mean (-20.5 to -1.6 ps at SS in run
signoff_8, within the skew limit). ``make gate-shares`` counts how often
each gate is open on the sign-off's workload and on 4K120 frames, and
writes the document Memory clock gate shares.

Clock gates and other cells
---------------------------

Clock gates, synchronizers and clock muxes stand behind wrappers:
``ltm_icg`` (ICG cell with test enable), ``ltm_icg_macro`` (the gate of a
macro clock pin, section Memory clock gating), ``ltm_sync2`` (two-stage
synchronizer), ``ltm_reset_sync`` (asynchronous-assert reset synchronizer) and
``ltm_clock_mux`` (root scan clock mux). Register groups that load together on
an enable are gated by ``ltm_icg`` with the test enable on ``scan_en``,
except the divider gates, whose test enable is ``scan_mode``.

Each wrapper instantiates its kit cell, which synthesis keeps, so the
constraints, the clock-tree script and the integration notes can name it. The
kit has no two-input multiplexer, so ``ltm_clock_mux`` carries the clock
through one ``AO22x2_ASAP7_75t_L`` (``u_cell``: ``clk`` AND NOT
``scan_mode``, OR ``scan_clk`` AND ``scan_mode``), with the inverted select
from ``INVx2_ASAP7_75t_L`` (``u_select``). The two root muxes are
``u_clk_rst/u_mux_core/u_cell`` and ``u_clk_rst/u_mux_pclk/u_cell``.

In the kit's SEQ libraries every ICG cell (``ICGx1_ASAP7_75t_L`` and its
sizes) times CLK to GCLK by two ``combinational_fall`` arcs and one arc
without a condition. The first fall arc carries
``when : "(ENA) + (!ENA * SE)";`` and the second ``when : "(!ENA * !SE)";``.
In shift the test enable is held at 1, and OpenROAD's timer then passes only
the falling edge of scan_clk to GCLK. Every register behind a clock gate, the
divider gates included, is left without a clock. In run liberty_1 (shift at
FF on the release 1.0 layout) this left 6,952 of the 8,996 registers
unclocked, the 5,349 behind the 73 unit gates and the 1,603 behind the two
divider gates, and 13,966 of the 17,977 D and SI pins had no hold check. The
flow therefore reads the SEQ libraries from a copy without the first fall
arc's condition. With the copy every register is clocked in shift, and func
timing does not change. The router's timer passes the rising edge with either
library and gave the same results with both.

Solver schedule
---------------

A complete solve reads and clears the 128 histogram words, runs the global
steps and the gain division, and then reads, computes and writes each of the
16 x ``ZONE_COLS`` zones. The statistics are released when the last curve
write has been taken by the curve store. The solve must end within
``VBLANK_MIN`` (6,144 quarter cycles) so that the next frame after the
shortest supported blanking is counted. The plan allows about 8 quarter
cycles per zone at 32 columns, 4,096 in all, plus 256 for the histogram. The
measured figure comes from the workload run (``solve_quarter_cycles``); the
requirement limit is 60,000, and the 4K120 blanking of 90 lines gives about
93,700.

Floorplan
---------

The outline is 4:1 with the long edges north and south, where the color
pipeline and the bit-plane formatter abut. It is sized so that the placed
area, standard cells with scan and macros, fills 54% of the core. At RTL
freeze the placed area was 19,960 um2 (run place_3), so the core needs
36,963 um2. With the core 1.08 um inside the die on every side, a 4:1 die of
389.88 x 97.47 um (38,002 um2) gives a core of 387.72 x 95.31 um
(36,953 um2). The height is a whole number of 0.27 um rows and the width a
whole number of 0.054 um tracks. The die stays within the 38,500 um2 that the
outline may take. The clock tree and hold repair add to the placed area, so
the routed layout reads a little above 54%, and the floorplan check reports
that figure.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 8
     - 12,449
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 1,404
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - 562

The eight curve macros stand in one row flush with the south core edge, four
west and four east of the apply pipeline. The two macros of a bank face each
other across a channel of about 18 um, with the bank's macro mux at the
channel's north end. The curve macro has its pins on one edge with the read
data at the bottom, so the west macro of a pair is placed R180 and the east
one MX. Eight macros and four channels take 4 x (2 x 33.25 + 18) = 338 um, so
halos are at most 2 um and the capture column at the centre is at least 20 um
wide. The histogram and grid macros stand in the north band between the
solver and the input stage, pins facing their logic. The clock root, the
divider and the root scan mux sit at the die centre. The farthest sinks are
at the corners, about 256 um of rectilinear route from the root.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north, centre
     - ``pix_in_*``, ``clk_core``, ``rst_n``
   * - south, centre
     - ``pix_out_*``
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``ls_*``
   * - east
     - ``scan_*``

The power grid uses the standard-cell rails, M5 and M6 straps, and an M8 and
M9 mesh, with the supply pins on M9. The curve macros, at 4.0 mW each, get
their own straps. Signals use M1 to M7. Static drop must stay within 3% of
the supply on each rail.

Floorplan of the 2:1 derivative
-------------------------------

The derivative ``ltm_2x1`` is the block's synthesized netlist laid out again
for a slot of 2:1 aspect at the same area, at the block's grade only
(clk_core at 889 ps). Its configuration is ``flow/config_2x1.mk``, which
takes the block's and sets the outline, the arrangement and the pins; the
flow's other settings are ``flow/layout_2x1.mk`` (``make LAYOUT=2x1``).
Pixels enter on the north edge and leave on the south edge, the light-source
codes, strobe and APB use the west edge, and test the east edge, as in the
block.

The outline is set from the block's measured placed area, standard cells
and macros, of 20,140 um2 (54.5% of the block's core at placement, release
1.7) at 54% utilization: a core of about 37,300 um2. At 2:1 with the core
1.08 um inside the die, the core is 504 rows (136.08 um) high and 5,080
sites (274.32 um) wide, and the die 276.48 x 138.24 um (38,220 um2, within
the 38,500 um2 that the outline may take).

The arrangement was designed again from the data flow. The eight curve
macros in two groups of four, each with two 18 um channels, take 169 um of
width, so the block's single south row of 338 um does not fit the 274.32 um
core; two rows take 93.6 um of its height. Two arrangements were placed,
given their clock trees and routed globally (runs floorplan_2x1_a and
floorplan_2x1_b, whose figures the run record gives):

- facing: both groups at the east end, the south group flush with the south
  edge (R180 and MX, as in the block) and the north group flush with the
  north edge (MY and R0), so that every read data pin faces one middle band
  of 42.5 um where the apply pipeline and the curve capture stand; the
  statistics macros on the north edge at the west end, beside the north
  group;
- staggered: the south group at the west end and the north group at the
  east end, overlapping by 64 um along the band; the statistics macros on
  the free north span at the west.

The facing arrangement was chosen. Its placed clock estimate reached at most
317.6 ps on clk_core at SS against 367.6 ps (over the 350 ps limit) for the
staggered one, it routed with 376 against 416 mm of wire and fewer
first-route overflows (27,343 against 30,300 tracks), and it kept M4 and M6
at 20% use against 25%. The curve read had about the same slack in both
(+531.7 and +527.3 ps at placement, run curve_read_1): the read buses run about one macro height into
the band either way, against up to 170 um along the block's row. The
staggered arrangement's better apply figure at placement (+59.4 against
+44.8 ps) was slack that both kept.

::

   north edge: pix_in_* at x 36 to 54 um, rst_n and clk_core at x 124 and 140 um
   +-------------------------------------------------------------------------+
   | hist   hist   zone   zone      | bank2_0 |ch| bank2_1  bank3_0 |ch| bank3_1|
   | even   odd    even   odd       |   MY    |  |   R0       MY    |  |   R0   |
   | (MY, pins east)                 |      read data at the south end          |
   |                                 +------------------------------------------+
   |  input stage, statistics,          middle band, 42.5 um: apply pipeline,   | east:
   |  solver, register file             curve capture, clock root at the die    | scan_*
   |                                    centre                                  |
   | west:                           +------------------------------------------+
   | apb_*, pclk,                    |      read data at the north end          |
   | presetn, ls_*                   | bank0_0 |ch| bank0_1  bank1_0 |ch| bank1_1|
   |                                 |  R180   |  |   MX      R180   |  |   MX   |
   +-------------------------------------------------------------------------+
   south edge: pix_out_* at x 61 to 86 um           curve groups: x 106.4 to 275.4 um

The layout pictures are ``doc/ltm_2x1/layout_placed.png`` and
``doc/ltm_2x1/layout_routed.png``.

The pins keep the block's interfaces and edges. The pin placer found them
within each interface's span (``PIN_SPANS``) on the placement of run
floorplan_2x1_a, and they are fixed in the derivative's pin table
(``flow/pin_places_2x1.tcl``, ``doc/ltm_2x1/pins.rst``). The spans keep the
pins off the edges where a macro row stands flush: pixel input over the
statistics macros on the north-west, pixel output on the free south span at
the west, test within the band on the east edge. The power grid is the
block's (``flow/pdn.tcl``), with the curve macros' own straps over both
groups. The clock tree, chain order, clock gating, spare groups, ECO and
metal-only stages are the block's scripts; the clock root and divider stand
at the die centre, about 69 um from the clk_core pin.

The floorplan check reads the expected ratio (2:1 within 1%), the
utilization band (51 to 57%), the curve groups' edges, bank orientations and
channels, the least space between the groups, the statistics macros' band
and orientation and the pin spans from the same configuration as the macro
script, and its fault run turns a north-group macro half round, which it
fails.

Timing budget
-------------

At SS, 0.63 V, 100 C, in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - Core path
     - Curve read path
   * - period
     - 889
     - 889
   * - uncertainty
     - 27
     - 27
   * - launch (clock to Q, or macro access 218 derated 10%)
     - 65
     - 240
   * - setup
     - 25
     - 25
   * - clock skew
     - 60
     - 60
   * - 5% OCV on data and on the unshared clock paths
     - 55
     - 45
   * - left for logic and wire
     - 657
     - 492

The curve read path keeps its 492 ps for about 200 um of buffered wire and the
bank mux. Pixel input registers have 520 ps after the 320 ps input delay and
pixel output registers 440 ps before the 355 ps output delay. Long arithmetic
in the apply pipeline is split so that no stage needs more than about 600 ps
at placement.

Clock tree and scan
-------------------

The three synchronous clocks form one tree from the centre, with the divider
gates as branches near the root. The aims are 300 ps of insertion on clk_core
(limit 350), 340 ps on the divided clocks (limit 420) and 60 ps of skew within
each domain and between clk_core and each divided clock at the crossing
registers (limit 80). The clock gates of the macro pins hang on the register
tree.
``pclk`` has its own tree. Full scan uses 16 chains ordered by clock tree,
with a lockup latch where a chain crosses trees. The divider counter, the
reset synchronizers, the reset sequencer and the ``ls_clk`` register are the
only unscanned registers, because each must keep its state while
``scan_mode`` is high or is the first stage of a synchronizer. The 50 spare flops of the layout are unused and
left off the chains.

The trunks, every clock net from a root that drives only tree buffers and
clock gates (214 nets in run signoff_8), are routed on a non-default rule
``clock_trunk`` of double spacing at the layer's least width. The kit's width
tables on M2 to M7 hold no double width (M2 steps from 0.018 to 0.09 um), and
the router kept double-width wires at the least width, so the rule widens the
spacing alone. The tree builder aims at 70 ps of slew at SS. Once the tree
stands, the tree step judges each trunk end against that aim at the placement
estimate, with 7 ps added at a clock gate pin. Against the routed slews of run
tree_1 the estimate was high at the buffer inputs and up to 6.6 ps low at the
gate pins. A trunk over the aim gets a driver one size larger, up to
``BUFx24``. A ``clk_core`` or ``pclk`` trunk whose driver is already a
``BUFx16f`` or larger, or whose loads span more than 150 um, is split instead.
Its loads are cut in two where the wider group spans least, and a copy of the
driver, fed from the same net, drives the far group. A trunk to a single load
more than 100 um away is repeated halfway. The divided clocks' trunks are only
sized, because a split there moved those domains against each other (run
hold_3). The memory clock feeds are tapped after the trunks, on the net above
their leaf or one level higher, whichever brings the memory nearer to 10 ps
ahead of its domain's mean. The ``clk_core`` feeds are then sized down to the
smallest buffer whose gate pins stay within the aim, and each trunk driver
above the size that the tree builder gave it steps down while its own ends
stay within 60 ps and no other trunk end goes over the aim. Delay buffers at
the ``clk_core`` root give back the mean arrival that the tree had before
these changes. In run hold_17 all 633 trunk ends are within the aim, and the
worst reads 68.5 ps at SS at the clock input of ``u_zone/g_col[18].u_icg1``
(in run grade_3, 22 ends were over the aim and the worst read 100.4 ps). The
constraints set no clock slew limit, and the sign-off's slew check passes on
every clock pin. The clock table lists the trunks and their ends.

Hold is repaired on the routed layout, in the ECO stage of the flow, one mode
and corner at a time with extracted parasitics, rather than after the tree:
the measured change of hold slack from the tree to the routed layout and the
fast-corner latencies of the divided clocks in a two-corner session made
earlier repair insert far more buffers than the sign-off needs. Each round
writes the routed layout as DEF and extracts it in OpenROAD as the sign-off
does, because the router's own extraction put the worst hold end 4.9 ps above
the sign-off's (run eco_signoff_1). The rounds repair hold at FF and then at
SS in both modes, buffer only the ends that miss the margin, and then repair
setup at SS. Check rounds at FF in both modes follow, because the later rounds
add cells and reroute next to ends that were already repaired. A check round
that finds an end under the margin repairs it, and the checks run again, up to
three passes, after which the stage fails. The rounds read the extracted
parasitics before the constraints, so the port budgets count from the same
register as in the sign-off. The hold margin is 3.1 ps, and the classes in
which the ECO reads more hold slack than the sign-off get more hold
uncertainty than the constraints' 8 ps: 0.6 ps at crossings among the
synchronous clocks, 0.9 ps at the macro clock pins, 1.1 ps at the registers
behind the pixel inputs and 1.6 ps at those behind the scan inputs in shift
(run hold_17). A hold buffer is a cell that a hold round adds
(``flow/hold_buffers.tcl`` counts them by class into
``reports/hold_buffers.rpt``). In shift the hold checks on the D pins of the
scan flops whose SE comes from ``scan_en`` are cut, because those flops load
SI there; ``make scan-enable-check`` proves the set on the final layout. The
scan chains are ordered by branch once the tree stands (Crinoline-LTM scan,
section Chains). The flops behind one unit gate follow each other, and each
branch is entered at its earliest flop and left at its latest, by the late
clock arrivals of the fast corner, at which hold is checked.

The tree step also sets three planned offsets, each against a zero-cycle
hold check that it would otherwise leave to hold buffers. The solver's
read-data registers behind ``u_hist/u_icg_read`` and ``u_zone/u_icg_read``
are clocked about 15 ps (estimate at SS) after the ``clk_quarter`` registers
they feed. The ``ls_clk`` register, its output gate and the core reset
synchronizer sit at the ``ls_clk`` pin on the output of their nearest
``clk_core`` leaf buffer, and the code registers are clocked up to 60 ps
later than their leaves, so that ``ls_clk`` leads the codes at the pins. A
power recovery after the setup repair keeps the block's power at release
1.2's. The run record of these steps is hold_3, and that of the leaf
connection layout_19.

RTL freeze
----------

The RTL was frozen at commit d2d7e3c, the memory clock gating of release
1.2, whose reason was the power report of run signoff_4 (the macros took
71.83 of the block's 79.56 mW, 34.8 mW of it clock-pin energy of their views
on every edge). It was first frozen at commit 6ef1558, after the first
routed layout passed the sign-off command in both modes. The freeze ended
with release 1.6, whose first commit (be58f68) folded release 1.5's rising
step of the slew filter into ``rtl/`` and opened the RTL for the speed
grade's timing. An RTL change from then on carries the path that calls for
it at 0.800 ns (the path, its slack and its class) in its commit and run
record, passes the locked testbench, and keeps the mutant and coverage bars
of release 1.5. The latency stays 16 core cycles at both grades, so a
retime moves logic within the existing stages. Release 1.6 closed at
800 ps with no RTL change beyond the fold (runs grade_1 to grade_3).
Release 1.7 laid the speed grade out again with no RTL change (run
hold_17).

Metal-only changes
------------------

A change of function after the base layers are made is built from the spare
cells (see the spare cell description) in the metal and via layers, with the
release's RTL, constraints, testbench, cases, flow and sign-off
configuration left as they are, so that ``make`` rebuilds the base. ``make
eco-metal`` runs the metal-only stage on the rebuilt base into
``build/eco/NAME/layout/`` from a patch that names the spare pins and nets
to join, and starts only where the base's final DEF has the released
SHA-256 (``METAL_BASE_SHA256``). Release 1.5 made such a change in three
patches (RTL, test and metal) applied to a copy of the sources, with its own
sign-off configuration whose ``[frozen]`` table kept the base layers, pins
and outline; commit 1f134ec holds that form. Release 1.6 folded the change
into the main sources and laid the block out again, so its base is the new
layout. Release 1.7 laid the same netlist out again, and its final DEF is
now the base (runs hold_17 and eco_trial_3).

Release 1.5 makes the first such change, ``slew_rise``: the slew filter's
rising step of 1 (interface specification, section Solver, step 3). The
patched slew function is

.. code-block:: verilog

   step = step >>> shift;
   if (step == 13'sd0 && target > code)
       step = 13'sd1;

For each colour the change replaces the adder's bit 0 input, the step's bit
0, with

   *step*\ :sub:`0`' = *step*\ :sub:`0` | (*step*\ :sub:`11:1` = 0 & *d*\ :sub:`6:0` != 0)

A zero step means 0 <= *d* < 128, so *d*'s sign and upper bits need no
gate. The nets that carry *step*\ :sub:`11:0`, *d*\ :sub:`6:1` and the
target's bit 0 are found in the base's final netlist and proved to carry
those functions (in release 1.5, run joins_1). *d*\ :sub:`0` is not a net of the
base and is formed from the target's bit 0 and the code register's bit 0.
The added gates lie on the quarter-rate path into ``level_*`` in state
``S_SLEW``, which had 1,821 ps of setup slack at SS in the base.
