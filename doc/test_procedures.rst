===============
Test procedures
===============

The Crombec-DCU is tested through its IEEE 1149.1 TAP. The SCAN instruction
puts the core into full scan on eight chains that share the video pins, and
the MBIST instruction runs March C- on the ten SRAM macros at core speed. The
instructions and their data registers are specified in doc/interface.rst
("TAP"), and the procedures in doc/plan.rst ("Test access"). The figures
below come from the RTL, the mode constraints in flow/sdc/ and run 12's
scan stitch report.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - instruction
     - core_clk
     - vin_clk
     - what runs
   * - func
     - IDCODE or BYPASS
     - 115.2 MHz
     - 57.6 MHz
     - the compositor
   * - shift
     - SCAN, ``vin_de`` = 1
     - 25 MHz
     - 25 MHz, same edges
     - every chain shifts by one flop per rising edge
   * - capture
     - SCAN, ``vin_de`` = 0
     - one pulse, or low
     - one pulse, or low
     - the flops of the pulsed clock take their functional inputs
   * - mbist
     - MBIST
     - 115.2 MHz
     - any
     - March C- on the macros, group 0 then group 1

The test modes are held by two TAP outputs. ``test_mode`` is set while SCAN
is the current instruction, and ``mbist_mode`` while MBIST is. Both are
cleared by ``trst_n`` low, by Test-Logic-Reset and by ``rst_n`` low. After
``rst_n`` rises, neither can be set until the TAP has seen a rising TCK edge
in Test-Logic-Reset (rtl/cdu_tap.v, test enable). In test mode both clock
domains take their reset from ``vin_vsync`` (low resets), so ``rst_n`` stays
high for the whole test (doc/plan.rst, "Clocks, resets and crossings").

Pin states
==========

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - shift
     - capture
     - mbist
   * - ``core_clk``
     - 25 MHz
     - one pulse in a core_clk pattern, low in a vin_clk pattern
     - 115.2 MHz
   * - ``vin_clk``
     - 25 MHz, within 2 ns of ``core_clk``
     - one pulse in a vin_clk pattern, low in a core_clk pattern
     - low, or 57.6 MHz
   * - ``rst_n``
     - 1
     - 1
     - 1
   * - ``vin_rgb[7:0]``
     - ``scan_in[7:0]``
     - pattern input
     - any
   * - ``vin_rgb[17:8]``, ``vin_hsync``
     - any constant
     - pattern input
     - any
   * - ``vin_de``
     - ``scan_en`` = 1
     - ``scan_en`` = 0 for the capture
     - any
   * - ``vin_vsync``
     - test reset, 1
     - test reset, 1
     - any
   * - ``spi_sck``, ``spi_mosi``
     - any constant
     - pattern input
     - any
   * - ``spi_cs_n``
     - any constant
     - pattern input
     - 1
   * - ``tck``
     - low, or running with TMS 0
     - low, or running with TMS 0
     - up to 20 MHz, TAP sequence
   * - ``tms``, ``tdi``
     - TMS 0, TDI any
     - TMS 0, TDI any
     - TAP sequence
   * - ``trst_n``
     - 1
     - 1
     - 1
   * - ``vout_rgb[7:0]``
     - ``scan_out[7:0]``, compared
     - ``scan_out[7:0]``, compared
     - not compared
   * - ``tdo``
     - high impedance
     - high impedance
     - driven in Shift-IR and Shift-DR only
   * - every other output
     - not compared
     - not compared
     - not compared

``spi_miso`` is driven or released by a scan flop in shift and capture, so
the tester never drives that pin. The other video outputs show the output
registers, and ``vout_clk`` its falling-edge flop, which are on the chains
and change with the shifted data.

Timing sets
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - ``core_clk`` and ``vin_clk`` in shift and capture
     - 40 ns period, rising at 0 ns and falling at 20 ns
     - flow/sdc/shift.sdc, flow/sdc/capture.sdc
   * - input budget, every input
     - change 0 to 16 ns after the rising edge
     - flow/sdc/scan.tcl
   * - input drive point
     - 10 ns after the rising edge
     - this procedure
   * - output valid, every output
     - from 24 ns after a rising edge to the next rising edge
     - flow/sdc/scan.tcl, 16 ns budget in 40 ns
   * - output strobe
     - 38 ns after the rising edge
     - this procedure
   * - skew between ``core_clk`` and ``vin_clk`` at the pins
     - at most 2 ns, either way
     - this procedure
   * - TCK
     - 50 ns period (20 MHz) at most
     - every mode's SDC
   * - TMS and TDI
     - change 0 to 20 ns after TCK rises, driven at 10 ns
     - flow/sdc/common.tcl
   * - TDO
     - changes on TCK falling, valid 10 ns later, strobed 45 ns after TCK rises
     - flow/sdc/common.tcl

