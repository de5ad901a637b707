Crinoline-LTM scan
==================

Every register of ``ltm`` except thirteen in ``u_clk_rst`` is a mux-D scan flop
on one of 16 chains. Synthesis maps the registers to ``DFFHQN`` cells, which
are swapped for ``SDFH`` cells of the same size and threshold voltage after
the floorplan (``flow/scan_swap.tcl``). The chains are stitched by location
after the first global placement (``flow/scan_stitch.tcl``), so placement
repair, the clock trees and routing all see the final chains. In shift,
``scan_mode`` selects ``scan_clk`` at both clock roots and opens the two
divider gates, and ``scan_en`` selects SI at every scan flop and opens every
other clock gate.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Direction
     - Use in the layout
   * - ``scan_clk``
     - in
     - Reaches every register through the root muxes of clk_core and pclk.
   * - ``scan_mode``
     - in
     - Root mux select and test enable of the divider gates.
   * - ``scan_en``
     - in
     - SE of every scan flop and of every other clock gate, through a buffer
       tree.
   * - ``scan_in[i]``
     - in
     - Buffer ``scan_in_buffer_<i>`` at the pin, then SI of the first flop of
       chain *i*.
   * - ``scan_out[i]``
     - out
     - QN of the last flop of chain *i*, through ``scan_out_buffer_<i>``
       beside that flop. The RTL ties the port low, and the tie cell is
       removed when the chain is stitched.

Chains
------

The stitching script traces the clock of every scan flop from the ``clk_core``
and ``pclk`` ports through the root muxes, buffers and clock gates. A flop
behind ``u_gate_half`` or ``u_gate_quarter`` belongs to clk_half or
clk_quarter, and any other flop to the tree of its port. The flops are taken
tree by tree in the order clk_core, clk_half, clk_quarter, pclk, each tree
along a serpentine of 10 um columns from the west to the east edge. This
sequence is cut into 16 parts of equal length, so a chain leaves its tree
only where a tree ends inside it. Within each part and tree, the flops are
first ordered by nearest neighbour, starting with the flop nearest the chain's
``scan_in`` pin.

Once the clock trees stand, each part is ordered again by the tree
(``flow/scan_reorder.tcl``, from the clock-tree hook). The order goes by the
late clock arrival of the fast scene with placement parasitics, because
hold is checked at FF. A branch is the set of flops behind one unit clock
gate, or under one leaf buffer without a gate. A link within a branch shares
the gate and kept 8.6 ps or more of hold slack at FF with estimated leads
down to -6.5 ps, so only the link from one branch to the next needs a late
launch. The branches
follow each other from the latest mean arrival to the earliest, each entered
at its earliest flop and left at its latest, with the path in between found
by nearest neighbour and shortened by two-opt moves. The branches behind a
unit gate are grouped by the net at the gate's clock input, because a link
between gates on different nets shares less of the clock path and lost about
2 ps more of its hold slack to the derates. Each group's branches follow each
other, and the next group is the latest one whose first flop is no later
than the flop just taken. A branch of another group that can follow the
flop just taken, but could not follow the next branch of the current group,
is taken first. Among the leaves without a gate, those whose mean arrivals
lie within 5 ps count as equally late, and the nearest comes next. Each part
opens with the first branch's flop nearest its scan input buffer or lockup
latch, and the lockup latch and the scan output buffer move beside the new
last flop of the part before them. Chain lengths, lockup latches and the
balance of the chains stay as stitched. Repair buffers left without a load
by the new order are removed.

The block's layout of release 1.9 (run layout_19) has the chains below, as
written to ``reports/scan_chains.rpt`` by the stitching step. The wire
length is the Manhattan distance from flop to flop, from the ``scan_in`` pin
on.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 48

   * - Chain
     - Flops
     - Lockups
     - Wire (um)
     - Clock trees
   * - 0 to 4
     - 564
     - 0
     - 1,010 to 1,242
     - clk_core
   * - 5
     - 564
     - 1
     - 1,075
     - clk_core (456), then clk_half (108)
   * - 6 to 12
     - 563 or 564
     - 0
     - 696 to 1,265
     - clk_half
   * - 13
     - 564
     - 1
     - 1,287
     - clk_half (72), then clk_quarter (492)
   * - 14
     - 564
     - 0
     - 1,323
     - clk_quarter
   * - 15
     - 564
     - 1
     - 1,353
     - clk_quarter (63), then pclk (501)

The 9,023 scan flops take 16.4 mm of chain wire in all. The pclk tree holds
fewer flops than a chain, so at least three chains must cross a tree
boundary.

The ``SDFH`` cells have only a QN output, so every flop inverts and a chain
returns its input pattern inverted when it holds an odd number of flops. The
port buffers and lockup latches do not invert.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one clock tree to the next, a
``DLLx1_ASAP7_75t_L`` latch (``scan_lockup_<chain>_<n>``) is placed between
the last flop of the first tree and the first flop of the next. Its clock
pin is on the same net as the clock of the flop before it, so the tree
builder makes it a sink of that tree. The latch is transparent while its
clock is low and holds the bit of the launching flop for the high phase,
which gives the capturing flop half a scan period of margin against the
skew between the two trees. It adds no shift cycle.

Scan enable
~~~~~~~~~~~

``scan_en`` drives 9,096 pins in release 1.9: the SE pins of the 9,023 scan
flops and of the 73 clock gates of the units. The buffer tree is built by
placement's repair. On the first stitched layout (run scan_1), with 8,981
scan flops, it had 222 buffers and inverters after detailed placement in 13
levels, at most 67 loads on one net, a worst slew of 114 ps at an SE pin
against the Liberty limit of 320 ps, and a latest arrival of 617 ps after
the pin at the slow corner, well inside a scan period of 5.0 ns.

