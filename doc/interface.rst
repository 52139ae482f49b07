======================
Crombec-DCU interfaces
======================

This page gives what can be seen at the chip's pins and registers: the
ports, the SPI frame, the register map, the TAP, and the outcome wherever two
requests meet on one address or resource. The arithmetic of the composited
pixels, the binning rules and the frame sequence are in doc/plan.rst.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - own
     - 115.2 MHz core clock, twice the pixel rate, from the host's reference
   * - ``rst_n``
     - in
     - async
     - power-on reset, low active; resets the core and the video input
   * - ``vin_clk``
     - in
     - own
     - 57.6 MHz forwarded pixel clock
   * - ``vin_rgb[17:0]``
     - in
     - vin_clk
     - R = [17:12], G = [11:6], B = [5:0]; ``vin_rgb[7:0]`` are scan_in in test mode
   * - ``vin_de``, ``vin_hsync``, ``vin_vsync``
     - in
     - vin_clk
     - data enable (active high), syncs (polarity by CTRL); ``vin_de`` is scan_en
       and ``vin_vsync`` the core reset (low active) in test mode
   * - ``vout_clk``
     - out
     - core_clk / 2
     - forwarded pixel clock; the panel samples on its rising edge
   * - ``vout_rgb[17:0]``, ``vout_de``, ``vout_hsync``, ``vout_vsync``
     - out
     - vout_clk
     - composited video; ``vout_rgb[7:0]`` are scan_out in test mode
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - async
     - SPI mode 0, up to 12 MHz
   * - ``spi_miso``
     - out
     - spi_sck
     - driven from at most three core cycles after CS_N falls until at most
       three core cycles after it rises, high impedance otherwise
   * - ``irq``
     - out
     - core_clk
     - high while any unmasked STATUS[5:0] bit is set
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - IEEE 1149.1 TAP; ``trst_n`` low active, asynchronous
   * - ``tdo``
     - out
     - tck falling
     - driven in Shift-IR and Shift-DR only

Video timing
============

The part accepts any active area from 64 pixels wide up to 1440 x 540 whose
size matches FRAME. Horizontal blanking must be at least 16 pixels. From the VSYNC leading edge
at the pads to the first DE of the frame there must be at least 512
``vin_clk`` cycles. The output is the input delayed by a constant number of
core cycles, with the overlays of the frame's active descriptor set blended
in. Every ``vin_clk`` cycle is one pixel; DE, HSYNC and VSYNC pass with the
pixel.

While the core is in reset, until the elastic buffer first locks, and while
video is lost, ``vout_de`` is low and the syncs are at their inactive
levels as CTRL sets them (low in reset and until CTRL is written).
``vout_clk`` is low until the first lock and runs from then on. A relock
that moves the read phase gives one ``vout_clk`` period of three core
cycles.

The video input leaves reset on the second rising edge of ``vin_clk`` after
``rst_n`` rises, so the first pixel that it takes is the one sampled on the
third edge, and no pixel sampled before that edge reaches the output. If
``vin_clk`` is stopped when ``rst_n`` rises, the input stays in reset until
``vin_clk`` runs, while the core, which leaves reset after two ``core_clk``
edges, takes host frames and sees no video.
STATUS.VIDEO_LOST reports only video that stops after a lock, so video that
has not locked since reset sets no STATUS bit.

A single missing ``vin_clk`` pulse moves the pointer again on the fourth
core cycle after its last move. That is not lost video: the buffer keeps its
lock and its read rate, the occupancy falls from 3 to 2, and every pixel
sampled after the gap leaves one pixel period (two core cycles) sooner, until
the next lock. A pointer that stays for four core cycles is lost video, and
the lock that follows restores the delay.

A vertical blanking shorter than 512 ``vin_clk`` cycles is outside the
specification, but one range of it has a defined outcome, which the
testbench uses. With the first DE 204 to 511 ``vin_clk`` cycles after the
VSYNC leading edge, row 0 is binned in time, but a slot's first words of
line 0 can be late. The slot then shows each pixel of line 0 that it misses
as transparent and sets STATUS.SLOT_UNDERFLOW, and the lines after line 0
are composited as usual. Which pixels of line 0 it misses depends on the
revision (doc/plan.rst, "Fetch and slots"):