The scan inputs, ``vin_de`` and ``vin_vsync`` are timed against
``core_clk``, and the other video inputs against ``vin_clk``. Every chain
ends on a ``core_clk`` flop (run 12), so ``scan_out`` is timed against
``core_clk`` as well.

The drive point of 10 ns also covers the misses that run 12's sign-off left
in these modes. There the scan inputs need at least 2.81 ns after the edge
for hold and ``vin_vsync`` 2.35 ns for removal, and in capture ``vin_de``
must arrive by 12.63 ns to reach the falling-edge ``vout_clk`` flop in time
(16 ns less its 3.37 ns miss). The drive point is set from the edge of ``core_clk``. With
2 ns of skew it lies 8 to 12 ns after the edge of ``vin_clk``, which keeps
these margins for the pins timed against either clock.

The 2 ns of skew is the procedure's own figure, chosen from the structure. In
shift, chains 3 and 6 pass from ``vin_clk`` to ``core_clk`` through a lockup
latch that opens when ``vin_clk`` falls, which leaves about 20 ns of hold
margin on that crossing. In capture only one clock pulses, so no flop takes
data that the other clock launched at the same edge (capture.sdc cuts that
hold check for this reason). The capture simulation applies this skew
either way (design review SR-3).

TAP
===

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - data register
   * - 0001
     - IDCODE, loaded by Test-Logic-Reset
     - 32 bits, 0x1CD00001
   * - 0100
     - SCAN
     - BYPASS, sets ``test_mode``
   * - 0101
     - MBIST
     - 1 bit, a 1 at Update-DR starts a run, sets ``mbist_mode``
   * - 0110
     - MBIST_RESULT
     - 171 bits
   * - every other code
     - BYPASS
     - 1 bit, captures 0

Every register shifts least significant bit first, on ``tdi`` and on
``tdo``. The instruction register captures 0001, so ``tdo`` shows 1, 0, 0, 0
during an instruction scan.

An instruction scan from Run-Test/Idle takes 10 rising TCK edges:

.. list-table::
   :header-rows: 1

   * - TCK edge
     - TMS
     - TDI
     - state after the edge
   * - 1
     - 1
     - any
     - Select-DR-Scan
   * - 2
     - 1
     - any
     - Select-IR-Scan
   * - 3
     - 0
     - any
     - Capture-IR
   * - 4
     - 0
     - any
     - Shift-IR, with 0001 captured
   * - 5 to 7
     - 0
     - IR[0] to IR[2]
     - Shift-IR
   * - 8
     - 1
     - IR[3]
     - Exit1-IR
   * - 9
     - 1
     - any
     - Update-IR, the instruction loads at the falling edge
   * - 10
     - 0
     - any
     - Run-Test/Idle, ``test_mode`` or ``mbist_mode`` set at this edge

TDI for edges 5 to 8 is 0, 0, 1, 0 for SCAN, 1, 0, 1, 0 for MBIST and 0,
1, 1, 0 for MBIST_RESULT.

A data scan of *n* bits from Run-Test/Idle takes *n* + 5 edges: TMS 1, 0, 0
(Select-DR-Scan, Capture-DR, Shift-DR), then *n* edges in Shift-DR that
take DR[0] to DR[*n*-1] from TDI with TMS 0 and TMS 1 on the last, then TMS
1 (Update-DR) and TMS 0 (Run-Test/Idle). ``tdo`` shows bit 0 of the
captured register from the falling edge before the first of those *n*
edges, and each following bit from the next falling edge.

Scan
====

Chains
------

