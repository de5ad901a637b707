Derivative floorplan trials (runs floorplan_2x1_a and floorplan_2x1_b)
======================================================================

Two arrangements of the derivative's 2:1 outline (276.48 x 138.24 um, core
274.32 x 136.08 um) were taken through placement, the clock tree step and
global route with the flow of commits a2e3f66 and bca7e83 (the tree step's
divider-gate fix), from the block's synthesized netlist (SHA-256
``df8909d1...``), constrained at 889 ps, with scan flops, clock gates, 5%
derates and the locked uncertainties in. Each ran with 3 threads in its own
build folder (``make LAYOUT=2x1 grt BUILD_DIR=build/ltm_2x1_facing`` and
``... BUILD_DIR=build/ltm_2x1_staggered LAYOUT_CONFIG=flow/config_2x1_staggered.mk``).
Pins were found by the pin placer within each interface's span
(``flow/pin_regions.tcl``).

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Curve groups
     - Statistics macros
     - Free edge span for the pixel output
   * - floorplan_2x1_a (facing)
     - both at the east end, the south group R180/MX flush south and the
       north group MY/R0 flush north, so that all read pins face one middle
       band of 42.5 um
     - north-west, beside the north group, MY
     - south-west
   * - floorplan_2x1_b (staggered)
     - south group at the west end, north group at the east end; they
       overlap by 64 um along the band
     - north-west, MY
     - south-east

Worst setup slack by class at placement
---------------------------------------

Slow corner, 889 ps, placement estimate (``make path-classes``), in ps, with
the block's release 1.7 placement (run hold_17, laid out at 800 ps) read at
889 ps beside them.

.. list-table::
   :header-rows: 1

   * - Class
     - floorplan_2x1_a
     - floorplan_2x1_b
     - block at 889 ps
   * - curve read (816 bits from the macros)
     - +547.6
     - +543.8
     - +544.3
   * - apply datapath
     - +44.8
     - +59.4
     - +110.3
   * - crossings
     - +146.9
     - +128.0
     - +213.5
   * - macro inputs
     - +345.8
     - +280.3
     - +318.7
   * - ports
     - +306.9
     - +391.3
     - +379.3
   * - gate enables
     - +315.0
     - +236.1
     - +281.5
   * - macro outputs
     - +1366.6
     - +670.0
     - +715.2
   * - other
     - +188.6
     - +204.4
     - +194.6

The curve read row is that of the path classes of release 1.8, which read
each end's worst path only. By the class of release 1.8.1 (each capture
register's worst path from a curve macro's read data), the same placed
databases read +531.7 ps (a), +527.3 ps (b) and +514.1 ps (the block at
889 ps), so the two arrangements still differ by 4.4 ps (run record
curve_read_1).

No class misses in either. The block's apply figure is higher because its
placement was repaired at 800 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - floorplan_2x1_a
     - floorplan_2x1_b
     - block (release 1.7)
   * - overflow of the first routes (tracks on gcell edges)
     - 27,343 on 12,294
     - 30,300 on 12,989
     -
   * - overflow at the end of global route (tracks)
     - 3
     - 1
     - 5
   * - usage of all layers
     - 13.1%
     - 14.8%
     -
   * - M4 and M6 usage
     - 20.4% and 20.6%
     - 24.5% and 25.7%
     -
   * - wire length
     - 376,164 um
     - 416,385 um
     - 445,220 um

Placed clock estimate
---------------------

After the tree step, placement parasitics, slow corner (``make clock-table``
on the tree stage's layout), in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - floorplan_2x1_a
     - floorplan_2x1_b
   * - clk_core min / mean / max, skew
     - 251.9 / 295.1 / 317.6, 65.6
     - 306.2 / 323.5 / 367.6 (over 350), 61.3
   * - clk_half skew
     - 35.6
     - 23.2
   * - clk_quarter skew
     - 72.2
     - 75.4
   * - crossings, clk_core to clk_quarter
     - -51.1 to +45.4
     - -74.4 to +22.1
   * - trunk ends over 70 ps at this estimate
     - 14
     - 7

Choice
------

Arrangement a, the facing one. Its clock tree stays within the limit, with
its latest clk_core sink 50 ps earlier than b's. It routes with 10% less wire
and fewer first-route overflows, and it keeps M4 and M6 below b's use. The
curve read is equal in both (the read buses run about one macro height into
the band either way). Arrangement b's better apply figure (+59.4 against
+44.8 ps) is placement slack that both keep. The 14 trunk ends over the aim
at this estimate are taken up by the tree step on the chosen layout.
