Crinoline-LTM interface
=======================

This document specifies what is seen at every port and register of the
illumination and local tone-mapping unit ``ltm``. The testbench and the
reference model are written from it. Sizes are given for ``ZONE_COLS`` = 32
where they depend on the parameter.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 1.125 GHz (0.889 ns).
   * - ``rst_n``
     - in
     -
     - Reset of the core, half and quarter domains, active low, asserted
       asynchronously.
   * - ``pix_in_valid``
     - in
     - clk_core
     - A pixel is presented in this cycle.
   * - ``pix_in_sof``
     - in
     - clk_core
     - The pixel is the first of a frame.
   * - ``pix_in_eol``
     - in
     - clk_core
     - The pixel is the last of a line.
   * - ``pix_in_r/g/b[11:0]``
     - in
     - clk_core
     - Pixel color components.
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - clk_core
     - Output pixel and its flags, copied from the input pixel.
   * - ``pix_out_r/g/b[11:0]``
     - out
     - clk_core
     - Output color components after the local gain.
   * - ``ls_clk``
     - out
     -
     - Capture clock of the light-source driver, quarter rate, 50% duty.
   * - ``ls_strobe``
     - out
     - ls_clk
     - New codes are valid, high for one ``ls_clk`` period.
   * - ``ls_code_r/g/b[11:0]``
     - out
     - ls_clk
     - Source current codes per color, 4095 is full current.
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     -
     - Reset of the register file, active low, asserted asynchronously.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - pclk
     - APB4 requester signals.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB4 completer signals.
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 200 MHz.
   * - ``scan_mode``
     - in
     -
     - Selects ``scan_clk`` at every clock root. Changes only with all clocks
       stopped.
   * - ``scan_en``
     - in
     - scan_clk
     - Scan shift enable.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Scan chain inputs and outputs, 16 chains.

In functional mode ``scan_mode`` and ``scan_en`` are 0.

Pixel stream
------------

A pixel is transferred in every ``clk_core`` cycle in which ``pix_in_valid``
is high. There is no back pressure. Gaps of any length are allowed inside and
between lines.

Every transferred pixel leaves on the pixel output exactly 16 core cycles
later: a pixel sampled at core edge *n* is driven on ``pix_out_*`` from core
edge *n* + 16, with ``pix_out_valid`` high for that one cycle. The flags
``pix_out_sof`` and ``pix_out_eol`` are copies of the input flags. In cycles
without an output pixel ``pix_out_valid`` is 0 and the other outputs are 0.

The pixel input is closed after ``rst_n``. Pixels presented while it is closed
are discarded and produce no output. It opens at the first ``pix_in_sof`` that
arrives after the core domains have left reset and have received the complete
configuration from the register file (see `Resets`_). The pixel with that
``pix_in_sof`` is the first to be accepted.

Position
~~~~~~~~

The input stage gives every accepted pixel a position. The pixel that carries
``pix_in_sof`` is at x = 0, y = 0, zone column 0, zone row 0, and offsets
``xz`` = 0 and ``yz`` = 0 inside its zone. After each pixel:

- If it carries ``pix_in_eol``, x and ``xz`` return to 0 and the zone column
  to 0. y increments (saturating at 4095). ``yz`` increments, and when it was
  ``ZONE_H`` - 1 it returns to 0 and the zone row increments, saturating at 15.
- Otherwise x increments (saturating at 4095). ``xz`` increments, and when it
  was ``ZONE_W`` - 1 it returns to 0 and the zone column increments,
  saturating at ``ZONE_COLS`` - 1.

Frames
~~~~~~

A frame starts at a pixel with ``pix_in_sof``. It ends after the pixel that
carries ``pix_in_eol`` on line y = ``HEIGHT`` - 1, or just before the next
pixel with ``pix_in_sof``, whichever comes first. ``HEIGHT`` - 1 is taken in
12 bits, so the line is 4095 when ``HEIGHT`` is 0.

