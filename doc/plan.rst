=========================
Crombec-DCU specification
=========================

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster. It sits between the host SoC and a 1440x540 panel,
receives the host's RGB666 video with DE, HSYNC and VSYNC on a forwarded
57.6 MHz pixel clock, lays up to ``NUM_SLOTS`` overlay layers over every
pixel, and drives the panel with a delay that never changes. Overlays are
described by sixteen layer descriptors and held as images in 16 KB of on-chip
memory, both written by the host over SPI.

The chip is one flat sign-off level, ``crombec``, built in IHP SG13G2 with a
pad ring: ``crombec_top`` holds the 74 pads and ``crombec_core``, and
``crombec_core`` holds the logic and the ten SRAM macros. The core clock
``core_clk`` runs at 115.2 MHz, exactly twice the pixel rate, so one pixel
leaves every two core cycles.

Normal operation
================

The host is expected to do the following after power-up.

#. Hold ``rst_n`` low with ``trst_n`` low, release ``trst_n`` and then
   ``rst_n`` with ``core_clk`` running.
#. Write the frame size, the layer images and the shadow descriptors over
   SPI, then set ``CTRL.OVL_EN`` and ``CTRL.COMMIT``.
#. Send video. The part locks to it within a few pixels, passes it through
   unchanged until the first VSYNC, then loads the committed descriptors at
   that VSYNC and shows the overlays from the next frame on.
#. Update descriptors at any time in the shadow set and commit again; the
   change is seen from the next frame that starts after the commit is taken,
   never within a frame.

Units and data flow
===================

.. code-block:: text

   vin pads -> vin_capture -> elastic_buffer -> panel_timing -> carry
            -> blend stage NUM_SLOTS-1 ... blend stage 0 -> carry -> video_out -> vout pads
                           ^ slot NUM_SLOTS-1          ^ slot 0
   SPI -> spi_slave -> regfile -> binner -> list memories (2 x 512x64)
                            \-> fetch  -> slots <- crossbar <- image banks (8 x 512x32)
   TAP -> test_mode, mbist_mode, MBIST start / results -> mbist_ctrl -> 10 collars

Video path
----------

The video path is the only path with a latency limit. Every register on it
loads in every core cycle, so a pixel stays two cycles in each register.

``cdu_vin_capture`` (vin_clk)
   Registers ``vin_rgb``, ``vin_de``, ``vin_hsync`` and ``vin_vsync`` on the
   rising edge of ``vin_clk``, right behind the west pads.

``cdu_elastic_buffer`` (vin_clk to core_clk)
   Eight entries of 21 bits, written in every ``vin_clk`` cycle with a 3-bit
   Gray write pointer. The core side synchronises the pointer through two
   flip-flops per bit, on the rising edge of ``core_clk``, or on the falling
   edge when ``CTRL.PTR_NEGEDGE`` is set; the selected pointer is registered
   once more on the rising edge, because the falling-edge path leaves only
   half a cycle for the selection and the lock logic. Once the synchronised pointer has
   advanced four times in a row at intervals of exactly two core cycles, the
   buffer locks: the read phase is set to the cycle after the observed
   pointer change, and the read pointer to the synchronised pointer minus
   ``EB_OFFSET`` = 3. From then on the buffer reads one entry every second
   cycle into its read register, whatever the pointer does. The same phase
   drives ``vout_clk``, so the panel's clock and data never move apart.

   The occupancy (synchronised write pointer minus read pointer) is checked at
   each read. Outside 2 to 4 it sets ``STATUS.EB_RELOCK`` and the buffer
   relocks. Until the relock the outputs show blanking as in lost video, and
   pixels that arrive meanwhile are not shown. A pointer that has not moved
   for four core cycles is lost video: ``STATUS.VIDEO_LOST`` is set
   (``STATUS.EB_RELOCK`` may be set with it, for example when video stops
   right after a single missing pulse), the read register keeps its RGB and
   drives DE low and HSYNC and VSYNC at their inactive levels
   (``CTRL.HS_LOW``, ``CTRL.VS_LOW``), still every second cycle, and the
   buffer relocks when the pointer moves again. The pad-to-pad delay is the
   same after every lock (see `Latency`_).

