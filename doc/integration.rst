=================
Integration notes
=================

The Crombec-DCU sits between the host SoC and a 1440x540 cluster panel. It
takes the host's RGB666 video on a forwarded 57.6 MHz clock, runs its core on
the host's 115.2 MHz reference, and is set up by the host over SPI. These
notes are for the board and the host software around it. The ports and
registers are specified in doc/interface.rst, the pads in doc/pinout.rst and
the test procedures in doc/test_procedures.rst.

Board
=====

Supplies
--------

The core runs at 1.2 V on five VDD and five VSS pads, one pair on each of
the west, east and north edges and two pairs on the south edge. The pad ring
runs at 3.3 V on four IOVDD and four IOVSS pads. Every supply pad must be
connected, since the drop figures below assume all five VDD and all five
VSS pads.

Loads
-----

.. list-table::
   :header-rows: 1

   * - pins
     - board load at the pad
     - source
   * - ``vout_rgb[17:0]``, ``vout_de``, ``vout_hsync``, ``vout_vsync``,
       ``vout_clk``
     - 10 pF
     - the specification's video output load
   * - ``tdo``, ``spi_miso``, ``irq``
     - at most 8 pF
     - the board rule below

The delay tables of ``sg13g2_IOPadTriOut16mA``, the pad of ``tdo`` and
``spi_miso``, end at 10 pF, and the pad's own pin adds 0.25 pF. Run 12 timed
these pins at 10 pF, so both pads saw 10.25 pF, beyond their tables. A host
SPI input or a JTAG connector with its trace stays below 8 pF, so the project sets
8 pF as the board rule for these pins and for ``irq`` alongside them, and
sign-off times the three pins at 8 pF.

Clocks and video timing
-----------------------

* ``core_clk`` and ``vin_clk`` have a fixed phase on a given board. If the
  rising edge of ``vin_clk`` lies within about 1 ns of a rising edge of
  ``core_clk`` at the pins, the pad-to-pad delay can differ by one core
  cycle from one start to the next. Set ``CTRL.PTR_NEGEDGE`` on such a board,
  and the delay is then the same at every start and relock (doc/plan.rst,
  "Pipeline and latency").
* The video inputs change only between 1.0 ns and 7.0 ns after a rising
  edge of ``vin_clk`` at the pins (flow/sdc/video.tcl).
* ``vout_clk`` is ``core_clk`` / 2 and rises half a core cycle (4.34 ns)
  before the video outputs change. At the pins each output is valid at
  least 8.0 ns before the rising edge of ``vout_clk`` and holds until that
  edge, into 10 pF. The panel samples on the rising edge. Run 12's sign-off
  met this in every mode.
* The active width must be at least 64 pixels and at most 1440, and the
  height at most 540. Horizontal blanking must be at least 16 pixels, and at
  least 512 ``vin_clk`` cycles must lie between the VSYNC leading edge at the
  pads and the first DE of a frame.

Resets and JTAG
---------------

* ``trst_n`` must be low at power-up, held by a pull-down or driven by the
  JTAG controller. The TAP is reset only by ``trst_n``, as IEEE 1149.1
  requires, so that a system reset never disturbs a JTAG chain. Where a
  board leaves ``trst_n`` high, ``rst_n`` still keeps the test modes off,
  and five TCK cycles with TMS high reset the TAP. A board without JTAG ties
  ``trst_n`` low.
* ``rst_n`` must be held low until ``core_clk`` runs. Its release is
  synchronised in the chip, and ``vin_clk`` may start later.
* TCK runs at up to 20 MHz. The JTAG timing is in doc/test_procedures.rst
  ("Timing sets").

SPI
---

SPI runs in mode 0 at up to 12 MHz (doc/interface.rst, "SPI frame").

* CS_N must stay high for at least 150 ns after ``rst_n`` rises, and for at
  least 4 core cycles (34.7 ns) between frames.
* CS_N must fall at least half an SCK period before the first rising edge
  of SCK.
* The host samples ``spi_miso`` on the rising edge of SCK. Its delay after
  the falling edge at the pins, the margin that leaves at 12 MHz, and the
  time after CS_N rises at which a device sharing the MISO line may be
  selected are given in doc/interface.rst ("SPI frame").

Host start-up
=============

#. Hold ``rst_n`` and ``trst_n`` low while the supplies and ``core_clk``
   come up. Release ``trst_n``, then ``rst_n``.
#. Wait at least 150 ns with CS_N high, then read ID (0x0000), which returns
   0x43445501.
#. Write CTRL with ``VS_LOW`` and ``HS_LOW`` for the panel's sync polarity,
   and ``PTR_NEGEDGE`` where the board needs it. Every later write of CTRL
   must repeat these bits.
#. Write FRAME when the panel is not 1440 x 540, and IRQ_MASK.
#. Write the layer images into the image memory (0x1000 to 0x1FFF) and the
   shadow descriptors.
#. Write CTRL with ``OVL_EN`` and ``COMMIT`` set.
#. Send video. The chip locks within a few pixels and passes the video
   through unchanged until the first VSYNC, where it takes the commit. The
   overlays show from the next frame on, and ``STATUS.COMMIT_TAKEN`` is set.

Host software
=============

* Write a layer's image while the layer is disabled or not yet committed. A
  fetch can see a half-written image in the frame in which it is written.