A frame is *counted* when it starts while the statistics are free. The
statistics are reserved from the end of a counted frame until the solver has
finished with them (curves, codes and status written). A frame that starts
while they are reserved is *skipped*: none of its pixels are counted, its end
starts nothing, and the event sets ``STATUS.FRAME_SKIPPED``.

A pixel of a counted frame is counted in the statistics if it lies before the
frame end and x < ``WIDTH``. Pixels after the frame end and before the next
``pix_in_sof`` are not counted. Every accepted pixel, counted or not, passes
through the apply pipeline.

A counted frame is *complete* when it ended at the ``pix_in_eol`` of line
``HEIGHT`` - 1 and every one of its lines held exactly ``WIDTH`` pixels, the
last of them carrying ``pix_in_eol``. Otherwise it is *broken*: a line that
ended early, a missing ``pix_in_eol`` (the line runs on past ``WIDTH``), or a
``pix_in_sof`` before the last line. At the end of a complete frame the solver
runs in full. At the end of a broken frame it only clears the histogram: the
currents, the global gain, the curves and the codes are kept, no strobe is
sent, ``FRAME_COUNT`` does not advance, and ``STATUS.FRAME_BROKEN`` is set.

A frame that ends at a ``pix_in_sof`` always starts a skipped frame, because
its statistics are still reserved when the new frame starts.

The configuration is taken into the active (shadow) copy at the start of each
counted frame, from the last configuration that the core domains received.
All pixels of the frame, the one with ``pix_in_sof`` included, use the new
copy. A skipped frame keeps the active copy.

Blanking
~~~~~~~~

The shortest supported vertical blanking, from the last pixel of a complete
frame to the next ``pix_in_sof``, is ``VBLANK_MIN`` = 24,576 core cycles
(21.8 us, 6,144 quarter cycles) at every supported ``ZONE_COLS``. The solver
needs less than this, so the next frame is counted and is shown with the new
curves. A frame that starts within 64 core cycles of the end of a counted
frame is always skipped. Between these two bounds either outcome can occur.
There is no minimum horizontal blanking.

The configuration must satisfy ``WIDTH`` = ``ZONE_COLS`` x ``ZONE_W``,
``HEIGHT`` = 16 x ``ZONE_H``, ``ZONE_W`` >= 4 and ``ZONE_H`` >= 2. Other
values leave the statistics of complete frames undefined, while pixel output
and every status and reset rule still hold.

Processing
----------

The block applies a gain to each pixel from curves that the solver computes
from the statistics of the previous counted frame. The functions below are
exact integer definitions; ``>>`` truncates, and ``>>>`` is an arithmetic
(flooring) shift of a signed value.

Statistics
~~~~~~~~~~

For each counted pixel, *m* = max(R, G, B).

- Histogram: bin *m* >> 4 (256 bins of 16 codes) counts the pixel.
- Frame peaks: the largest R, G and B of the frame, separately.
- Zone statistics for the pixel's zone (row, column): ``sum`` adds *m*,
  ``peak`` is the largest *m* (12 bits), ``bright`` counts pixels with *m* >=
  ``BRIGHT_THR``. ``sum`` and ``bright`` hold the largest legal zone,
  (4095 / ``ZONE_COLS``) x 255 pixels, exactly: 27 and 15 bits at
  ``ZONE_COLS`` = 32, 28 and 16 bits at 24 to 31.

All counts start from zero for each counted frame.

Solver
~~~~~~

At the end of a complete frame, with ``SOLVE_EN`` = 1:

1. White level. ``b`` is the largest bin such that the bins ``b`` to 255
   together hold at least ``CLIP_COUNT`` pixels, or 0 if no bin qualifies.
   *L* = min(4095, 16 x (``b`` + 1)).
2. Current targets for each color c: *t*\ :sub:`c` =
   max(``MIN_LEVEL``, min(*L*, peak\ :sub:`c`)).
