=========
Floorplan
=========

The chip is a pad ring around a core of horizontal bands. Video enters on
the west edge and leaves on the east edge, so the video path runs straight
across a centre band that holds no macros. The eight image banks stand in
two columns of two rows above and below that band, with their pins facing
it, and the two list memories stand above the banks against the east edge.
The control logic (SPI, register file, binner, TAP) is placed in the centre
band beside the units that read it, and the strip west of the list memories
is kept free of cells.

All figures below come from ``flow/floorplan.tcl``, which derives them from
the macros' LEF sizes and the band heights; the numbers are those of the
first placement (runs/first_placement.rst).

Pad ring
========

Pads are 80 um wide and 180 um deep, with 140 um of seal ring and bond pad
outside them and a 36 um gap inside them for the core ring. The pinout and
pad order per edge are in doc/plan.rst. The north edge holds 14 pads and sets
no limit; the west and east edges (26 and 28 pads, 2.3 mm of pads) are
shorter than the core's height, so the die's height comes from the core.

The video pads stand side by side at the height of the centre band. The
kit's ``sg13g2_IOPadIOVdd`` breaks the kit's contact spacing (Cnt.b) along
one edge against any pad and its TopVia2 spacing (TV2.b) along the other
against ``sg13g2_IOPadVdd`` (``make check-pad-pairs``, on rows of the kit's
cells), so each IOVdd pad has a 1 um I/O filler (``sg13g2_Filler200``) on
every side where a pad stands. The flow places the pads abutting and the
pad spacing ECO on the routed database (``make pad-space``,
flow/pad_spacing.py) opens the gaps: it moves the I/O supply pads of the
east and west runs outward by 1 or 2 um with their bond pads, and fills the
gaps. On the west edge the top IOVDD pad moves up 1 um; on the east edge
the bottom IOVDD and IOVSS pads move down 1 and 2 um and the top ones up 1
and 2 um. Signal pads and the core's supply pads stay where flow/pad_ring.tcl
puts them, and the core ring's straps are not moved: each lands on the
moved pad's vdd or vss bus, which runs through every I/O cell.

Core width
==========

The core holds two bank columns of 416.64 um, a middle channel of 100.32 um
and two side channels. The side channels carry the north-south buses that
cannot cross a macro (design review DR-7): the outer rows' registered read
buses, the list reads, the descriptor parameters and the host writes, about
600 nets. At a 0.48 um Metal2 pitch and half the tracks free, 600 nets need
about 580 um of channel, which the two side channels (255.36 um each) and
the middle channel give together. The core is 1444.3 um wide.

Bands
=====

.. list-table::
   :header-rows: 1

   * - band, south to north
     - height
     - holds
   * - south
     - 3 rows
     - MBIST control, rows beside the core ring
   * - south banks
     - 2 bank rows, 30-row channel
     - ``u_bank6``, ``u_bank7`` (outer, MX) and ``u_bank4``, ``u_bank5`` (inner,
       MX), pins facing north
   * - centre
     - 337 rows (1273.9 um)
     - video path, slots, blend stages, crossbar, fetch
   * - north banks
     - 2 bank rows, 30-row channel
     - ``u_bank2``, ``u_bank3`` (inner, R0) and ``u_bank0``, ``u_bank1``
       (outer, R0), pins facing south
   * - lists
     - 2 list rows, 30-row channels
     - ``u_list1``, ``u_list0`` (R0) against the east edge; a placement
       blockage west of them
   * - control
     - 6 rows
     - rows under the north pads

Each outer bank row and each list memory faces a channel of 30 rows
(113.4 um): a 10.08 um halo, rows for the read registers and the collar, and
the halo of the next macro (DR-6). The read registers then sit within about
90 um of ``A_DOUT``, well under the 370 um at which the pin's 0.064 pF limit
is reached.

The centre band is sized from the synthesised area of its units at about 65%
placement density (DR-5): slots, blend stages, crossbar, fetch, elastic
buffer and panel timing take about 0.94 mm2 with scan and placement repair,
which fills 337 rows of 1444 um at 52%. With the register file, binner, SPI
and TAP placed there as well, the band was 55.1% full at placement in run 9.

Utilization and die
===================

Utilization is (standard cells + macros) / core area on the routed chip,
with a target of 53%. The macros take 0.938 mm2. The core is sized so that
the placed logic (1.20 mm2 at the first placement) plus the clock tree's and
repair's share (about 10%) lands near 53%: the core is 1444.3 x 2918.2 um
(4.215 mm2) and the die 2157 x 3631 um, 1.68 times as tall as wide.

Power grid
==========

The core ring is on TopMetal1 and TopMetal2 and joins the five VDD and five
VSS pads. flow/pdn.tcl draws it as two rings of 10 um with 2 um between
them, VDD outside, TopMetal2 on the south and north sides and TopMetal1 on
the west and east sides. Two TopMetal2 lines that wide and that close break
the kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um
over more than 50 um), so the ring spacing ECO on the routed database
(flow/ring_spacing.py, in ``make pad-space``) narrows both TopMetal2 sides
to 8.5 um on their facing edges, 5.0 um apart, and draws their TopVia2
arrays again with one row fewer; the ring's outline and its TopMetal1
sides, 2 um apart, stay (TopMetal1 has no such rule). TopMetal1 and TopMetal2 straps cross the core; Metal1 rails run
along the rows. Over each macro, Metal5 straps cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins (the macro grid), since the stock grid does
not reach them. Signals use Metal1 to Metal5.

Control strip
=============

The plan put the control logic in the strip west of the list memories
(784 um wide, so the strip is 650 um wide and 600 um tall). The register
file came out of synthesis at 10,000 cells and 0.31 mm2 with scan, against
the 6,500 cells planned, and its two descriptor read multiplexers join all
of its 3,900 flops. In runs 7 and 8 the placer put a third of it in the strip and
the rest in the centre band, and global routing kept about 10,000 overflow
in the channels past the west north banks, where the wires between the two
halves ran (runs/first_route.rst).

The strip is now a hard placement blockage, so the whole register file,
the binner and the TAP are placed in the centre band, next to fetch and the
crossbar that read them. What crosses the north banks is then the SPI and
JTAG pins, the binner's list writes and the list reads. The
first global route of run 9 at placement had no overflow after 11 rounds
(runs/floorplan_strip.rst). The strip holds only the core ring's straps, at
the price of 0.39 mm2 of core that the list macros' width leaves unused.

Channels
========

Soft placement blockages cover the side and middle channels beside each
bank row, so that the placer keeps logic out and buffers can still go there.
The rows in front of the macros' pins stay open for the read registers.
