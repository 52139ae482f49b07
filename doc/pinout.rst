======
Pinout
======

The Crombec-DCU has 74 pads on a die of 2157 x 3631 um: 56 signal pads and
18 supply pads. Video enters on the west edge and leaves on the east edge,
where the pads stand side by side at the height of the centre band. Clock,
reset, SPI, JTAG and the interrupt are on the north edge, and the south edge
holds only supply pads.

The tables give each edge in pad order, west and east from south to north,
north and south from west to east, as flow/pad_ring.tcl places them and
rtl/crombec_top.v instantiates them. The centre is the pad cell's centre
along its edge, measured from the die's south-west corner in run 12's routed
database (6_final.odb), with the 1 or 2 um by which the pad spacing ECO
moves the I/O supply pads at the ends of the west and east runs
(doc/floorplan.rst, "Pad ring"), as in releases v1.5 and v1.6; in v1.2, v1.3 and
v1.4 as released those five pads abut their neighbours, 1 or 2 um from
the centres given. Pad cells are 80 um wide and 180 um deep
(doc/floorplan.rst). The signal pad of port ``p`` is instance ``u_pad_p``,
with the bit index after an underscore for a bus (``u_pad_vin_rgb_0``).

Pad cells are the kit's ``sg13g2_`` I/O cells, at 3.3 V on IOVDD.
``IOPadIn`` loads the board with 0.22 pF and ``IOPadOut16mA`` and
``IOPadTriOut16mA`` drive 16 mA (kit Liberty, typical corner). Board loads
are in doc/integration.rst.

The mode columns name each pin's function in the four modes of doc/plan.rst
("Modes"). B, G and R are the RGB666 channels (B0 the least significant blue
bit). In shift and capture, "not used" inputs may take any constant,
"pattern input" is set by the scan pattern, and "not compared" outputs
change with the shifted data. Levels and timing are in
doc/test_procedures.rst.

West
====