3. Slew filter on the current codes (13-bit signed arithmetic): with
   *d* = *t*\ :sub:`c` - *cur*\ :sub:`c` and *s* = *d* >>> ``SLEW_SHIFT``,
   *cur*\ :sub:`c` = *cur*\ :sub:`c` + *s*, except that *s* = 1 where
   *d* > 0 and *s* = 0. A current therefore reaches its target from either
   side. This is the rule from release 1.5, made by a metal-only change
   (the specification, section Metal-only changes). Releases up to 1.4
   keep *s* = 0 there, so a rising current stops up to
   2\ :sup:`SLEW_SHIFT` - 1 codes below its target. ``SLEW_SHIFT`` = 0,
   falling and equal codes, the solve schedule and the solve time are the
   same in both.
4. Global gain, unity 4096: *G* = min(``GAIN_MAX``, 16773120 /
   max(*cur*\ :sub:`r`, *cur*\ :sub:`g`, *cur*\ :sub:`b`, 1)), with 16773120
   = 4095 x 4096.
5. Base gain, unity 1024: *B* = *G* >> 2.
6. For every zone (r, c):

   - *avg* = min(4095, (``sum`` x ``AVG_RECIP``) >> 24)
   - *lift* = ((``DARK_LEVEL`` - *avg*) x ``LIFT_GAIN``) >> 8 if *avg* <
     ``DARK_LEVEL``, else 0
   - *dim* = (``bright`` x ``BRIGHT_WEIGHT``) >> 8
   - *g* = min(4095, max(0, *B* + *lift* - *dim*))
   - *g* = min(*g*, LIMIT[(``peak`` + 255) >> 8])
   - knot *k* = min(*g*, LIMIT[*k*]) for *k* = 0 to 16

   LIMIT[0] = 4095 and LIMIT[*k*] = min(4095, 16380 / *k*) for *k* >= 1. The
   table keeps *v* x gain within full scale at each knot input *v* = 256 *k*:

   .. list-table::
      :header-rows: 1

      * - k
        - 0-4
        - 5
        - 6
        - 7
        - 8
        - 9
        - 10
        - 11
        - 12
        - 13
        - 14
        - 15
        - 16
      * - LIMIT
        - 4095
        - 3276
        - 2730
        - 2340
        - 2047
        - 1820
        - 1638
        - 1489
        - 1365
        - 1260
        - 1170
        - 1092
        - 1023

7. The curves of all zones are written, then the codes *cur*\ :sub:`c` go to
   ``ls_code_*`` with one ``ls_strobe``, ``LS_CODE_*``, ``GLOBAL_GAIN`` and
   ``WHITE_LEVEL`` take *cur*\ :sub:`c`, *G* and *L*, and ``FRAME_COUNT``
   increments.

With ``SOLVE_EN`` = 0 the solver treats every frame as broken.

After ``rst_n`` the currents are 4095, *G* is 4096, *L* is 4095, and the
curve store holds no valid curve.

Apply
~~~~~

For each accepted pixel with zone row *r*, zone column *c*, offsets ``xz``,
``yz`` and *m* = max(R, G, B):

- Neighbours: *c'* = *c* + 1 and *wx* = (``xz`` x ``RECIP_X``) >> 8, except
  in the last zone column, where *c'* = *c* - 1 and *wx* = 0. Likewise *r'*
  = *r* + 1 and *wy* = (``yz`` x ``RECIP_Y``) >> 8, except in zone row 15,
  where *r'* = 14 and *wy* = 0. *wx* and *wy* are limited to 255.
- Curve value at *m*, for each of the curves of zones (r, c), (r, c'),
  (r', c), (r', c'), with *i* = *m* >> 8 and *f* = *m* & 255:
  *q* = (knot[*i*] x (256 - *f*) + knot[*i* + 1] x *f* + 128) >> 8.
- Blend: *top* = (*q*\ :sub:`rc` x (256 - *wx*) + *q*\ :sub:`rc'` x *wx* +
  128) >> 8, *bottom* likewise from row *r'*, and *gain* = (*top* x (256 -
  *wy*) + *bottom* x *wy* + 128) >> 8.
