Join nets of the slew filter's rising step
==========================================

Run joins_1 settles, before any other work on the change ``slew_rise``,
which nets of the rebuilt release 1.4 netlist the change joins. The base is
``build/ltm/results/6_final.v`` of the layout whose final DEF has the
SHA-256 ``a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe``.
``make eco-joins`` runs the search and the proof, ``make eco-joins-fault``
the proof's fault copy. Both take seconds.

Search
------

Synthesis kept no name inside the slew step: every net of the cone in
front of ``level_r``, ``level_g`` and ``level_b`` is numbered (``_16334_``,
``net742``),
so a name alone could not settle a join. ``flow/join_search.py`` reads the
netlist and the cells' functions, simulates the cone on 16,384 random
values of the registers that the slew function reads (code, level, minimum
level and shift) and compares every net, true and inverted, with the
function's intermediate values: target, difference, shifted step and sum,
bit by bit and colour by colour. The cone holds 680 nets; 144 of the 156
functions were found, on 176 nets::

   join_search: 680 cone nets, 144 of 156 functions found

The 12 functions not found are, for each colour, the difference's and the
sum's bit 0 and the two terms that the change adds (a rise with a zero
step, and step bits 11 to 1 all zero). Bit 0 of the difference is not a
net, because the adder at bit 0 takes the code's and the target's bit 0
directly.

Proof
-----

Each match rests on random values until it is proved. The search writes
the cone as a netlist with every candidate net as an output, and the
intermediate values as a reference over the same register inputs. The
equivalence checker proves the two equal in strict mode, every output for
every input (``tools/joins.mk`` gives the command)::

   join proof: EQUIVALENT (exit 0)

The fault copy gives the reference's ``step_r[0]`` the function of
``step_r[1]``, and the checker refuses it::

   join proof: NOT-EQUIVALENT (exit 1)
   join proof fault: the proof refuses step_r[0] taken for step_r[1]

Join nets
---------

``flow/spare_patch.py pick`` takes, for each function that the change needs,
the proved net of true polarity where one exists, and among those the one
with the fewest loads. The polarity says whether the net carries the
function or its inverse.

.. list-table::
   :header-rows: 1

   * - Function
     - Red
     - Green
     - Blue
   * - step bit 0, the adder's input
     - ``_16334_``
     - ``_16505_``
     - ``_16045_``
   * - step bits 11 to 1
     - ``_16348_`` to ``_16442_``
     - ``_16518_`` to ``_16611_``
     - ``_16063_`` to ``_16156_``
   * - difference bits 6 to 1
     - ``_16308_`` to ``_16324_``, bit 2 inverted
     - ``_16479_`` to ``_16495_``, bit 2 inverted
     - ``_16014_`` to ``_16032_``
   * - target bit 0
     - ``_16304_``
     - ``_16475_``
     - ``_16010_``
   * - code bit 0 (register output QN, inverted)
     - ``_00429_``
     - ``_00441_``
     - ``_00391_``

The full list with every net's loads is ``build/eco/slew_rise/joins/joins.tsv``.
Difference bit 0 is the target's bit 0 exclusive-or the code's bit 0, which
one XOR or XNOR spare forms.

Entry point
-----------

Step bit 0 exists as a net and enters the sum's bit 0 directly, so the +1
goes in there, in metal. In red, the step bit is driven by an AO32 and
read only by the two gates of the adder's bit 0, with the code's bit 0
(``net742``)::

   AO32x1_ASAP7_75t_L _35466_ (.A1(_16328_), .A2(net1573), .A3(net1573),
       .B1(net1574), .B2(_16333_), .Y(_16334_));
   AND2x2_ASAP7_75t_L _35467_ (.A(net742), .B(_16334_), .Y(_16335_));
   NOR2x1_ASAP7_75t_L _35468_ (.A(net742), .B(_16334_), .Y(_16336_));

Green (``_35615_`` to ``_35616_`` and ``_35617_``) and blue (``_35199_`` to
``_35200_`` and ``_35201_``) have the same form. The patch moves pin ``B``
of both loads onto the new bit, so no increment after the adder is needed
and the change fits the spares.

Slack
-----

The added gates lie on the quarter-rate path into ``level_*`` in state
``S_SLEW``. ``make level-slack`` on the base with the parasitics of its
sign-off run (signoff of the rebuilt base, ``build/signoff/final``) reads,
at SS in the functional mode::

   level slack: level_r at SS +1812.8 ps from u_solver/act_min_level_q[1]$_DFF_P_/QN
   level slack: level_g at SS +1810.8 ps from u_solver/act_min_level_q[1]$_DFF_P_/QN
   level slack: level_b at SS +1806.0 ps from u_solver/level_b[2]$_DFFE_PP_/QN

About 1.8 ns is far more than seven gate levels and a few tens of um of
wire take, so the mapping was fixed without timing it.

Mapping against the free spares
-------------------------------

Synthesis maps each colour's new bit, written as a module over its join
nets, onto the spare kinds alone (``make eco-patch``). The spares are
counted against the 13 groups within 40 um of the slew-filter registers,
all of them free on the base:

.. list-table::
   :header-rows: 1

   * - Kind
     - Red
     - Green
     - Blue
     - Total
     - Within 40 um
   * - ``inv``
     - 4
     - 4
     - 3
     - 11
     - 34
   * - ``nand``
     - 8
     - 8
     - 5
     - 21
     - 38
   * - ``nor``
     - 10
     - 10
     - 13
     - 33
     - 66
   * - ``xor``
     - 1
     - 1
     - 0
     - 2
     - 6
   * - ``xnor``
     - 0
     - 0
     - 1
     - 1
     - 7

Every kind fits within 40 um with room to spare, and the nearest spares
were then taken and routed (run slew_rise_1).