.. list-table::
   :header-rows: 1

   * - no.
     - centre (um)
     - pin
     - pad cell
     - dir
     - drive
     - func
     - shift
     - capture
     - mbist
   * - 1
     - 506
     - IOVSS
     - ``IOPadIOVss``
     - supply
     - none
     - pad ground
     - same
     - same
     - same
   * - 2
     - 586
     - VSS
     - ``IOPadVss``
     - supply
     - none
     - core ground
     - same
     - same
     - same
   * - 3
     - 666
     - ``vin_rgb[0]``
     - ``IOPadIn``
     - in
     - none
     - B0 in
     - scan_in[0]
     - pattern input
     - B0 in
   * - 4
     - 746
     - ``vin_rgb[1]``
     - ``IOPadIn``
     - in
     - none
     - B1 in
     - scan_in[1]
     - pattern input
     - B1 in
   * - 5
     - 826
     - ``vin_rgb[2]``
     - ``IOPadIn``
     - in
     - none
     - B2 in
     - scan_in[2]
     - pattern input
     - B2 in
   * - 6
     - 906
     - ``vin_rgb[3]``
     - ``IOPadIn``
     - in
     - none
     - B3 in
     - scan_in[3]
     - pattern input
     - B3 in
   * - 7
     - 986
     - ``vin_rgb[4]``
     - ``IOPadIn``
     - in
     - none
     - B4 in
     - scan_in[4]
     - pattern input
     - B4 in
   * - 8
     - 1066
     - ``vin_rgb[5]``
     - ``IOPadIn``
     - in
     - none
     - B5 in
     - scan_in[5]
     - pattern input
     - B5 in
   * - 9
     - 1146
     - ``vin_rgb[6]``
     - ``IOPadIn``
     - in
     - none
     - G0 in
     - scan_in[6]
     - pattern input
     - G0 in
   * - 10
     - 1226
     - ``vin_rgb[7]``
     - ``IOPadIn``
     - in
     - none
     - G1 in
     - scan_in[7]
     - pattern input
     - G1 in
   * - 11
     - 1306
     - ``vin_rgb[8]``
     - ``IOPadIn``
     - in
     - none
     - G2 in
     - not used
     - pattern input
     - G2 in
   * - 12
     - 1386
     - ``vin_clk``
     - ``IOPadIn``
     - in
     - none
     - pixel clock, 57.6 MHz
     - shift clock, 25 MHz
     - one pulse or low
     - pixel clock
   * - 13
     - 1466
     - ``vin_rgb[9]``
     - ``IOPadIn``
     - in
     - none
     - G3 in
     - not used
     - pattern input
     - G3 in
   * - 14
     - 1546
     - ``vin_rgb[10]``
     - ``IOPadIn``
     - in
     - none
     - G4 in
     - not used
     - pattern input
     - G4 in
   * - 15
     - 1626
     - ``vin_rgb[11]``
     - ``IOPadIn``
     - in
     - none
     - G5 in
     - not used
     - pattern input
     - G5 in
   * - 16
     - 1706
     - ``vin_rgb[12]``
     - ``IOPadIn``
     - in
     - none
     - R0 in
     - not used
     - pattern input
     - R0 in
   * - 17
     - 1786
     - ``vin_rgb[13]``
     - ``IOPadIn``
     - in
     - none
     - R1 in
     - not used
     - pattern input
     - R1 in
   * - 18
     - 1866
     - ``vin_rgb[14]``
     - ``IOPadIn``
     - in
     - none
     - R2 in
     - not used
     - pattern input
     - R2 in
   * - 19
     - 1946
     - ``vin_rgb[15]``
     - ``IOPadIn``
     - in
     - none
     - R3 in
     - not used
     - pattern input
     - R3 in
   * - 20
     - 2026
     - ``vin_rgb[16]``
     - ``IOPadIn``
     - in
     - none
     - R4 in
     - not used
     - pattern input
     - R4 in
   * - 21
     - 2106
     - ``vin_rgb[17]``
     - ``IOPadIn``
     - in
     - none
     - R5 in
     - not used
     - pattern input
     - R5 in
   * - 22
     - 2186
     - ``vin_de``
     - ``IOPadIn``
     - in
     - none
     - DE
     - scan_en, 1
     - scan_en, 0
     - DE
   * - 23
     - 2266
     - ``vin_hsync``
     - ``IOPadIn``
     - in
     - none
     - HSYNC
     - not used
     - pattern input
     - HSYNC
   * - 24
     - 2346
     - ``vin_vsync``
     - ``IOPadIn``
     - in
     - none
     - VSYNC
     - test reset, 1
     - test reset, 1
     - VSYNC
   * - 25
     - 2426
     - VDD
     - ``IOPadVdd``
     - supply
     - none
     - core supply, 1.2 V
     - same
     - same
     - same
   * - 26
     - 2507
     - IOVDD
     - ``IOPadIOVdd``
     - supply
     - none
     - pad supply, 3.3 V
     - same
     - same
     - same

East
====