- *gain* = 1024 while ``APPLY_EN`` = 0 or while the curve store holds no
  valid curve.
- Each output color: min(4095, (in x *gain* + 512) >> 10).

A curve becomes valid for the whole store when the first complete solve after
``rst_n`` has written all of them. The apply pipeline takes ``APPLY_EN``,
``RECIP_X`` and ``RECIP_Y`` with the pixel that starts a counted frame, so a
pixel in flight keeps the values of its own frame.

Curve updates
~~~~~~~~~~~~~

The solver writes each zone's curve into the curve store. Reads by the apply
pipeline have priority. A write waits only while the pixel in that cycle reads
the macro that holds the curve, and ``STATUS.CURVE_LATE`` is set when a write
waits. A pixel that reads the bank's other macro, or takes the bank's kept
word (the specification, section Memory clock gating), lets the write go, so
pixels in every cycle of the blanking do not hold the curves back. Each curve
is written whole, so a pixel sees either the old or the new curve of a zone,
never a mix. At the supported
blanking every write lands in blanking, the first pixel of the next frame sees
only new curves, and the outputs follow the functions above. When a frame is
shown while curves change (a skipped frame after a short blanking), which
curve each pixel used is not specified.

Light-source output
-------------------

``ls_clk`` runs at the quarter rate with 50% duty cycle. The codes and the
strobe change only at the quarter-clock edge before an ``ls_clk`` rising edge
and are sampled by the driver at that rising edge. ``ls_strobe`` is high for
exactly one ``ls_clk`` period for each set of new codes.

``ls_clk`` is low while ``rst_n`` is low, until the quarter domain has left
reset, and while ``scan_mode`` is high. The first ``ls_clk`` rising edge after
reset carries ``ls_strobe`` low and the reset codes (4095 on each color). One
strobe with the reset codes follows within 8 quarter cycles after the quarter
domain leaves reset, before the pixel input opens, so the driver leaves
whatever it held before the reset.

Register file
-------------

APB4 with one wait state: in every transfer ``apb_pready`` is 0 in the first
access cycle and 1 in the second, so a transfer takes three ``pclk`` cycles
from setup. ``apb_pprot`` is ignored. Writes honour ``apb_pstrb`` by byte.
Read data is driven only while ``apb_pready`` is 1 in a read, and is 0
otherwise. An access to an address not listed below completes with
``apb_pslverr`` = 1; a read returns 0 and a write changes nothing. Writes to
read-only registers and to read-only fields are ignored without an error.
``apb_paddr[1:0]`` is ignored.