Run 12's stitch (scan_chains.rpt of run 12) gives these chains. Chain *i*
takes ``scan_in[i]`` from ``vin_rgb[i]`` and drives ``scan_out[i]`` on
``vout_rgb[i]``. The stitch follows the placement, so a later run's chains
are read from its own report.

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - flops
     - lockup latches
     - clocks, from scan_in to scan_out
     - shifts from scan_in to scan_out
   * - 0
     - ``vin_rgb[0]``, ``vout_rgb[0]``
     - 1,330
     - 0
     - core_clk rising 1,330
     - 1,330
   * - 1
     - ``vin_rgb[1]``, ``vout_rgb[1]``
     - 1,329
     - 0
     - core_clk rising 1,329
     - 1,329
   * - 2
     - ``vin_rgb[2]``, ``vout_rgb[2]``
     - 1,330
     - 0
     - core_clk rising 1,330
     - 1,330
   * - 3
     - ``vin_rgb[3]``, ``vout_rgb[3]``
     - 1,330
     - 1
     - vin_clk 64, then core_clk rising 1,266
     - 1,330
   * - 4
     - ``vin_rgb[4]``, ``vout_rgb[4]``
     - 1,330
     - 0
     - core_clk rising 1,330
     - 1,330
   * - 5
     - ``vin_rgb[5]``, ``vout_rgb[5]``
     - 1,330
     - 0
     - core_clk falling 7, then core_clk rising 1,323
     - 1,329
   * - 6
     - ``vin_rgb[6]``, ``vout_rgb[6]``
     - 1,330
     - 1
     - vin_clk 132, then core_clk rising 1,198
     - 1,330
   * - 7
     - ``vin_rgb[7]``, ``vout_rgb[7]``
     - 1,330
     - 0
     - core_clk rising 1,330
     - 1,330

The chains hold 10,639 flops, spread 0.08% in length. Chain 5 starts with
the seven falling-edge flops, which take their bit 10 ns after it is applied,
so that chain shows a bit one shift earlier than its length. The 192 TAP
flops on TCK are not scanned (scan_swap.rpt of run 12).

Procedure
---------

#. Power up with ``trst_n`` and ``rst_n`` low and every clock low. Raise
   ``trst_n``, then ``rst_n``.
#. Give five TCK edges with TMS 1 (Test-Logic-Reset) and one with TMS 0
   (Run-Test/Idle).
#. Hold ``vin_vsync`` low and ``vin_de`` high, and load SCAN by an
   instruction scan. ``test_mode`` is set at its 10th edge, and the core is
   then held in reset by ``vin_vsync``. Leave TMS at 0.
#. Raise ``vin_vsync`` with both functional clocks low, at least one 40 ns
   cycle before the first shift.
#. Load: give 1,330 shift cycles with ``vin_de`` high and both clocks
   pulsing. The bit applied at 10 ns is taken at the next rising edge. The
   first bit of each load on chains 1 and 5 is a filler.
#. Capture: see the table below.
#. Unload and load the next pattern together in the next 1,330 shift
   cycles. The strobe 38 ns after the capture edge gives the last flop of
   each chain, and the strobe after shift *j* the flop *j* places before it.
   On chains 1 and 5 the last of the 1,330 strobes is not compared.

One pattern takes 1,331 cycles of 40 ns, 53.24 us. Core_clk patterns and
vin_clk patterns are separate sets (doc/plan.rst, "Test access").

Times in the capture table count from the last load edge.

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 0 ns
     - last load edge, both clocks rise
   * - 10 ns
     - ``vin_de`` to 0, pattern inputs applied
   * - 20 ns
     - both clocks fall, so the seven falling-edge flops of chain 5 capture
   * - 40 ns
     - capture edge, only ``core_clk`` or only ``vin_clk`` rises
   * - 50 ns
     - ``vin_de`` to 1, the next pattern's first bits applied
   * - 60 ns
     - the pulsed clock falls
   * - 78 ns
     - first unload strobe
   * - 80 ns
     - first unload shift, both clocks rise

The falling-edge flops thus capture at the falling edge of the last load
cycle, and in a core_clk pattern they shift once more at 60 ns, so the last
of them (next to the first rising flop of chain 5) is not observed in that
set. This is the timing that capture.sdc checks, with ``vin_de`` launched at
a rising edge and taken at the next falling edge. The pattern generator must
model it.

Expected outputs
----------------

The chain test shifts a pattern such as 0011 repeated through every chain
with ``vin_de`` high and no capture. Counting 40 ns cycles from their rising
edges, at the strobe of cycle *c*, ``vout_rgb[i]`` equals the bit applied in
cycle *c* - *L*, where *L* is the chain's shift count in the table (1,330, or
1,329 for chains 1 and 5). This is the check of ``flow/scan_sim.sh``.

A capture pattern's expected unload is its simulation on the final netlist.
No pattern set is kept in this repository. ``flow/capture_sim.sh`` loads a
random pattern, pulses one clock, unloads at the pins and compares the
unload with the capture evaluated from the cells' Liberty functions on the
same netlist (design review DR-9). In test mode every SRAM wrapper's read
register takes its registered write data, so no macro output reaches a
chain.

MBIST
=====