.. list-table::
   :header-rows: 1

   * - no.
     - centre (um)
     - pin
     - pad cell
     - dir
     - drive
     - func
     - shift
     - capture
     - mbist
   * - 1
     - 424
     - IOVSS
     - ``IOPadIOVss``
     - supply
     - none
     - pad ground
     - same
     - same
     - same
   * - 2
     - 505
     - IOVDD
     - ``IOPadIOVdd``
     - supply
     - none
     - pad supply, 3.3 V
     - same
     - same
     - same
   * - 3
     - 586
     - VSS
     - ``IOPadVss``
     - supply
     - none
     - core ground
     - same
     - same
     - same
   * - 4
     - 666
     - ``vout_rgb[0]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B0 out
     - scan_out[0]
     - scan_out[0]
     - B0 out
   * - 5
     - 746
     - ``vout_rgb[1]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B1 out
     - scan_out[1]
     - scan_out[1]
     - B1 out
   * - 6
     - 826
     - ``vout_rgb[2]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B2 out
     - scan_out[2]
     - scan_out[2]
     - B2 out
   * - 7
     - 906
     - ``vout_rgb[3]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B3 out
     - scan_out[3]
     - scan_out[3]
     - B3 out
   * - 8
     - 986
     - ``vout_rgb[4]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B4 out
     - scan_out[4]
     - scan_out[4]
     - B4 out
   * - 9
     - 1066
     - ``vout_rgb[5]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - B5 out
     - scan_out[5]
     - scan_out[5]
     - B5 out
   * - 10
     - 1146
     - ``vout_rgb[6]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G0 out
     - scan_out[6]
     - scan_out[6]
     - G0 out
   * - 11
     - 1226
     - ``vout_rgb[7]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G1 out
     - scan_out[7]
     - scan_out[7]
     - G1 out
   * - 12
     - 1306
     - ``vout_rgb[8]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G2 out
     - not compared
     - not compared
     - G2 out
   * - 13
     - 1386
     - ``vout_clk``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - pixel clock
     - not compared
     - not compared
     - pixel clock
   * - 14
     - 1466
     - ``vout_rgb[9]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G3 out
     - not compared
     - not compared
     - G3 out
   * - 15
     - 1546
     - ``vout_rgb[10]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G4 out
     - not compared
     - not compared
     - G4 out
   * - 16
     - 1626
     - ``vout_rgb[11]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - G5 out
     - not compared
     - not compared
     - G5 out
   * - 17
     - 1706
     - ``vout_rgb[12]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R0 out
     - not compared
     - not compared
     - R0 out
   * - 18
     - 1786
     - ``vout_rgb[13]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R1 out
     - not compared
     - not compared
     - R1 out
   * - 19
     - 1866
     - ``vout_rgb[14]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R2 out
     - not compared
     - not compared
     - R2 out
   * - 20
     - 1946
     - ``vout_rgb[15]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R3 out
     - not compared
     - not compared
     - R3 out
   * - 21
     - 2026
     - ``vout_rgb[16]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R4 out
     - not compared
     - not compared
     - R4 out
   * - 22
     - 2106
     - ``vout_rgb[17]``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - R5 out
     - not compared
     - not compared
     - R5 out
   * - 23
     - 2186
     - ``vout_de``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - DE
     - not compared
     - not compared
     - DE
   * - 24
     - 2266
     - ``vout_hsync``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - HSYNC
     - not compared
     - not compared
     - HSYNC
   * - 25
     - 2346
     - ``vout_vsync``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - VSYNC
     - not compared
     - not compared
     - VSYNC
   * - 26
     - 2426
     - VDD
     - ``IOPadVdd``
     - supply
     - none
     - core supply, 1.2 V
     - same
     - same
     - same
   * - 27
     - 2507
     - IOVDD
     - ``IOPadIOVdd``
     - supply
     - none
     - pad supply, 3.3 V
     - same
     - same
     - same
   * - 28
     - 2588
     - IOVSS
     - ``IOPadIOVss``
     - supply
     - none
     - pad ground
     - same
     - same
     - same

North
=====