While the register file is in reset (``presetn`` low and for 3 ``pclk``
cycles after it rises) ``apb_pready`` is held at 0, so a transfer started then
is extended until the register file is out of reset. ``apb_pready`` is then 1
in the fourth ``pclk`` cycle after ``presetn`` rises, so the transfer completes
at the fourth rising edge of ``pclk``, and a write that completes there takes
effect.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 43 20

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identifier
     - 0x4C544D01
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``APPLY_EN``, [1] ``SOLVE_EN``
     - 0x00000003
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - [11:0] ``WIDTH``, [27:16] ``HEIGHT``
     - 0x08700F00
   * - 0x00C
     - ``ZONE_SIZE``
     - RW
     - [8:0] ``ZONE_W``, [23:16] ``ZONE_H``
     - 0x00870078
   * - 0x010
     - ``ZONE_RECIP``
     - RW
     - [15:0] ``RECIP_X``, [31:16] ``RECIP_Y``
     - 0x01E50222
   * - 0x014
     - ``AVG_RECIP``
     - RW
     - [19:0] ``AVG_RECIP``
     - 0x0000040B
   * - 0x018
     - ``LEVELS``
     - RW
     - [11:0] ``BRIGHT_THR``, [27:16] ``MIN_LEVEL``
     - 0x01000E00
   * - 0x01C
     - ``CLIP_COUNT``
     - RW
     - [23:0] ``CLIP_COUNT``
     - 0x00002066
   * - 0x020
     - ``TONE``
     - RW
     - [11:0] ``DARK_LEVEL``, [23:16] ``LIFT_GAIN``, [31:24]
       ``BRIGHT_WEIGHT``
     - 0x02400400
   * - 0x024
     - ``GAIN``
     - RW
     - [13:0] ``GAIN_MAX``, [18:16] ``SLEW_SHIFT``
     - 0x00022000
   * - 0x040
     - ``STATUS``
     - RO, W1C
     - [0] ``CURVES_VALID``, [1] ``SOLVER_BUSY``, [2] ``INPUT_OPEN`` (RO);
       [8] ``FRAME_SKIPPED``, [9] ``CURVE_LATE``, [10] ``FRAME_BROKEN``
       (sticky, write 1 to clear)

       ``SOLVER_BUSY`` is 1 while the solver holds the statistics of a
       counted frame, in a full solve or in the histogram clear of a broken
       frame.
     - 0x00000000
   * - 0x044
     - ``FRAME_COUNT``
     - RO
     - [15:0] complete solves since ``rst_n``, wrapping
     - 0x00000000
   * - 0x048
     - ``LS_CODE_RG``
     - RO
     - [11:0] red code, [27:16] green code
     - 0x0FFF0FFF
   * - 0x04C
     - ``LS_CODE_B``
     - RO
     - [11:0] blue code, [29:16] ``GLOBAL_GAIN``
     - 0x10000FFF
   * - 0x050
     - ``WHITE_LEVEL``
     - RO
     - [11:0] *L* of the last complete solve
     - 0x00000FFF

Unused bits read as 0. The reset values of ``ZONE_SIZE``, ``ZONE_RECIP`` and
``AVG_RECIP`` follow from ``ZONE_COLS``: ``ZONE_W`` = 3840 / ``ZONE_COLS``,
``RECIP_X`` = 65536 / ``ZONE_W``, ``RECIP_Y`` = 65536 / ``ZONE_H`` and
``AVG_RECIP`` = 2\ :sup:`24` / (``ZONE_W`` x ``ZONE_H``), each truncated. The
values above are for 32 columns.

The register values reach the core domains in one transfer of the whole
configuration after each write. With no reset active, each write reaches the
core domains within 8 ``pclk`` cycles plus 8 core cycles after it completes,
also when it arrives during a transfer. The core domains use a received
configuration from the next counted frame start.

The read-only status registers show core-domain state that is at most
12 ``pclk`` cycles old. After ``presetn`` rises they show core-domain state
again within 12 ``pclk`` cycles. A status event that occurred in the core
domains is set in ``STATUS`` within 12 ``pclk`` cycles and is not lost, except
that an event that occurs while the register file is in reset can be lost.
The event of ``FRAME_SKIPPED`` occurs at the ``pix_in_sof`` of the skipped
frame, that of ``FRAME_BROKEN`` at the end of the broken frame, and that of
``CURVE_LATE`` when a curve write first waits. A write of 1 to a sticky bit in
the same cycle in which an event sets it leaves the bit set.

Resets
------

``rst_n`` and ``presetn`` are independent. Each is asserted asynchronously and
released synchronously inside the block.

``rst_n``
   While ``rst_n`` is low the core domain is reset on every core edge and the
   divider is stopped, so ``clk_half`` and ``clk_quarter`` have no edges after
   the first core edge that samples the reset, and ``ls_clk`` is low. A
   divided edge on that first core edge already sees its domain in reset. ``pix_out_valid`` is 0 and the pixel input is closed.
   After ``rst_n`` rises, the reset sequencer starts the divider and releases
   all three domains together once the half and quarter domains have had at
   least two edges each, on the core edges given below. The register file
   notices the reset, stops any configuration transfer, and sends the whole
   configuration again after the core domains are out of reset. The register
   file keeps its values and stays usable throughout. Its status registers
   return to their reset values. Histogram memories are cleared before the
   pixel input opens, so no count from before the reset survives.