``cdu_panel_timing``
   Counts pixels and lines from the read register. A line starts at a rising
   DE; the first active pixel of a line has ``x`` = 0. ``y`` = 0 is the first
   DE line after the VSYNC leading edge. Both count up to the frame size held
   in the active set (``FRAME``) and saturate beyond it. Sync polarity comes
   from ``CTRL.HS_LOW`` and ``CTRL.VS_LOW``; inside the core only the
   normalised (active high) levels are used. Timing is *locked* after the
   first VSYNC leading edge that follows reset, lost video or a relock of
   the elastic buffer. An edge counts
   only when both samples that form it come from running video, so leaving
   the forced inactive level of lost video is never taken for a VSYNC.

   The first wrong line of a frame (a DE length that differs from
   ``FRAME.WIDTH``, or a DE line beyond ``FRAME.HEIGHT``) sets
   ``STATUS.GEOMETRY``, once per frame: overlays are off and the overlay
   units are cleared until the next VSYNC leading edge. Lines are checked
   only while timing is locked.

``cdu_blend_stage`` x NUM_SLOTS
   Stage *i* of the chain blends slot ``NUM_SLOTS-1-i`` over the running
   pixel, so the bottom slot is blended first and slot 0 (the top layer) last.
   One core cycle per stage. See `Blend arithmetic`_.

``cdu_video_out``
   The output registers at the east pads, the ``vout_clk`` flip-flop on the
   falling edge of ``core_clk``, and the scan-out multiplexers behind the
   last register.

Overlay path
------------

The overlay path has no latency limit and is pipelined freely. It must
deliver each slot's pixel to its blend stage in the cycle in which the video
pixel arrives there.

