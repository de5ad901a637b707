Four RTL defects and their tests (mends_19)
============================================

Four defects of release 1.8.1's RTL were mended at their cause in commits
a22ae71 (curve store, zone counters, configuration and snapshot gates) and
f9ef9fb (the ``ls_clk`` register off the scan chains). Each got a test of
the project's own verification, which was run on the RTL or netlist of
commit aa8f5d0 (release 1.8.1's, with later documents only) and seen to
fail, and then run on the mended sources and seen to pass.

Curve writes held off by blanking pixels
----------------------------------------

A pending curve write went only in a core cycle with ``rd_valid`` low, and
the apply pipeline raises ``rd_valid`` for every accepted pixel. Pixels in
every cycle of the vertical blanking therefore held off every write, and
the solve did not end while they lasted. A write now goes to its macro in
any cycle in which that macro is not read; a pixel that reads the bank's
other macro or takes the bank's kept word lets it go. ``ev_late``
(``STATUS.CURVE_LATE``) now marks a write that met a read of its own macro.

The testbench run ``blank_pixels`` drives the input of the defect (a frame
of 128 x 32 pixels, then pixels in every cycle for ``VBLANK_MIN`` + 200
cycles, then the next frame) and holds the strobe to ``VBLANK_MIN`` after
the frame end:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - aa8f5d0
     - ``BENCH FAIL 4283 errors``: first strobe 7,872 quarter cycles after
       the frame end, the next frame skipped and shown with the old curves
       (4,075 pixels at unity gain, 201 blanking pixels)
   * - mended
     - ``BENCH PASS``, both strobes about 1,210 quarter cycles after their
       frame ends

The ``frames`` run expected ``CURVE_LATE`` after a skipped frame that
streams through the solve, which the new rule no longer gives. It now
expects the strobe while that frame still streams, within ``VBLANK_MIN``
(1,209 and 1,210 quarter cycles), and fails on a copy with the old rule
(``no strobe while the skipped frame streamed``). The new run
``curve_late`` streams two-pixel lines with ``ZONE_W`` = 1, which read one
macro of two banks in every cycle, and expects ``CURVE_LATE`` and no strobe
until the stream ends. It failed on a copy with ``ev_late`` tied to 0 and
on one whose writes ignore the reads, which every other run passed.

The curve store proof (``make curve-kept-proof``) compared the design with
a copy that reads on every ``rd_valid``, which the new rule makes different
on purpose. It now proves that every capture register holds the word that
its macro stored in the cycle of the request, that no macro is read and
written at one edge, and that a taken write goes to its own macro at its
address. Its fault run (writes leave the bank's valid bit set) fails on the
kept capture word; a copy whose writes ignore the reads failed on the write
assertions.

Zone counters at 24 and 30 columns
----------------------------------

The zone sum and bright count had 27 and 15 bits whatever ``ZONE_COLS``
was, which wrap for legal zones over 32,767 pixels at 24 and 30 columns.
They are now sized for the largest legal zone, 28 and 16 bits below 32
columns and unchanged at 32. The reference model had the same widths and
was mended with them (its test of a largest zone at 24 columns gave
43,300,522 against 177,518,250 before).

``make zone-cols-24`` runs two complete 4080 x 3088 frames at 24 columns
with zones of 170 x 193 pixels, then a line at 7:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - aa8f5d0
     - 8,160 pixel errors: every pixel at 7 leaves as 7 (zone sum
       134,324,140 and bright count 32,810 wrapped)
   * - mended
     - ``BENCH PASS``: 7 leaves as 4 (avg 4091, lift 1, zone gain 513) and
       as 0 (dim 1025, zone gain 23), in about 7 s

``ls_clk`` on leaving shift
---------------------------

``ls_clk_q`` was a scan flop, so the last shift pattern could leave a 1 in
it, and ``ls_clk`` rose as soon as ``scan_mode`` fell, with chain data on
``ls_strobe`` while the quarter domain was still in reset. The register now
stays off the chains, as the divider and the sequencer do; its RTL already
holds it at 0 while ``scan_mode`` is high and while the sequencer holds the
domain resets.

``make scan-shift`` now loads a 1 into every scan flop, leaves shift with
every clock stopped, and checks ``ls_clk`` with and without a ``rst_n``
pulse:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - placed, aa8f5d0
     - ``BENCH FAIL 2 errors``: ``ls_clk`` rose at core edge 0 in both
       variants, with ``ls_strobe`` at 1 from the chains
   * - placed, mended
     - ``BENCH PASS``: ``ls_clk`` low until core edge 14 after ``rst_n``
       (12 without the pulse), then four rises with the reset codes

``presetn`` into the configuration capture gate
-----------------------------------------------

``core_hold``, which ``presetn`` asserts through ``pclk_reset_core``
without a core edge, entered the enables of ``u_gate_cfg`` and
``u_gate_snap`` combinationally, so a fall of ``presetn`` inside a gate's
window could pass a runt pulse to the unreset ``cfg_*`` registers. Both
enables are now registers (``cfg_take``, ``snap_take``) one core edge after
the decision.

``make presetn-enables`` makes 400 configuration transfers, each ended by
a 40 ns ``presetn`` pulse placed 1 to 888 ps after a core edge, most in a
capture or snapshot cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - aa8f5d0
     - 296 errors: the enable changed away from a ``clk_core`` rise 200
       times at ``u_gate_cfg`` and 96 times at ``u_gate_snap``
   * - mended
     - ``BENCH PASS``: no such change, 2,021 received configurations each
       equal to one sent whole, in about 0.2 s

Not checked
-----------

- ``u_gate_hold``, the ``pclk`` gate of the hold register, takes
  ``rst_pclk`` and ``core_reset_pclk`` in its enable, both asserted without
  a ``pclk`` edge. A runt there can only reach a hold register that is
  loaded again before the next request (``cfg_dirty`` is set in reset), and
  the core side is held at once. This rests on reading the RTL, not on a
  run.
- ``presetn-enables`` runs no pixels, so it does not show that pixels,
  statistics and the light-source outputs are undisturbed by ``presetn``.
- ``curve_late`` compares no pixel after its solve, and ``blank_pixels``
  passed on the copy whose writes ignore the reads, so a lost curve write
  is seen only by the proof and by ``curve_late``'s status and strobe.
- ``ZONE_COLS`` = 30 and the largest legal zone (170 x 255 at 24 columns)
  were not simulated.