* A commit is taken at the next VSYNC after the last pixel of the current
  frame. ``CTRL.COMMIT`` reads 1 until then.
* A vertical blanking shorter than the rule above leaves row 0 unbinned when
  the frame starts, so overlays are wrong in that frame, and no status bit
  reports it.
* The host's frame monitor sees a fixed delay of about 22 core cycles from
  the west pads to the east pads (22.15 in the bench run ``video``, 21.15
  with ``CTRL.PTR_NEGEDGE`` set). The exact figure depends on the board's
  clock phase, never on the frame or the layers.

Power and IR drop
=================

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - core power at full load
     - 110.5 mW
     - run 14 sign-off, workload bench run, typical corner
   * - static IR drop at full load, worse rail
     - 0.62%
     - run 14 sign-off

Full load is every slot blending on every tile with the binner running. The
drop is computed from the supply pads, whose own current is left out, and
it scales with the current. The specification's limit of 2% at 1.25 times
full load is 1.6% at full load, so both rails stay under half of it. The
activity comes from a simulation without cell delays, so glitch power is
not included.

MBIST power on run 14 is 105.2 mW for the core in either group at the
typical corner, against 88.9 mW for the workload by the same script
(``make mbist-drop``). At 1.25 times that power the worst group drops VSS by
1.02% and VDD by 0.89% (doc/review.rst, DR-10).

MBIST tests the ten macros in two groups of five, because all ten at once
would draw about 53 mW more than the full-load workload (design review
DR-10).

Test
====

Scan shares video pins: ``scan_in[7:0]`` on ``vin_rgb[7:0]``, ``scan_en`` on
``vin_de``, the test reset on ``vin_vsync`` and ``scan_out[7:0]`` on
``vout_rgb[7:0]``. These pins are only test pins while the TAP holds the
SCAN instruction, so a board that never drives the TAP sees them as video
pins.

Sign-off state
==============

The chip is signed off: run 16's ``make signoff`` from a clean checkout
gave ``SIGNOFF PASS`` on run16_eco_ant, its last ECO, with every own check
passing (runs/sixth_signoff.rst). Setup, hold, recovery and removal are met
in every mode and corner, slew, capacitance, fanout and clock slew have no
miss, no net breaks the antenna rule, and DRC and LVS pass. What stays open
against the project's own budgets (core_clk skew, vin_clk against core_clk's
mean) is listed in the README under "Known issues".

Release v1.3, the slot-recovery revision, is a functional ECO on v1.2's
database (run17_eco_ant_slot_b): its release run on the configuration
signoff/crombec_slot_eco.toml gave ``SIGNOFF PASS`` with every own check
passing (runs/slot_eco.rst). Its pins, pin order, outline and the place of
every v1.2 cell are unchanged; only the six slots' logic differs, as
doc/plan.rst ("Fetch and slots") describes.

The slot-order revision (v1.4) is a functional ECO of the slots and the
fetch on v1.2's database followed by a routed repair of the new logic
(run20_eco_ant_order_fix). Its sign-off on the configuration
signoff/crombec_slot_order.toml gave ``SIGNOFF PASS`` with every own check
passing (runs/slot_order.rst, "Whole sign-off"). Its pins, pin order and
outline are unchanged; of v1.2's cells only those that the frozen table
lists were removed, and four fetch cells were sized up, three of which
the legaliser moved. Its behaviour differs from v1.2 only in the slots and in
the order of the fetch's span commands, as doc/plan.rst ("Fetch and
slots") describes.

The pad spacing revision (v1.5) is the slot-order revision built on v1.2's
database after the pad spacing ECO (base_eco_ant_pad_order_fix). Its logic,
pins and pin order are v1.4's; in the pad ring five I/O supply pads
(IOVDD and IOVSS at the ends of the west and east video runs) stand 1 or
2 um further out, so that no sg13g2_IOPadIOVdd abuts another pad, and
their bond pads moved with them (doc/floorplan.rst, "Pad ring";
doc/pinout.rst gives the pads' centres). Its sign-off on
signoff/crombec_slot_order.toml gave ``SIGNOFF PASS`` with every own check
passing, the pad ring check ``make pad-drc`` among them
(runs/pad_spacing.rst). v1.2, v1.3 and v1.4 as released have the abutting
pads, which break the kit's Cnt.b and TV2.b rules in the pad ring.

The ring spacing revision (v1.6) is the same slot-order revision built on
v1.2's database after the pad and the ring spacing ECO
(base_eco_ant_pad_order_fix of run 23). Its logic, pins, pin order and pad
ring are v1.5's; the core ring's TopMetal2 sides (south and north) are
8.5 um wide and 5.0 um apart in place of 10 um and 2 um, with their TopVia2
arrays and the supply ports' pin boxes on them drawn again, so that the ring
meets the kit's recommended rule TM2.bR (doc/floorplan.rst, "Power grid").
Its sign-off on signoff/crombec_slot_order.toml gave ``SIGNOFF PASS`` with
every own check passing, ``make top-metal-drc`` among them
(runs/ring_spacing.rst). v1.2 to v1.5 as released keep the 10 um sides,
2 um apart, which break TM2.bR.

MBIST power and drop on run16_eco_ant (``make mbist-drop``): 105.2 mW for
the core in group 1 at the typical corner, 131.5 mW at 1.25 times, with a
drop of 1.02% on VSS and 0.89% on VDD; the workload reads 88.8 mW by the
same script.