.. list-table::
   :header-rows: 1

   * - no.
     - centre (um)
     - pin
     - pad cell
     - dir
     - drive
     - func
     - shift
     - capture
     - mbist
   * - 1
     - 386
     - VSS
     - ``IOPadVss``
     - supply
     - none
     - core ground
     - same
     - same
     - same
   * - 2
     - 492
     - ``core_clk``
     - ``IOPadIn``
     - in
     - none
     - core clock, 115.2 MHz
     - shift clock, 25 MHz
     - one pulse or low
     - core clock
   * - 3
     - 598
     - ``rst_n``
     - ``IOPadIn``
     - in
     - none
     - reset
     - 1
     - 1
     - 1
   * - 4
     - 704
     - ``spi_sck``
     - ``IOPadIn``
     - in
     - none
     - SPI clock
     - not used
     - pattern input
     - SPI clock
   * - 5
     - 810
     - ``spi_cs_n``
     - ``IOPadIn``
     - in
     - none
     - SPI select
     - not used
     - pattern input
     - 1
   * - 6
     - 916
     - ``spi_mosi``
     - ``IOPadIn``
     - in
     - none
     - SPI data in
     - not used
     - pattern input
     - SPI data in
   * - 7
     - 1022
     - ``spi_miso``
     - ``IOPadTriOut16mA``
     - out
     - 16 mA, tri-state
     - SPI data out
     - not compared
     - not compared
     - SPI data out
   * - 8
     - 1128
     - ``irq``
     - ``IOPadOut16mA``
     - out
     - 16 mA
     - interrupt
     - not compared
     - not compared
     - interrupt
   * - 9
     - 1234
     - ``tck``
     - ``IOPadIn``
     - in
     - none
     - TCK
     - TCK, TAP idle
     - TCK, TAP idle
     - TCK
   * - 10
     - 1340
     - ``tms``
     - ``IOPadIn``
     - in
     - none
     - TMS
     - 0
     - 0
     - TMS
   * - 11
     - 1446
     - ``tdi``
     - ``IOPadIn``
     - in
     - none
     - TDI
     - not used
     - not used
     - TDI
   * - 12
     - 1552
     - ``tdo``
     - ``IOPadTriOut16mA``
     - out
     - 16 mA, tri-state
     - TDO
     - high impedance
     - high impedance
     - TDO
   * - 13
     - 1658
     - ``trst_n``
     - ``IOPadIn``
     - in
     - none
     - TAP reset
     - 1
     - 1
     - 1
   * - 14
     - 1764
     - VDD
     - ``IOPadVdd``
     - supply
     - none
     - core supply, 1.2 V
     - same
     - same
     - same

South
=====

.. list-table::
   :header-rows: 1

   * - no.
     - centre (um)
     - pin
     - pad cell
     - dir
     - drive
     - func
     - shift
     - capture
     - mbist
   * - 1
     - 508
     - VDD
     - ``IOPadVdd``
     - supply
     - none
     - core supply, 1.2 V
     - same
     - same
     - same
   * - 2
     - 736
     - VSS
     - ``IOPadVss``
     - supply
     - none
     - core ground
     - same
     - same
     - same
   * - 3
     - 964
     - IOVDD
     - ``IOPadIOVdd``
     - supply
     - none
     - pad supply, 3.3 V
     - same
     - same
     - same
   * - 4
     - 1192
     - IOVSS
     - ``IOPadIOVss``
     - supply
     - none
     - pad ground
     - same
     - same
     - same
   * - 5
     - 1420
     - VDD
     - ``IOPadVdd``
     - supply
     - none
     - core supply, 1.2 V
     - same
     - same
     - same
   * - 6
     - 1648
     - VSS
     - ``IOPadVss``
     - supply
     - none
     - core ground
     - same
     - same
     - same

Supply pads
===========

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - west
     - east
     - north
     - south
   * - VDD, core 1.2 V
     - 5
     - 25
     - 26
     - 14
     - 1, 5
   * - VSS, core ground
     - 5
     - 2
     - 3
     - 1
     - 2, 6
   * - IOVDD, pads 3.3 V
     - 4
     - 26
     - 2, 27
     - none
     - 3
   * - IOVSS, pad ground
     - 4
     - 1
     - 1, 28
     - none
     - 4

The numbers are pad numbers in the edge tables. Every pad cell has all four
supply pins, which the pad ring joins by abutment, so the supply pads have
no ports in the netlist. The core ring on TopMetal1 and TopMetal2 joins the
five VDD and five VSS pads (doc/floorplan.rst, "Power grid").
