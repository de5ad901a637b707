First routed layout
===================

The first layout of ``ltm`` through routing, fill and GDS (route_1) was made
from the clock trees of ``cts_1.rst`` at commit 36e141f with its working tree
of 25 December 2026. Timing repair after the tree, after global routing and
the final report run at the slow and the fast corner (``CORNERS = slow
fast``), with a hold margin of 15 ps.

Global route
------------

Signals use M2 to M7, with M1 for pin access. Global routing left 56.4 ps
of setup slack after its repair and one gcell edge one track over its adjusted
capacity, with free tracks beside it. That edge is inside the 25% of tracks
that the platform keeps back, so no edge was short of real tracks, and
detailed routing was started at once. The tightest area, at (116, 16) um, lies
in the channel of curve bank 1, where the read buses leave the memories. The
global route was 416 mm long. The layouts after it (final_2) had four such
edges, each with free tracks.

Detailed route and final stage
------------------------------

Detailed routing ended with no violation in under ten seconds. The final
stage wrote the DEF and the merged GDS, and its drop analysis ran with the
M8 and M9 resistances of ``flow/setrc.tcl``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - clk_core
     - 57.1
     - 30.5
     - 13.2
   * - clk_half
     - 241.5
     - 34.0
     - 12.4
   * - clk_quarter
     - 271.4
     - 28.4
     - 12.2
   * - ls_clk
     - 1244.2
     - 91.0
     - 53.6
   * - pclk
     - 3973.7
     - 35.8
     - 12.9

Hold repair after the tree inserted 6,119 buffers, and 2,031 more after
global routing. Most sit on scan paths from a flop's output to the next
flop's SI pin, which have no logic. With the same settings (final_1) the
design area grew from 19,696 um2 at placement to 20,700 um2, and utilization
from 53% to 56%.

The router kept the trunks of the double-width rule at the least width, as
taper without the rule's spacing, on 296 um of seven nets, because the layers'
width tables hold no double width. That led to the rule of double spacing
alone that ``cts_1.rst`` describes, which routed with no taper but at pins.

Not checked
-----------

The figures above are the flow's own. Sign-off of this layout is in
``signoff_1.rst``.