``cdu_spi_slave``
   SPI mode 0 at up to 12 MHz. ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` pass
   two-flop synchronisers and are oversampled by ``core_clk``. ``spi_miso``
   is a tri-state pad, driven while the synchronised CS_N is low.

``cdu_regfile``
   Control, status, interrupt mask, the frame size and the sixteen layer
   descriptors, each in a shadow set (written by the host) and an active set
   (used by the binner and fetch). The active set is loaded from the shadow
   set in one cycle at the *load point* when ``CTRL.COMMIT`` is pending.
   Host reads return the shadow set, in two stages: the addressed
   descriptor's shadow words and the other registers' value are registered
   in the cycle after the request, and the word goes to ``bus_rdata`` with
   the ack a cycle later. Two read ports select one active descriptor each,
   for the binner and the fetch scheduler; each registers its descriptor a
   cycle after the select, and both units give it a select stage of their
   own. Each descriptor word's clock gate is enabled by a flop decoded from
   the bus request as it is registered.

``cdu_binner``
   Once per tile row, tests the sixteen active descriptors against each of
   the 23 tiles of the row, top layer (descriptor 15) first, and writes one
   list word per tile. It keeps at most ``NUM_SLOTS`` visible layers and stops
   below an opaque layer that covers the whole tile. See `Binning`_.

``cdu_fetch``
   For each tile span of each line, reads the tile's list word, and for every
   slot computes a span command: the covered x range and the source byte
   address of its first pixel. Owns the ping-pong selection of the list
   memories and starts the binner. See `Fetch and slots`_.

``cdu_crossbar``
   Connects the slots' word requests and the host port to the eight image
   banks by a fixed rotation, and returns read data to the slots.

``cdu_slot`` x NUM_SLOTS
   A span queue of three entries (active, ``span_last`` and the x range
   within the span), one parameter entry for the next active command, word
   requests, a word FIFO of five words, the unpacker and a three-stage pixel
   pipeline that stalls and serves as the pixel buffer (format, color key,
   effective alpha), and the output register read by its blend stage. The
   premultiplied color is formed over the pixel's two cycles by two
   multipliers. A command is taken when the span queue has room and the
   parameter entry is free.

Test
----

``cdu_tap``
   IEEE 1149.1 TAP, IR of 4 bits, reset by ``trst_n`` alone (see `Test
   access`_). Its test-mode outputs leave through kit buffers with fixed
   instance names, so that constraints can hold them by case analysis.

``cdu_mbist_ctrl`` and ``cdu_mbist_collar``
   March C- on all ten macros through their BIST ports, two groups of five,
   a sticky fail flag and a 16-bit MISR per macro.

Wrappers
--------

``cdu_sram_512x32``, ``cdu_sram_512x64``
   The macro, its input registers, its read register with the test bypass,
   and its clock gate. ``A_DLY`` and ``B_DLY`` where present are tied to 1,
   ``A_BM`` and ``A_BIST_BM`` tied high (whole-word writes).

``cdu_clock_gate``
   ``sg13g2_slgcp_1`` with ``SCE`` = ``scan_en``.

``cdu_sync``, ``cdu_reset_sync``
   Two-flop synchroniser; asynchronous assert, synchronised release.

``cdu_pad_in``, ``cdu_pad_out``, ``cdu_pad_tri``
   One kit I/O cell each: ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``,
   ``sg13g2_IOPadTriOut16mA``. Supply pads are placed in ``crombec_top``.

Pipeline and latency
====================

.. _Latency:

Cycles are core cycles counted from the elastic buffer's read register
(cycle 0). ``V[n]`` is the video register loaded *n* cycles after it.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - content
   * - 0
     - ``V[0]``, elastic buffer read register
     - RGB, DE, HSYNC, VSYNC, ``first`` (high in a pixel's first cycle)
   * - 1
     - ``V[1]``, align
     - adds ``x``, ``ov`` (overlay on for this pixel) from panel timing
   * - 2
     - ``V[2]``, carry west to centre
     - unchanged
   * - 3 to NUM_SLOTS+2
     - ``V[3+i]``, blend stage *i*
     - RGB blended with slot ``NUM_SLOTS-1-i``
   * - NUM_SLOTS+3
     - ``V[NUM_SLOTS+3]``, carry centre to east
     - unchanged
   * - NUM_SLOTS+4
     - output pad register
     - ``vout_rgb``, ``vout_de``, ``vout_hsync``, ``vout_vsync``

At ``NUM_SLOTS`` = 8 the output register is cycle 12, within the limit of 13.
Slot *k* reads the pixel event (``first``, ``x``, ``ov``) from the register
ahead of its stage's input, ``V[1+NUM_SLOTS-1-k]``, and loads its output
register at the end of the pixel's first cycle there, so its output is stable
for both cycles in which the pixel sits in ``V[2+NUM_SLOTS-1-k]``.

Pad to pad, a pixel sampled at the west pads on a ``vin_clk`` rising edge
reaches the read register 11 core cycles minus the phase of ``vin_clk``
behind ``core_clk`` later (10 cycles with ``CTRL.PTR_NEGEDGE`` set and a phase
under half a cycle), then takes ``NUM_SLOTS`` + 4 core cycles to the output
register. The read
phase is set from the observed pointer change, so the delay depends only on
where the board puts ``vin_clk`` relative to ``core_clk``. Where that phase
lies within about 1 ns of the sampling edge, the observed change can differ
by one cycle between starts; ``CTRL.PTR_NEGEDGE`` then moves the sampling by
half a core cycle, and it is kept across every relock because only ``rst_n``
clears it. The integration notes state the board's rule.

``vout_clk``
   A flip-flop on the falling edge of ``core_clk`` samples ``first`` of
   ``V[NUM_SLOTS+3]``. ``vout_clk`` therefore rises half a core cycle
   (4.34 ns) before the output register changes: the panel samples on that
   rising edge with 4.34 ns of hold and 13.02 ns of setup before delays.

Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - north pad, host reference
     - 8.6806 ns
     - everything but capture and TAP
   * - ``vin_clk``
     - west pad, forwarded pixel clock
     - 17.3611 ns
     - ``cdu_vin_capture``, elastic buffer write side
   * - ``tck``
     - north pad
     - 50 ns
     - ``cdu_tap``
   * - ``vout_clk``
     - ``core_clk`` / 2 on the east pad
     - 17.3611 ns
     - forwarded to the panel

``vin_clk`` is mesochronous to ``core_clk`` but is timed as asynchronous.

Resets
   ``rst_n`` asserts asynchronously and is released through a
   ``cdu_reset_sync`` in each of the ``core_clk`` and ``vin_clk`` domains. It
   resets every register of both domains, so no unit can be in reset alone
   except the ``vin_clk`` side, whose release waits for ``vin_clk`` edges.
   While the ``vin_clk`` side is in reset the write pointer does not move, so
   the core sees lost video. ``trst_n`` resets the TAP alone (see `Test
   access`_). In test mode both domains take their reset from ``vin_vsync``
   (low = reset), bypassing the synchronisers, so that ``rst_n`` can stay high
   and keep the SCAN instruction.

Crossings
   .. list-table::
      :header-rows: 1

      * - from
        - to
        - scheme
      * - elastic buffer Gray write pointer
        - core
        - two-flop synchroniser per bit
      * - elastic buffer entries
        - core read register
        - held words, read at a fixed offset behind the synchronised pointer
      * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
        - core
        - two-flop synchronisers
      * - ``rst_n``
        - core, vin
        - reset synchronisers
      * - ``test_mode``, ``mbist_mode``
        - core
        - static: set by an instruction, held for the whole test
      * - MBIST start (toggle)
        - core
        - two-flop synchroniser
      * - MBIST done
        - tck
        - two-flop synchroniser
      * - MBIST flags and signatures
        - tck
        - held words, captured only after the synchronised done

Clock tree budget
   The tree of ``core_clk`` is built to a skew of at most 0.40 ns at the
   slow corner and 0.20 ns at the fast corner, over the clock pins of every
   register that acts on the rising edge. A path at the slow corner loses
   0.26 ns to uncertainty, about 0.30 ns to 5% OCV on the tree's 3 ns, and
   about 0.65 ns to clock-to-output and setup, so 0.40 ns of skew leaves
   the logic 7.0 ns of the 8.68 ns period. The fast corner's delays are
   about 2.2 times shorter, so the same tree gives 0.2 ns there. Hold at
   the fast corner needs 0.05 ns of uncertainty and about 0.1 ns of OCV, so
   short paths such as a scan chain's Q to SCD, which take 0.2 ns, are safe
   only within one leaf or between leaves whose arrivals differ by less
   than 0.05 ns; the tree keeps a chain's neighbours on common leaves and
   hold repair pads the rest.

   The SRAMs' clock pins are placed 0.3 ns ahead of the registers' mean
   arrival at the slow corner, inside that window, because their read path
   is the longest in the core and their inputs need up to 0.9 ns of hold.
   The registers on the falling edge (``vout_clk`` and the negative-edge
   pointer synchroniser) act half a period away and are not counted.
   ``vin_clk`` is matched to the mean of ``core_clk`` within 0.1 ns at both
   corners, since scan shift and capture time the two together.

Modes
=====

Every mode's SDC creates ``core_clk``, ``vin_clk`` and ``tck``.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk (ns)
     - vin_clk (ns)
     - vout_clk
     - case analysis
   * - func
     - 8.6806
     - 17.3611
     - core_clk / 2
     - test_mode 0, mbist_mode 0
   * - shift
     - 40
     - 40, same edges
     - none
     - test_mode 1, vin_de 1
   * - capture
     - 40
     - 40, same edges
     - none
     - test_mode 1, vin_de free
   * - mbist
     - 8.6806
     - 17.3611
     - core_clk / 2
     - mbist_mode 1, test_mode 0

Port budgets: video in 1.0 to 7.0 ns after ``vin_clk`` (func, mbist); video
out 0 to 8.0 ns before ``vout_clk``'s sampling edge into 10 pF; ``tdi`` and
``tms`` 0 to 20 ns after ``tck`` rises; ``tdo`` valid 10 ns after ``tck``
falls; every port 0 to 16 ns in shift and capture. Setup is checked at
slow_1p08V_125C and hold at every corner, with 5% OCV, 0.26 ns setup and
0.05 ns hold uncertainty.

The specification leaves two figures open, which this plan fixes as follows. Every
crossing between clocks and every asynchronous pin (``rst_n``, ``trst_n``,
``spi_*``, ``irq``) is bounded to one core period, 8.68 ns, with no hold
check. ``irq``, ``spi_miso`` and ``tdo`` are timed into 8 pF, a board rule
of the integration notes: the tri-state pad's delay tables end at 10 pF with
its own pin in the load, and a host's SPI input or a JTAG connector with its
trace stays below 8 pF.

The video outputs are timed with a multicycle from ``core_clk`` to
``vout_clk``: setup from the core edge at which the output register changes
to the next rising edge of ``vout_clk``, 13.02 ns later, and hold against the
rising edge 4.34 ns before it. It holds because the output register changes
only in the cycle after ``vout_clk`` rises; the bench asserts this at the
pins in every video run.

Pinout
======

Pads are listed per edge in placement order: west and east from south to
north, north and south from west to east.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
   * - west (26)
     - IOVSS, VSS, vin_rgb[0] .. vin_rgb[8], vin_clk, vin_rgb[9] .. vin_rgb[17],
       vin_de, vin_hsync, vin_vsync, VDD, IOVDD
   * - east (28)
     - IOVSS, IOVDD, VSS, vout_rgb[0] .. vout_rgb[8], vout_clk,
       vout_rgb[9] .. vout_rgb[17], vout_de, vout_hsync, vout_vsync, VDD,
       IOVDD, IOVSS
   * - north (14)
     - VSS, core_clk, rst_n, spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, tck,
       tms, tdi, tdo, trst_n, VDD
   * - south (6)
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS

Inputs use ``sg13g2_IOPadIn``; video outputs and ``irq`` use
``sg13g2_IOPadOut16mA``; ``spi_miso`` and ``tdo`` use
``sg13g2_IOPadTriOut16mA``. Scan shares video pins: ``scan_in[7:0]`` on
``vin_rgb[7:0]``, ``scan_en`` on ``vin_de``, ``scan_out[7:0]`` on
``vout_rgb[7:0]``.

Registers
=========

The register map, the SPI frame and the TAP instructions are in
doc/interface.rst.

Image memory and pixel formats
==============================

The image memory is byte addressed, little endian within a 32-bit word, and
word interleaved over eight banks: word address *w* (byte address / 4) lies in
bank *w* mod 8 at row *w* / 8. An A8 pixel is one byte (alpha). An ARGB4444
pixel is a 16-bit half-word at an even byte address, with A in [15:12], R in
[11:8], G in [7:4], B in [3:0]. For ARGB4444 the low bit of SRC and STRIDE is
ignored. Addresses wrap at 16 KB.

The pixel at frame position (x, y) inside layer n's rectangle is read at byte
address ``SRC + (y - Y0) * STRIDE + (x - X0) * bpp``, with bpp 1 for A8 and 2
for ARGB4444.

Blend arithmetic
================

All arithmetic is unsigned and exact. ``div255(s)`` is ``s / 255`` rounded to
nearest, computed as ``(s + 128 + ((s + 128) >> 8)) >> 8``, which is exact
for 0 <= s <= 65025.

#. Pixel alpha and color. ARGB4444: ``a = A * 17``, and each color channel
   ``c6 = (c4 << 2) | (c4 >> 2)``. A8: ``a`` is the byte, and the channels are
   COLOR's (R = [17:12], G = [11:6], B = [5:0]).
#. ``a = 255`` when IGNORE_ALPHA is set.
#. Effective alpha ``ae = div255(a * GALPHA)``.
#. Color key: with KEY_EN set and the key bits equal to the pixel's, ``ae = 0``.
#. Premultiplied color ``p = c6 * ae`` per channel (14 bits), and
   ``inv = 255 - ae``.
#. Outside the layer's rectangle, or where the slot has no layer, ``p = 0``
   and ``inv = 255``.
#. Blend stage, per channel: ``out = div255(p + dst * inv)``, a 6-bit result,
   since ``p + dst * inv <= 63 * 255``.

A transparent slot (``inv`` = 255, ``p`` = 0) leaves the pixel unchanged, and
``ae`` = 255 replaces it by the layer's color.

Binning
=======

Tiles are 64 x 32 pixels: tile column *j* covers x = 64j .. 64j+63 and tile
row *r* covers y = 32r .. 32r+31, clipped to the frame. A 1440 x 540 frame
has 23 columns (the last one 32 wide) and 17 rows (the last 28 high).

For each tile the binner visits descriptors 15 down to 0. A layer is visible
in a tile when it is enabled, W and H are not 0, and its rectangle overlaps
the clipped tile. Its class is opaque when IGNORE_ALPHA is set, GALPHA is 255
and KEY_EN is clear; keyed when KEY_EN is set; blended otherwise. A visible
layer is appended to the tile's list while fewer than ``NUM_SLOTS`` entries
are held, and otherwise sets the list's overflow bit and
``STATUS.BIN_OVERFLOW``. After an opaque layer whose rectangle covers the
whole clipped tile, the binner stops: nothing below it is visited.

List word (one per tile, at address *j* of the list memory in use):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - COUNT, 0 .. NUM_SLOTS
   * - [4]
     - OVERFLOW
   * - [7:5]
     - 0
   * - [8+4k+3:8+4k]
     - LAYER of entry k (k = 0 .. 7), entry 0 the top one
   * - [40+2k+1:40+2k]
     - CLASS of entry k: 0 opaque, 1 keyed, 2 blended
   * - [63:56]
     - 0

Entry *k* goes to slot *k*. A slot beyond COUNT is transparent.

Fetch and slots
===============

At every frame start the fetch scheduler clears all slots, starts the binner
on row 0 into the list memory not in use (chosen by a toggle), and waits
for it. It then walks lines 0 to HEIGHT-1 and, in each line, tile spans 0 to
ceil(WIDTH/64)-1. For each span it reads the tile's list word and issues one
command to every slot, one slot per cycle from slot NUM_SLOTS-1 down to
slot 0, once every slot's command queue has room. Slot NUM_SLOTS-1 blends
first and sees each pixel event first, slot 0 NUM_SLOTS-1 cycles later, so
in this order every slot gets its command equally far ahead of its first
event. When it starts line 32(r+1) it swaps the list memories, which the
binner finished long before, and starts the binner on row r+2 into the one
just released. Each list memory has a valid bit, cleared by reset and set
when the binner has written a row into it; an invalid list reads as empty.

A span command for slot *k*, line *y*, span *j* and layer *n* (entry *k*):

* active when *k* < COUNT and Y0 <= y <= Y0+H-1, and the x range is not
  empty;
* x range ``xs = max(X0, 64j)`` to ``xe = min(X0+W-1, 64j+63, WIDTH-1)``;
* ``span_last = min(64j+63, WIDTH-1)``;
* byte address of pixel ``xs`` as given above; format, IGNORE_ALPHA, GALPHA,
  COLOR and KEY of layer *n*, and KEY_EN from its class (keyed).

The slot requests the words that hold the active range's pixels, in order,
unpacks exactly ``xe - xs + 1`` pixels from them (starting at the address's
byte offset) and drops the rest of the last word. At each pixel event with
``ov`` high, its output is the next unpacked pixel when ``xs <= x <= xe`` of
its oldest command, and transparent otherwise; after the event with
``x = span_last`` that command is done.

A needed pixel is ready when it has stood in the last stage of the pixel
pipeline (the head) since the core cycle before its event, because its red
product is formed in that cycle. An event whose pixel is not ready is a
miss. The slot then outputs a transparent pixel and sets
``STATUS.SLOT_UNDERFLOW``. The missed pixel is dropped in the event cycle if
it already stands at the head. Otherwise it is owed, and it is dropped in
the cycle in which it reaches the head. Every event that needs a pixel uses
exactly one pixel, in order, so a shown pixel is always at its own x and a
miss makes only its own pixel transparent. After the last missed pixel is
dropped, the slot shows content again from the first event whose pixel
reached the head at least one core cycle before that event.

While pixels are owed, every needed pixel misses too, and the owed count
falls by only about one every two events, so a slot that owes n pixels at
an event can miss more than n further pixels. If from that event on a pixel
can enter the pipeline in every cycle and every event needs one, the slot
shows every needed pixel from the (2n + 5)th event after it on at the
latest. The owed count stops at 127. A further miss is not counted, and
every later pixel of the slot is then shown one place late until the next
clear. A slot loses count in this way only after 128 misses without a
word arriving, as many pixels as two whole 64-pixel spans.

This is the behaviour of the slot-recovery revision. Note that release v1.2
drops a missed pixel only as an owed pixel, one cycle after the miss at the
earliest. A pixel dropped in the cycle before an event lets the next pixel
reach the head only in the event cycle, so that event misses too, and after
one miss the slot misses every later needed pixel until an event at which
it needs none.

Bank rotation: a 3-bit counter ``rot`` advances every cycle, and in a cycle
bank *b* belongs to slot ``(b - rot) mod 8``. A slot requests a word only in a
cycle in which the word's bank belongs to it, so fetch never conflicts. A
host access to bank *b* waits for a cycle in which the bank's owner does not
request it (or has no slot at ``NUM_SLOTS`` < 8).

Least vertical blanking: at least 512 ``vin_clk`` cycles from the VSYNC
leading edge at the pads to the first DE of the frame, for the load, row 0's
binning (372 core cycles) and line 0's first words. Horizontal blanking
must be at least 16 pixels and the active width at least 64 pixels, so that
a slot's short pixel buffer covers a narrow last span followed by the next
line's first span.

Load point and commit
=====================

The load point is the cycle in which the output register receives the
VSYNC leading edge as panel timing counts it (both samples from running
video), so the previous frame's last pixel has already left it. Panel
timing's edge is delayed by ``NUM_SLOTS`` + 3 cycles to that register. At the load point, if COMMIT is pending, the active set is
loaded from the shadow set, COMMIT clears and ``STATUS.COMMIT_TAKEN`` is set.
The frame start for the binner, fetch and slots is the next cycle, so row 0
is always binned from the set that the frame will use. The frame's overlay
enable (``OVL_EN`` and locked panel timing) is also taken at the frame start.

Test access
===========

The instructions and their data registers are listed in doc/interface.rst.

``trst_n`` alone resets the TAP to Test-Logic-Reset, as IEEE 1149.1 requires,
so a system reset never disturbs a board's JTAG chain. The board must assert
``trst_n`` at power-up. Because a board may leave ``trst_n`` high, ``rst_n``
low clears a test enable flag that masks ``test_mode`` and ``mbist_mode``; the
flag is set again by an Update-IR after the TAP has seen a rising TCK edge
in Test-Logic-Reset. ``tdo`` changes on the falling edge of ``tck`` and is
driven only in Shift-IR and Shift-DR.

Scan procedure
   Load SCAN through the TAP, keep ``rst_n`` high, hold ``vin_vsync`` high
   (``vin_vsync`` low resets the core in test mode), and shift with
   ``vin_de`` high at 25 MHz on both ``core_clk`` and ``vin_clk``. In each
   capture cycle pulse only one of ``core_clk`` and ``vin_clk``, with separate
   pattern sets for the two domains, because the two pins come from separate
   tester channels and a crossing between them has only the hold margin of
   the constraints. Eight chains, stitched by placement, equal within 1%,
   with a lockup latch wherever a chain passes between the domains.

MBIST procedure
   Load MBIST, shift 1 into its data register (Update-DR starts the run),
   wait about 13,000 core cycles, load MBIST_RESULT and shift out 171 bits.
   Group 0 (u_list0, u_bank0, u_bank1, u_bank4, u_bank5) runs first, then
   group 1 (u_list1, u_bank2, u_bank3, u_bank6, u_bank7). Each macro runs
   March C- ({w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0} {r0}) at core
   speed. The fail flag of a macro is set by any read that differs from the
   expected word. The MISR (x^16 + x^15 + x^13 + x^4 + 1) takes the read data
   folded to 16 bits only in the cycle in which a BIST read's data is in the
   read register, so it never takes an unknown. The MISR starts from 0xFFFF at
   each run, because all-0 and all-1 words fold to zero; a passing macro ends
   at 0xCF50 after its 2,560 reads. Result bit order in the fail
   field: u_list0, u_list1, u_bank0 .. u_bank7.

Size
====

``NUM_SLOTS`` is 6. The first synthesis at eight slots gave 83,851 logic
cells against the planned 32,000, a slot alone about 6,000. After the slot
was cut from 995 to 544 flip-flops, six slots, the lowest count accepted,
come nearest the plan: 54,339 cells mapped for delay, 10,534 flip-flops.
The largest units are the register file (two descriptor sets of 1,856 bits)
and the six slots, about 9,200 and 3,600 cells each (runs/runs.rst, run 6).

RTL freeze
==========

The first sign-off of the routed chip (run 9, runs/first_signoff.rst,
runs/excerpts/run9_worst_paths.txt) called for the last RTL change. At the
slow corner in func, the register file's host read (``addr_q`` through the
descriptor read multiplexer to ``bus_rdata``) missed setup by 9.58 ns,
fetch's descriptor read (``desc_sel`` to ``stage1_x0``) by 8.24 ns, the
binner's (``layer`` to ``stage1_x0``) by 5.67 ns, and the descriptor clock
gates' enables from ``addr_q`` by 8.04 ns. The change:

- the host read takes two stages (shadow words registered, then the word
  selected), so a register read is acknowledged a cycle later; the SPI
  port fetches each read word a whole word ahead, so its frames do not
  change;
- the binner's and fetch's descriptors are registered in the register file,
  and each unit has a select stage that waits for them (the fetch pipeline
  is one cycle longer per span, and the binner's run one cycle longer per
  row);
- each descriptor word's clock gate enable is one flop, decoded from the
  bus request.

The change is commit b3e7961. `make check-bench` on it: lock, design,
bench (16 of 16) and coverage pass; mutants 23 of 30, as before (the one
new survivor, a mis-decoded descriptor write enable, is caught by the SPI
run's new read-back of every shadow descriptor word). The RTL is frozen at
commit b3e7961. A later change to rtl/ must cite the report, review finding
or failing test that calls for it.

Commit 3f32f96 is such a change. Run 9's gate-level TAP run from random
start seed2 failed: a TAP that powers up with ``trst_n`` high can pass
Update-IR with a random SCAN decode on its way to Test-Logic-Reset, and the
core then entered test mode for a moment. The test enable now sets only
after the TAP has been in Test-Logic-Reset since ``rst_n``. Bench and
coverage pass on it, and run 12's 23 gate-level runs pass.

Floorplan
=========

See doc/floorplan.rst for the die, the bands and the channels, derived from
the first synthesis.