``presetn``
   The register file returns to its reset values and its status bits clear.
   The core domains abandon any transfer in progress, keep running with the
   configuration they hold, and take the reset values at the next counted
   frame start after the register file has sent them. Pixels, statistics and
   the light-source outputs are not disturbed.

Minimum lengths: ``rst_n`` must stay low for at least 4 ``pclk`` cycles and 16
core cycles (40 ns), ``presetn`` for at least 4 ``pclk`` cycles and 16 core
cycles. These cover the reset synchronizers, the crossing of each reset into
the other clock for the configuration and status transfers, and the reset
sequencer. Both clocks must run during a reset.

The release after ``rst_n`` takes a fixed number of core edges, counted from
edge 1, the first rising edge of ``clk_core`` after ``rst_n`` rises. When
``rst_n`` rises inside the setup and hold window of a core edge, the reset
synchronizer can take one edge more, and every figure is then one edge later.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Event
   * - 3
     - The divider starts. ``clk_half`` rises at edges 4, 6, 8 and 10,
       ``clk_quarter`` at edges 6 and 10.
   * - 10
     - The sequencer releases the three domains. The core domain runs from
       edge 11, the half domain from edge 12 and the quarter domain from
       edge 14.
   * - 14
     - First ``ls_clk`` rising edge, with ``ls_strobe`` low and the codes at
       4095.
   * - 22
     - ``ls_strobe`` rises with the codes at 4095.
   * - 26
     - The driver captures the reset strobe at the fourth ``ls_clk`` rising
       edge, and ``ls_strobe`` falls.
   * - 266
     - The histogram clear (128 half cycles from edge 12) ends. A
       ``pix_in_sof`` sampled at this edge or earlier is ignored.
   * - 267
     - First edge at which a sampled ``pix_in_sof`` opens the pixel input.
       Its pixel leaves at edge 283.

The pixel input opens at the first ``pix_in_sof`` sampled at edge 267 or later
once the configuration has arrived from the register file. With ``presetn``
high, or released together with ``rst_n``, the configuration arrives by edge
48 at the specified clocks, so a ``pix_in_sof`` sampled at edge 267 opens the
input. The upper bound on the opening, with ``presetn`` high, stays 8
``pclk`` cycles plus 320 core cycles after ``rst_n`` rises.

Test
----

In scan shift, ``scan_mode`` = 1 and ``scan_en`` = 1. Every register except
the divider counter, the reset synchronizers, the reset sequencer and the
``ls_clk`` register is on one of 16 chains and shifts on ``scan_clk``. The
divider, the sequencer and the ``ls_clk`` register are held in their start
state while ``scan_mode`` is high, so the block leaves shift in the same state
as after ``rst_n``, with both divided clocks in phase and ``ls_clk`` low until
the quarter domain has left reset, whatever the chains held. A ``rst_n`` pulse
is expected after shift.

In capture, ``scan_mode`` = 1 and ``scan_en`` = 0. Every register then loads
its functional next value at each ``scan_clk`` rising edge, because the root
muxes pass ``scan_clk`` to the core domains and to the register file alike.
The reset sequencer holds the three core domains in reset while
``scan_mode`` is high, and ``ls_clk`` stays low. The register file runs on
``scan_clk`` exactly as on ``pclk``: an APB transfer clocked by ``scan_clk``
completes with one wait state, and a written register keeps its value after
``scan_mode`` falls, until it is written again or ``presetn`` is asserted.
The status registers show their reset values, because the core domains are
held in reset. Capture is not a timed mode, so its timing is not signed off
at any ``scan_clk`` frequency. As after shift, a ``rst_n`` pulse is expected
before the core clock runs again.
