Hold repair, scan order and the ECO stage
=========================================

The first full pass (release_1) carried 9,148 hold buffers for 8,993 flops.
Its chains were ordered by nearest neighbour before the clock trees existed,
and repair worked to a hold margin of 15 ps with both corners loaded in one
session. These runs looked for the cause and tried three fixes, each judged
on the routed layout by the number of hold buffers and by the timing of an
ECO round that sees one corner at a time.

Measurements on the release_1 layout
------------------------------------

Hold slack at FF after the tree (placement parasitics) and on the routed
layout (the sign-off's extraction), for endpoints within 25 ps of their limit
after the tree: the slack fell by 0.15 ps at the median, 4.0 ps at the 99th
percentile, 6.0 ps at the 99.9th and 8.9 ps at most. A margin of 15 ps was
therefore far more than routing takes.

With one corner loaded, the light-source outputs had +60 to +67 ps of hold
slack at FF, where the flow had strung 13 hold buffers on each of them. With
both corners loaded the forwarded ``ls_clk`` and the divided clocks take the
slow corner's latency up to their gates at the fast corner too, so the flow
repaired misses that the sign-off, one corner at a time, does not see.

On the routed layout the branches behind the unit clock gates reached their
registers up to 30 ps later at FF than their estimate after the tree (for
example 220.1 ps at ``u_zone/g_col[2]`` against 187.5 ps at the ungated
``u_zone/head_sum`` beside it, where the tree stage saw 320.0 and 318.1 ps at
SS). No margin applied before routing can follow that.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Hold buffers
     - Note
   * - release_1: nearest-neighbour chains, margin 15 ps, both corners
     - 9,148
     - 4,757 of the first 6,159 on scan links
   * - 1: chains ordered by clock leaf after the tree, margin 10 ps
     - 3,780
     - links launched more than 5 ps before their capture: 300 to 7
   * - 2: margin 4 ps, hold at the crossings and the light-source outputs
       left to an ECO round at FF alone
     - 3,696
     - 1,655 buffers still added at global route
   * - 3: no hold repair before routing; ECO rounds at FF in ``func`` and
       ``shift`` with extracted parasitics
     - 2,615
     - worst hold after the rounds +8.4 ps by the ECO's extraction
   * - final: as 3, each chain segment opening with the flop nearest its
       source
     - 2,621
     - the scan input buffer of chain 1 had driven a 240 um wire

The final layout keeps the order by leaf and the ECO stage. Its rounds
(``reports/eco.rpt``)::

   func FF, hold
     before  worst setup    324.1 ps, worst hold   -113.2 ps
     after   worst setup    324.1 ps, worst hold      8.1 ps
     1960 cells added, 0 resized
   shift FF, hold
     before  worst setup   2295.9 ps, worst hold    -28.7 ps
     after   worst setup   2295.9 ps, worst hold      8.2 ps
     649 cells added, 0 resized
   func SS, setup
     before  worst setup     89.9 ps, worst hold     25.0 ps
     nothing to repair
   shift SS, setup
     before  worst setup   2180.1 ps, worst hold      6.4 ps
     1 cells added, 0 resized

The hold buffers of the final layout sit on register inputs (1,717), scan
links (392), macro inputs (264), the light-source outputs (186) and gates in
front of registers (62). The largest groups are the curve write data between
clk_core and clk_half (409 buffers on 203 registers), the zone statistics
registers behind unit clock gates on scan links (about 330), and the paths
from the pclk configuration registers into the core, which shift mode times
with both trees on scan_clk (about 500).

Target
------

The aim of fewer than 1,500 hold buffers was missed by three different
attempts. The best, 2,615, is set by the skew that the built tree has at FF
once routed, chiefly between gated and ungated branches and between the
clk_core and clk_half trees, and by the shift-mode hold checks between the
pclk and core trees on register data inputs, which the kit's scan flop
times whatever the select. The miss stays open in ``signoff/pending`` and in
the README. A tree that balances gated branches at FF, or data-input hold
checks waived in shift under a proof, would be the next steps.