.. list-table::
   :header-rows: 1

   * - revision
     - line 0 as the host sees it
   * - slot-recovery
     - the slot misses only the first pixels of line 0, and every pixel
       that it shows transparent lies in the first tile span (x below 64),
       so from x = 64 on line 0 is composited as usual
   * - v1.2
     - after its first miss the slot misses every later pixel of line 0 up
       to an x at which it has no layer, so a slot whose layer covers the
       line shows transparent to its end

With fewer cycles the frame's overlays are undefined.

SPI frame
=========

Mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and
``spi_miso`` changes after the falling edge. Bytes go MSB first.

.. list-table::
   :header-rows: 1

   * - byte
     - write frame
     - read frame
   * - 0
     - opcode 0x02
     - opcode 0x03
   * - 1, 2
     - word address [15:8], [7:0]
     - word address [15:8], [7:0]
   * - 3
     - data word 0, bits [31:24]
     - dummy byte (``spi_miso`` undefined)
   * - 4 ..
     - the rest of word 0, then word 1 at address + 1, and so on
     - data word 0 at the address, then word 1 at address + 1, and so on

The word address wraps from 0xFFFF to 0x0000. A write takes effect when a
word's 32nd bit has been received. The word is in its register at most 5
core cycles, and in the image memory at most 13 core cycles (112.85 ns),
after the 32nd rising edge of SCK reaches the core, even with every slot
fetching. ``rst_n`` falling before then can drop the word. Raising
CS_N ends the frame and drops a partial word. A frame with another opcode is
ignored, and ``spi_miso`` reads 0 during it. A read frame fetches up to two
words beyond the last one clocked out; reads have no side effects.

While ``rst_n`` is low the SPI port accepts nothing and ``spi_miso`` is not
driven. A frame counts only if CS_N was seen high after reset, so a frame
that runs through a reset is ignored to its end; CS_N must be high for at
least 150 ns after ``rst_n`` rises. Between two frames CS_N must stay high for
at least 4 core cycles, and it must fall at least half an SCK period before
the first rising edge.

