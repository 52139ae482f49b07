=============================================================
Runs 11 and 12: pipelined register file, repair at global route
=============================================================

Run 12 took commit 3f32f96 (RTL frozen at b3e7961, plus the TAP fix of
3f32f96) from synthesis to the GDS with seal ring and fill, at
``NUM_CORES=8``, and then ran the whole sign-off, ``signoff run
signoff/crombec.toml -D variant=run12 -j 14 --record --out
build/signoff/run12``. The verdict is SIGNOFF FAIL. The layout picture is
runs/run12_layout.png, the placement congestion runs/run12_place_congestion.png.

Changes since run 9
===================

- RTL (b3e7961): a pipeline stage on the register file's host read, its
  binner and fetch descriptor reads, and one flop per descriptor clock gate
  enable (doc/plan.rst, "RTL freeze"). TAP (3f32f96): the test enable sets
  only after the TAP has been in Test-Logic-Reset since ``rst_n``, for the
  gate-level TAP run that failed from random start seed2 in run 9.
- Flow: slew, capacitance, setup and hold are repaired on the global route's
  parasitics before the antenna diodes (flow/post_global_route.tcl); each
  clock gate moves to the centre of its gated clock's loads before the tree
  is balanced (flow/clock_tree.tcl); falling-edge scan flops start a chain
  instead of ending one (flow/scan_stitch.tcl); fill keeps 0.45 um from
  metal with 1.0 um second-pass squares, on the 5 nm grid (flow/seal_fill.py).
- Constraints: port budgets at the pins, the scan enable bounded in the flow
  SDC (commits 5749d61, bef136b).

Run 11
======

Run 11 was commit 928d01b (the pipeline without the TAP fix and the gate
move). Its clock tree needed 3,457 hold buffers; global route had no
overflow; the repair at global route read -1.05 ns setup and -1.59 ns hold
before and -0.81 / -0.56 ns after (list memory read registers, whose gated
read clock came 1.2 ns late at fast; flow/clock_tree.tcl's gate move answers
this), and detailed routing ended with 0 violations. The finish then did not
run: the TAP commit changed rtl/, and the make step of the finish rebuilt the
variant from synthesis. Run 11 was stopped and has no sign-off; its
global-route log was overwritten by the restart, so the figures above are
those read from it during the run.

Run 12 flow
===========

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 54,156 logic cells without buffers, 11,035 flip-flops
       (runs/excerpts/cell_count.txt has run 6's count per unit)
   * - scan
     - 8 chains of 1,329 to 1,330 flops, spread 0.08%; the seven
       falling-edge flops start chain 5
   * - clock tree
     - 79 clock gates moved to their branches, 628 delay buffers in front of
       early gates, 2,273 hold buffers at a 0.1 ns margin (run 11: 3,457);
       setup left -0.91 ns on vout_rgb against the flow SDC
   * - global route
     - no overflow; the repair read -1.04 ns setup, -0.40 ns hold, 37 slew
       and 28 capacitance misses and left -1.04 / -0.17 ns, 25 and 25 (the
       25 output pads, whose 10 pF board load sign-off holds to their tables);
       37 repair buffers, 35 hold buffers, 515 antenna diodes
   * - detailed route
     - 45 minutes for the first pass at 8 threads, 0 violations after each of
       four passes (92 more diodes between them)
   * - finish
     - setup slack by group at slow: core_clk +0.22 ns, vout_clk -0.67 ns
       (flow SDC); hold at fast: core_clk -0.03 ns
   * - GDS
     - Metal2 35.7%, Metal3 43.0%, Metal4 43.6%, Metal5 43.3% over the die
       after fill; Activ 36.1%
   * - utilization (``make utilization``)
     - 53.9% against 53%: 1.335 mm2 of cells and 0.938 mm2 of macros in a
       1444.3 x 2918.2 um core; die 2157 x 3631 um, aspect 1.68
   * - scan wire (``make scan-wire``)
     - 3.62% of 4.40 m of routed signal wire, limit 8%
   * - clock tree after routing (6_final_clock.txt)
     - core_clk skew 0.942 ns slow, 0.511 fast, mean 3.241 / 1.500 ns;
       vin_clk 0.36 ns later than core_clk at slow

Sign-off
========

SIGNOFF FAIL: 22 checks pass, among them lvs, routing, antenna, ir, power
(119.1 mW), sdc, constrained, exceptions, crossings, bench, coverage, rtl,
grid, macros and parasitics. gatesim (23 of 23 runs pass) and equiv (7 of 7
compare) fail only because their run-9 pending rows no longer matched a
failure; those rows are removed. slack fails, and mutants, drc, clocks and
electrical stay open with rows in signoff/pending. The summary is
runs/excerpts/run12_signoff_summary.txt, the worst paths per mode, corner and
check runs/excerpts/run12_worst_paths.txt (written by flow/worst_paths.py),
and the figures are in runs/signoff.csv.

.. code-block:: text

   setup/func/slow       -0.23 ns  u_crossbar/rot[1] -> u_bank1/addr_q[4], 4 endpoints (run 9: -9.58)
   setup/capture/slow    -3.37 ns  vin_de -> u_video_out/vout_clk SCE, 1 endpoint (run 9: -18.72)
   hold/func/fast        -0.03 ns  u_list1/wdata_q[32] -> A_DIN[32], 2 endpoints (run 9: -0.39 at slow)
   hold/shift/slow       -2.81 ns  vin_rgb[0] (scan in) -> first chain flop SCD, 27 endpoints
   removal/shift/slow    -2.35 ns  vin_vsync (test reset) -> RESET_B, 1,139 endpoints
   recovery              met (run 9: -4.53 ns)
   output setup          met in every mode (run 9: -3.76 ns on vout_rgb[4] in shift)
   electrical slew       16 core pins over at slow, worst 3.05 ns (run 9: 699, 6.76 ns)
   electrical cap        spi_miso and tdo pads 10.25 pF against 10 pF; 19 core pins, worst 452 fF
   clocks slew           65 clock pins over 150 ps at typical, worst 559 ps (run 9: 217, 971 ps)
   drc                   GFil.g 14.9% against 15%; M2Fil.h 7, M3Fil.h 4, M4Fil.h 4 windows

Causes and next steps
=====================

- The scan inputs' hold and the test reset's removal in shift and capture
  are not seen by the flow: the flow SDC leaves the scan ports' min budget
  and the test reset's hold side to the mode SDCs. A hold repair against the
  shift SDC, or those constraints in the flow SDC, is the next flow change.
- The capture miss is the scan enable into one falling-edge flop: half the
  40 ns capture period less the 16 ns input budget; the flow's bound of 31 ns
  does not see the falling edge.
- The four func setup misses and the residual slew and capacitance came
  after the repair at global route; an ECO repair on the routed database
  (``make eco``) is the planned answer, not run on run 12.
- GatPoly fill is denser since the run (flow/seal_fill.py): on run 12's GDS
  filled again it reached 15.2%, and ``signoff run -D variant=run12 --only
  drc`` on it passes GFil.g, leaving the M2Fil.h, M3Fil.h and M4Fil.h windows
  (runs/excerpts/run12_drc_refill.txt). Those windows are explained in
  signoff/pending.
- flow/scan_sim.sh on run 12's 6_final.odb stopped at its chain trace: the
  resizer took out five of the eight ``u_scan_out_buf`` cells that mark the
  chain ends after the chains were stitched. On chain 1 the last flop's Q
  still reaches the scan-out multiplexer through a repair buffer; the other
  chains were not traced, and no shift simulation ran on run 12.