Unscanned registers
-------------------

The registers below are listed in ``UNSCANNED_REGISTERS`` of
``flow/config.mk`` and keep their ``DFFHQN`` and ``DFFASRHQN`` cells.

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Register
     - Flops
     - Reason
   * - ``u_clk_rst/core_phase[1:0]``
     - 2
     - Divider counter. It is held at 0 while ``scan_mode`` is high, so it
       leaves shift in its reset state and the divided clocks restart in
       phase.
   * - ``u_clk_rst/quarter_seen``, ``u_clk_rst/domain_reset``
     - 2
     - Reset sequencer. It is held in its start state while ``scan_mode`` is
       high, so the domain resets stay asserted through shift and are
       released at one core edge after it.
   * - ``u_clk_rst/ls_clk_q``
     - 1
     - Light-source clock register. It is held at 0 while ``scan_mode`` is
       high and until the sequencer releases the domains, so ``ls_clk``
       stays low after shift until the quarter domain has left reset. On a
       chain it would keep the last shift bit and drive it to the port.
   * - ``u_clk_rst/u_sync_*/u_stage1``, ``u_stage2``
     - 8
     - Reset synchronizers. They assert asynchronously, and no ASAP7 scan
       flop has an asynchronous set or reset.
   * - ``spare_*_dff1``
     - 50
     - Spare flops (``DFFHQNx1``) with D and CLK tied low, one in each spare
       group. They are on no clock tree and hold no function until a
       metal-only change takes one, which then stays unscanned
       (Spare cells, section Groups).

Synchronizers
~~~~~~~~~~~~~

The two stages of each ``ltm_sync2`` (``meta`` and ``q``) are scanned. They
are stitched as one pair, with ``q`` right after ``meta``, and a pair never
opens a chain or a tree segment. The first stage therefore never begins or
ends a chain, and its output reaches only its own second stage.

Functional mode
---------------

With ``scan_en`` low the chains carry no data. In the functional constraints
``scan_in`` is held low by case analysis and the paths to ``scan_out`` are
bounded by one core period. The SI pins keep their setup and hold checks in
functional mode, because the cells' SI checks do not depend on SE. The
flop-to-flop links are short, but the lockup latch of chain 5, clocked by
clk_core, feeds a clk_half SI pin and is the worst clk_half path after
placement (202.6 ps).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What is checked
   * - ``floorplan-check``
     - Every register outside ``UNSCANNED_REGISTERS`` is a scan flop, and SE
       is driven from ``scan_en`` through buffers (``flow/check_floorplan.tcl``,
       ``flow/check_scan.tcl``). Traced back from each ``scan_out[i]``: the
       chain begins at ``scan_in[i]``, every scan flop lies on exactly one
       chain, no SI is still on the D net, the 16 lengths differ by at most 2
       flops, a lockup latch sits exactly where the clock tree changes and is
       clocked by the launching tree, and no chain begins or ends on a first
       synchronizer stage.
   * - ``scan-shift``
     - Simulation of the layout's netlist in shift (``tests/scan_shift_tb.sv``).
       Every chain returns a random pattern after its length and with its
       inversion, and ``ls_clk`` stays low while ``scan_mode`` is high and,
       after shift, until the quarter domain has left reset.
   * - ``equiv``
     - The placed netlist equals the RTL with ``scan_en`` and ``scan_mode``
       held at 0. ``scan_out`` is taken off both designs, because the RTL
       ties it low.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` writes the netlist of ``SCAN_DESIGN`` (by default the
placed database, ``results/3_place.odb``; the routed one is
``results/6_final.odb``) and generates cell models from the slow-corner
Liberty files into ``scan_shift/`` in the build folder. Liberty describes no
clock gate, so those models come from ``sim/kit_cells.v``. The expected
length and inversion count of each chain are read from the stitching report.

The testbench holds ``scan_mode`` and ``scan_en`` high and runs ``scan_clk``
at 5.0 ns with both functional clocks stopped. It drives ``scan_in`` and
samples ``scan_out`` at each falling edge. It first shifts zeros for the
longest chain plus 32 cycles, after which each output must be settled at the
value of its inversion count. It then shifts a leading one and random bits,
the longest chain plus 64 bits in all, followed by zeros. The cycle at which
the leading one appears is the counted length, which must equal the
expected length, and every pattern bit must return after that many cycles.

The testbench then leaves shift twice. Each time it loads a one into every
scan flop, which takes alternating bits because every flop inverts, and
``scan_out`` must then be 0 on every chain. It stops ``scan_clk`` low, drops
``scan_en`` and then ``scan_mode`` with every clock stopped. The first time,
``rst_n`` is then held low for 40 ns with ``clk_core`` and ``pclk`` running,
and the core edges are counted from the first rising edge after ``rst_n``
rises. The second time, after a new load, both clocks start without a
pulse and the count begins at their first core edge. Without the pulse the
core reset synchronizer is already released, so the sequencer starts the
divider at edge 1 instead of edge 3, and the release comes two core edges
earlier.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Leaving shift
     - First ``ls_clk`` rise
     - Reset strobe taken
   * - with ``rst_n`` pulse
     - core edge 14
     - core edge 26
   * - without pulse
     - core edge 12
     - core edge 24

From the fall of ``scan_mode``, ``ls_clk`` is compared with its expected
level at each of its changes and at each falling core edge: low until the
first rise, then high for two core cycles in four. At each of the first four
rises the codes must be 4095, and ``ls_strobe`` must be low except at the
reset strobe. Because the netlist has no delays, ``ls_clk`` and the codes
change in one time step, so the testbench reads the values held at the
falling core edge before each rise. The run ends with ``BENCH PASS`` or
``BENCH FAIL``.