SCK and CS_N pass two-flop synchronisers, so ``spi_miso`` changes up to
three core cycles (26.04 ns) after SCK falls at the core. With the SCK
input path, the synchroniser's setup, the clock skew and the output path
into 8 pF this is at most 34.7 ns at the pins at the slow corner (``make
spi-timing``: 34.65 ns on v1.2's routed database in run 20, 34.56 ns on
the slot-order revision's run20_eco_ant_order_fix and 34.56 ns on the pad
spacing revision's base_eco_ant_pad_order_fix in run 22), which leaves
7.0 ns of the 41.7 ns half period at 12 MHz for the board and the host's
setup. In the same way ``spi_miso`` is released at most 34.7 ns after CS_N
rises at the pins (34.60, 34.63 and 34.62 ns), and only then may another
device on a shared MISO line be selected.

Registers
=========
The host sees 32-bit registers at 16-bit word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x43445501
   * - 0x0001
     - CTRL
     - RW
     - [0] OVL_EN, [1] COMMIT (write 1 to request, 0 has no effect; reads 1
       while pending),
       [2] VS_LOW, [3] HS_LOW, [4] PTR_NEGEDGE
   * - 0x0002
     - STATUS
     - W1C [5:0], RO [7:6]
     - [0] COMMIT_TAKEN, [1] VIDEO_LOST, [2] EB_RELOCK, [3] GEOMETRY,
       [4] BIN_OVERFLOW, [5] SLOT_UNDERFLOW, [6] LOCKED (panel timing
       locked), [7] VIDEO_OK (the elastic buffer locked and reading video)
   * - 0x0003
     - IRQ_MASK
     - RW
     - [5:0]; ``irq`` is high while any STATUS[5:0] bit and its mask bit are set
   * - 0x0004
     - FRAME
     - RW, committed
     - [10:0] WIDTH (reset 1440), [25:16] HEIGHT (reset 540)
   * - 0x0100 + 8n + w
     - descriptor n (0..15), word w (0..5)
     - RW, committed
     - see below
   * - 0x1000 .. 0x1FFF
     - image memory
     - RW
     - 4096 words, byte address = 4 x (address - 0x1000)

Unlisted addresses and unlisted bits read 0 and ignore writes. Every
register resets to 0 except FRAME, which resets to 1440 x 540 in both sets.
``rst_n`` leaves the image memory unchanged. Committed registers are written
into the shadow set and read back from it.

Descriptor words:

.. list-table::
   :header-rows: 1

   * - word
     - name
     - fields
   * - 0
     - POS
     - [10:0] X0, [25:16] Y0
   * - 1
     - SIZE
     - [10:0] W, [25:16] H (a layer with W or H of 0 is never visible)
   * - 2
     - SRC
     - [13:0] byte address of pixel (X0, Y0), [29:16] STRIDE in bytes
   * - 3
     - MODE
     - [0] ENABLE, [1] FMT (0 A8 with color, 1 ARGB4444), [2] IGNORE_ALPHA,
       [3] KEY_EN, [15:8] GALPHA
   * - 4
     - COLOR
     - [17:0] RGB666, the color of an A8 layer
   * - 5
     - KEY
     - [15:0]; ARGB4444 compares [11:0] with the pixel's RGB bits, A8 compares
       [7:0] with the pixel byte

Descriptor 15 is the top layer and descriptor 0 the bottom one.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture
value is 0001. There is no boundary-scan register: the chip claims the TAP
controller and these instructions, not EXTEST.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x1CD00001
   * - 0100
     - SCAN
     - BYPASS; sets ``test_mode``
   * - 0101
     - MBIST
     - 1 bit: Update-DR with 1 starts a run; sets ``mbist_mode``
   * - 0110
     - MBIST_RESULT
     - 171 bits: [0] done, [10:1] fail per macro, [170:11] ten 16-bit signatures
   * - 1111 and all other codes
     - BYPASS
     - 1 bit


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write or read and a slot's fetch on one bank
     - the fetch owns the bank's cycle by the rotation; the host access takes
       the next cycle in which the owner does not request, so neither is lost.
       A fetch of a word in the cycle before a host write to it returns the old
       word, in the cycle after it the new one. Images that are on screen may
       therefore change in mid-frame; the host should write a layer's image
       while the layer is disabled or not yet committed.
   * - shadow descriptor or FRAME write in the load cycle
     - the load takes the shadow value from before the write; the written
       value stays in the shadow set and is loaded at the next commit
   * - COMMIT written in the load cycle
     - a new request: it stays pending and is taken at the next load point;
       the load in this cycle happens only if a commit was already pending
   * - STATUS bit set by hardware in the cycle of a W1C write that clears it
     - the set wins and the bit stays 1
   * - host access and MBIST
     - while ``mbist_mode`` is set, image memory accesses are acknowledged,
       writes are dropped and reads return 0; register accesses work as usual
   * - MBIST and functional fetch
     - while ``mbist_mode`` is set the macros take only their BIST ports, and
       the overlay engine's reads return what the read registers hold; the
       video path still runs, but overlays may be wrong until the next frame
       after ``mbist_mode`` is cleared
   * - MBIST run and another instruction, ``trst_n`` or ``rst_n``
     - a run that is not done ends when ``mbist_mode`` clears, and it never
       becomes done; MBIST_RESULT reads 0 in all 171 bits until a later run
       is done, so a result read before the end of a run is 0. ``rst_n``
       also clears the result of a run that is done
   * - ``trst_n`` and test mode
     - ``trst_n`` low puts the TAP in Test-Logic-Reset with IDCODE, which
       clears ``test_mode`` and ``mbist_mode`` at once
   * - ``rst_n`` and test mode
     - ``rst_n`` low leaves the TAP's state and instruction as they are but
       clears the test enable, so ``test_mode`` and ``mbist_mode`` are 0 until
       a test instruction is loaded by an Update-IR after the TAP has seen a
       rising TCK edge in Test-Logic-Reset
   * - ``rst_n`` during an SPI frame
     - the frame is lost; the first frame that starts with CS_N falling after
       the reset is accepted from its first byte
