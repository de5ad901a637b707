Crinoline-LTM 2:1 derivative: integration notes
===============================================

``ltm_2x1`` is the block ``ltm`` laid out again for a slot of 2:1 aspect: the
same function, RTL and synthesized netlist (SHA-256
``07d8a16da47f3eaf40ba06fef12eb4c550d222f8efbf7ac013817e0f46b33d5c``, the
block's), the same ports, clocks, modes and constraints, in an outline and
floorplan of its own. It is qualified at the block's grade only, with
``clk_core`` at 1.125 GHz (889 ps); its speed grade is not part of this
release. Everything that the block's integration manual (Crinoline-LTM
integration) says of clocks, resets, scan, the register interface and the
light-source outputs holds for the derivative, at the block's grade. These
notes give what differs: outline, pin places, supply, power, clock table and
views. Every figure names the run it comes from. Run layout_19 is the
derivative's layout of release 1.9 (final DEF SHA-256
``ea8b158ba51ec2f46fca5cd909e0b53458eb3c54586e6b1cba90e0740dc1ee91``), and
run signoff_19 signed it off at 889 ps with ``signoff/ltm_2x1.toml`` and
``--record``.

Outline and abutment
--------------------

The die is 276.480 x 138.240 um (38,220 um2), an aspect ratio of 2.000:1,
with the core 1.08 um inside the die on every side. The long edges face north
and south: the color pipeline abuts the north edge and drives the pixel
input, and the bit-plane formatter abuts the south edge and takes the pixel
output. The register interface and the light-source outputs leave on the west
edge and the test ports on the east edge, as on the block.

.. image:: layout_routed.png
   :width: 640
   :alt: routed layout of the 2:1 derivative, curve macros in two groups at the east end

The routed layout of run layout_19 (``make LAYOUT=2x1 picture-routed``)
shows the eight curve macros in two groups facing a middle band at the east
end and the statistics macros at the north-west. ``layout_placed.png``
beside these notes shows the placed layout.

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 26

   * - Edge
     - Neighbour
     - Ports
     - Span in layout_19 (um)
   * - north
     - color pipeline
     - ``pix_in_*``; ``rst_n``, ``clk_core``
     - x 36.3 to 54.2; x 124.4 and 140.1
   * - south
     - bit-plane formatter
     - ``pix_out_*``
     - x 60.8 to 86.1
   * - west
     - register bus, light-source driver
     - ``apb_*``, ``pclk``, ``presetn``, ``ls_*``
     - y 0.8 to 79.1
   * - east
     - test access
     - ``scan_*``
     - y 51.3 to 87.1

The eight curve macros stand in two groups at the east end, one flush with
the south core edge and one flush with the north core edge, with a band of
42.5 um between them; the histogram and zone-grid macros stand on the north
edge at the west end (specification, section Floorplan of the 2:1
derivative). Signals are routed on M2 to M7, with M1 for pin access; M8 and
M9 carry only the supply mesh. What is left free over the block for the
chip's own routing is given by the derivative's abstract
(``views/ltm_2x1/ltm.lef``).

Pins
----

The pins were found by the pin placer within each interface's span on the
derivative's own placement and then fixed (``flow/pin_places_2x1.tcl``);
they do not follow the block's pin table.

.. include:: pins.rst

Pin slacks
~~~~~~~~~~

The slack at every signal pin in ``func``, setup at SS and hold at FF at
889 ps, is in ``doc/ltm_2x1/pin_slacks.rst`` (run signoff_19, ``make
LAYOUT=2x1 pin-slacks``), on the derivative's own hand-off constraints. The
worst setup slack at a pin is 366.0 ps at ``pix_in_r[9]`` and the worst hold
slack 4.3 ps at ``apb_pwdata[12]``.

Supply
------

``VDD`` and ``VSS`` are the only supply pins: 13 vertical M9 stripes each,
1.6 um wide at a pitch of 21.6 um, ending 1.071 um inside the north and south
die edges (supply table under `Pins`_). The grid has the block's structure:
standard-cell rails, M5 and M6 straps, an M8 and M9 mesh, and the curve
macros' own straps over both groups. The chip's grid must connect to every
stripe.