Procedure
---------

#. Power up with ``trst_n`` and ``rst_n`` low and ``core_clk`` running at
   115.2 MHz. Raise ``trst_n``, then ``rst_n``. Keep ``spi_cs_n`` high.
#. Give five TCK edges with TMS 1 and one with TMS 0.
#. Optionally shift IDCODE out (32 bits, 0x1CD00001).
#. Load MBIST by an instruction scan.
#. Shift a 1 into its 1-bit register. The run starts at the falling TCK edge
   in Update-DR.
#. Wait in Run-Test/Idle for 13,000 core cycles (112.85 us, 2,257 TCK
   cycles at 20 MHz). The run itself takes 10,247 cycles at most, computed
   below.
#. Load MBIST_RESULT by an instruction scan, then shift the 171 result bits
   out.

Loading another instruction, Test-Logic-Reset, ``trst_n`` low or ``rst_n``
low before the run ends stops the controller, and done then never sets. A
second 1 shifted under MBIST restarts the run, clearing the fail flags and
seeding the signatures. From Run-Test/Idle the whole procedure takes 10 + 6
+ 2,257 + 10 + 176 = 2,459 TCK cycles, 123 us at 20 MHz.

Duration
--------

The run was counted from rtl/cdu_mbist_ctrl.v and rtl/cdu_mbist_collar.v.

.. list-table::
   :header-rows: 1

   * - step
     - core_clk rising edges after the start toggle
   * - start toggle through two synchroniser flops and the edge detector,
       controller running
     - 3
   * - first operation registered
     - 4
   * - group 0, 10 operations per address over 512 addresses (w0, r0 w1,
       r1 w0, r0 w1, r1 w0, r0), one per cycle
     - 4 to 5,123
   * - group 1, directly after group 0
     - 5,124 to 10,243
   * - last read at the signature register, four cycles after its operation
       left the controller, and done set
     - 10,247

Each macro sees 5,120 operations, 2,560 of them reads, in 5,120 cycles
(44.44 us), and the five macros of a group run together. The toggle is
launched by TCK, so the run ends 10,246 to 10,247 core periods after the
falling TCK edge in Update-DR, at most 88.95 us at 115.2 MHz. The wait of
13,000 cycles in doc/plan.rst ("Test access") and in ``make mbist-sim``
leaves 27% over this. Done then passes a two-flop synchroniser on TCK, which
the MBIST_RESULT instruction scan covers.

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 0
     - done
   * - 1 to 10
     - fail flag of u_list0, u_list1, u_bank0 to u_bank7, in that order
   * - 11 + 16\ *m* to 26 + 16\ *m*
     - signature of macro *m* in the same order (*m* = 0 for u_list0 to 9
       for u_bank7), least significant bit first

Group 0 is u_list0, u_bank0, u_bank1, u_bank4 and u_bank5, group 1 the
others. Flags and signatures read 0 until done is seen in the TCK domain.

A passing chip gives done 1, every fail flag 0 and every signature 0xCF50
(doc/plan.rst, "Test access"), which is the value
0x67A867A867A867A867A867A867A867A867A867A8001 with bit 0 first on ``tdo``.
The first 27 bits out are 1, ten 0s, then 0000 1010 1111 0011 for u_list0.
A failing macro sets its flag, and its signature differs from 0xCF50.

What has been run
=================

* ``make mbist-sim`` runs this procedure through the TAP pins with a stuck
  read bit on u_bank6 and on u_list0. It passes on the RTL and the
  synthesised netlist, with 0xCF50 on every clean macro.
* ``make scan-sim`` and ``make capture-sim``, own checks of ``make
  signoff``, run on the final netlist. ``flow/scan_sim.sh`` traces the
  chains on the routed database against the stitch report and runs the
  chain test through every chain, and a report with a wrong chain length
  must fail. ``flow/capture_sim.sh`` runs a core_clk and a vin_clk capture
  pattern, each with ``vin_clk`` at 0 and 2 ns either way of ``core_clk``
  at the pins, and a pattern that pulses both clocks with ``vin_clk`` 2 ns
  early must fail. Both pass, with the bad cases failing, on
  run17_eco_ant_slot_b, the database of release v1.3 (runs/slot_eco.rst,
  "Sign-off"), and in run 19's clean rebuild on run19_eco_ant_slot and
  run19_eco_ant (runs/excerpts/run19_make_signoff.txt), and on
  run20_eco_ant_order_fix, the slot-order revision's signed-off database
  (runs/slot_order.rst, "Whole sign-off").