Run signoff_19 measured the static drop from the M9 stripes, fed as ideal
sources, to the cells with the workload at 889 ps and the macro power of the
limits (4.0, 1.5 and 1.0 mW per curve, histogram and grid macro): 6.56 mV
(0.94% of 0.7 V) on ``VDD`` and 6.58 mV (0.94%) on ``VSS``, within the 3% a
rail that the specification allows. The drop in the chip's grid up to the M9
stripes comes on top.

The same sign-off gives the derivative's power at TT on the workload at
889 ps, by group of cells (``make LAYOUT=2x1 power-split``), beside the
block's at the same grade (run signoff_19):

.. list-table::
   :header-rows: 1

   * - Group
     - Derivative (mW)
     - Block at 889 ps (mW)
   * - macros, stated by the limits
     - 37.000
     - 37.000
   * - macros, their views
     - 3.482
     - 3.483
   * - flops and latches
     - 4.076
     - 4.098
   * - clock tree and gates
     - 1.800
     - 1.742
   * - other logic
     - 1.327
     - 1.456
   * - spare cells
     - 0.001
     - 0.001
   * - total
     - 47.686
     - 47.780

The target of release 1.8 was the block's figure of run hold_17 (47.740 mW)
plus 0.5 mW, 48.24 mW.

Clocks
------

The clock ports, the divided clocks, ``ls_clk`` and the constraints are the
block's, at 889 ps. The clock root and divider stand at the die centre, about
69 um from the ``clk_core`` pin. The clock table of run signoff_19
(``doc/ltm_2x1/clock_table.rst``, ``make LAYOUT=2x1 clock-tables-doc``) gives,
at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay (ps)
     - Skew (ps)
     - Limits (ps)
   * - ``clk_core``
     - 249.3 to 279.0
     - 29.7
     - 350, 80
   * - ``clk_half``
     - 258.1 to 280.4
     - 22.3
     - 420, 80
   * - ``clk_quarter``
     - 220.5 to 286.8
     - 66.3
     - 420, 80
   * - ``pclk``
     - 283.2 to 285.9
     - 2.7
     - none

Crossings among the synchronous clocks lie within -53.8 and +34.4 ps at SS,
no clock trunk end is over the tree's slew aim of 70 ps (worst 57.4 ps), and
the macro clock pins lie within -7.1 and +16.6 ps of their domain's mean at
SS. The clock-pin slew at TT is at most 60 ps, which the sign-off's
``clocks`` check holds.

Views
-----

``make LAYOUT=2x1 handoff`` builds the derivative's views into
``build/ltm_2x1/handoff``, and ``make LAYOUT=2x1 views`` copies the abstract
and the Liberty models to ``views/ltm_2x1``. They are the derivative's own,
written from its layout at 889 ps; the block's views and constraints do not
serve it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - merged layout of the routed derivative with the kit's cells
   * - Verilog netlists
     - the routed derivative
   * - SPEF
     - parasitics at SS and FF, by the sign-off's extraction
   * - SDC
     - ``ltm_func_889.sdc`` and ``ltm_shift_889.sdc``: the block's
       constraints at 889 ps, with each port budget's reference register the
       one nearest the mean arrival of the derivative's own tree
   * - LEF abstract
     - outline, pins and routing obstructions
   * - Liberty timing models
     - the derivative at SS and FF, each for ``func`` and ``shift``, at
       889 ps, written one corner a session

The Liberty check (``make LAYOUT=2x1 liberty-check``, run release_13)
timed every port through the models in a top and flat with the derivative's
hand-off constraints at 889 ps: the largest difference was +0.7 ps at SS and
+0.8 ps at FF, within its 5 ps limit.

Known limits
------------

The derivative is qualified at 1.125 GHz only. Its macros have a typical view
only, so its timing figures and models are estimates, as the block's are; the
drop figures assume ideal sources at every M9 stripe; and only functional
mode and shift are constrained, as on the block (Crinoline-LTM integration,
section Known limits).
