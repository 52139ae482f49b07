# Crombec-DCU

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster, built as one full chip in IHP SG13G2 with a pad ring. It
takes the host's RGB666 video on a 57.6 MHz forwarded clock, blends up to six
overlay layers (sixteen descriptors, A8-with-color or ARGB4444 images in
16 KB of on-chip SRAM) into every pixel, and drives a 1440x540 panel with a
fixed delay. The core runs at 115.2 MHz with ten SRAM macros, full scan, an
IEEE 1149.1 TAP and March C- MBIST.

![Placed chip, run 6](runs/placement_density.png)

The specification is doc/plan.rst, the ports and registers
doc/interface.rst, the floorplan doc/floorplan.rst and the review
doc/design_review.rst with its state in doc/review.rst.

**The chip is not signed off.** It is placed with scan and has a clock
tree; its first global route (run 7) did not converge, so the GDS and the
sign-off run are not done yet (see "Open" below).

## Test command

    make check

`.ci/run` calls it. It runs the reference model's tests; the sign-off
command's lock, design, bench, coverage and mutants checks; the flow
through placement; the early constraint check on the placed database; the
floorplan check (pinout, die shape, macro orientation and keep-outs,
utilization, signal layers) and the routed utilization script, each with a
bad input that must fail; the scan chain
check with its bad inputs; and the four-state reset check with its bad
input.

Other targets: `make synth floorplan place cts route final gds` (the flow,
results under build/flow; `gds` adds the seal ring and fill), `make
utilization` and `make scan-wire` (on the routed database), `make mbist-sim` (MBIST through the TAP with one
macro corrupted), `flow/scan_sim.sh DB` (shift through every chain).

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 115.2 MHz (8.6806 ns) | core_clk WNS +0.478 ns at placement, slow corner, 5% OCV, ideal clocks | run 6 |
| video outputs | 8.0 ns before vout_clk into 10 pF | not measured: -1.45 ns before the clock tree gives vout_clk its latency | run 6 |
| hold, every corner | 0.05 ns uncertainty | not measured by sign-off; the flow inserted 3,116 hold buffers at a 0.1 ns margin | run 7 |
| clock tree | skew and latency per clock | core_clk 0.926 ns skew slow, 0.467 fast; vin_clk mean 0.126 ns after core_clk's (slow) | run 7 |
| modes | func, shift, capture, mbist | four SDCs; `signoff --early` on the placed database | run 6 |
| utilization | 53% on the routed chip | not routed; 48.6% at placement (1.112 mm2 cells, 0.938 mm2 macros, 4.215 mm2 core) | run 7 |
| die | about 1.7 times as tall as wide | 2157 x 3631 um, 1.68 | run 6 |
| latency | at most 13 core cycles, fixed | 10 cycles from the read register to the output register; pad to pad 22.15 cycles, equal over every start and relock | bench run `video` |
| throughput | one pixel per two core cycles | `FIGURE cycles_per_pixel 2.000` with every slot blending on every tile | bench run `workload` |
| size | about 32,000 cells, 6 to 8 slots | 54,339 logic cells at NUM_SLOTS = 6 (ceiling 64,000) | run 6 |
| scan chains | 8, within 1% | 8 x 1,276 flops, spread 0.00%, lockup latch at each domain change, each synchroniser's first stage before its second | run 7 |
| scan wire | under 8% of signal wire | not measured (not routed) | |
| bench | every run passes | 11 runs, 16 of 16 items, about 28 s | runs/bench.rst |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | runs/bench.rst |
| mutants | 26 of 30, and 14 of 20 in control | 23 of 30 (pending, survivors listed), 17 of 20 | runs/bench.rst |
| MBIST | all ten pass, a corrupted one flagged | pass on the RTL and the synthesised netlist; stuck bit flagged on u_bank6 and u_list0 | `make mbist-sim` |
| IR drop | 1.6% at full load | not measured | |
| DRC, LVS | clean | not run | |

## NUM_SLOTS

The first synthesis at eight slots gave 83,851 logic cells against a plan of
32,000. The slot was cut from 995 to 544 flip-flops, and six slots, the
lowest accepted, come nearest the plan: 54,339 cells mapped for delay
(46,429 with ABC's area script, whose blend stages missed timing by 1.4 ns).
The register file (9,200 cells, two descriptor sets of 1,856 bits) and the
six slots (3,600 each) are the largest units; runs/excerpts/cell_count.txt
has every unit.

## RTL freeze

The RTL is frozen at commit 0c744f5 (the last change to rtl/). Runs 6 and 7
called for no RTL change: the scan ordering and constraint faults they
showed were fixed in the flow and the SDCs. A later RTL change must cite a
report, a review finding or a failing test.

## Open

- Routing. Run 7's global route did not converge: about 10,000 overflow
  over three rounds, three quarters of it in the west half of the north bank
  row and its channel, where the register file spreads
  (runs/first_route.rst). The next floorplan gives the register file rows of
  its own. Detailed routing, antennas, fill, seal ring and GDS follow; the
  stages are scripted (flow/cts.tcl to flow/seal_fill.py) but have not run
  to the end on this RTL.
- The whole `signoff run` in every mode, runs/signoff.csv, the routed
  utilization (flow/utilization.py) and the scan-wire share
  (flow/scan_wire.py) wait for the routed chip.
- In the func and mbist modes the path from each scan input pin into the
  first flop's SCD is timed, since OpenSTA keeps the SCD check while SCE is
  0. A false path there leaves that vin_clk to core_clk crossing unbounded
  (the early run's constrained check failed on it), so it needs a
  set_max_delay bound instead.
- Mutants over all modules: 23 of 30 caught against 26 (pending row, with
  the survivors in runs/bench.rst).
- Hold, the video output budget, IR drop, DRC and LVS are unmeasured until
  then.
- Scan: the capture simulation on the final netlist (DR-9) and a capture
  simulation with skew between core_clk and vin_clk (SR-3) are not built or
  run.
- Gate-level simulation: a reset held from time zero never acts on
  asynchronous-reset flip-flops in an event-driven simulation; the register
  file's clock gates now pass the clock in reset, but the TAP relies on
  `trst_n` falling or `tck` running, which the bench must provide.

## Tools

The project needs the installed `signoff` command (the sign-off of this
design: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with
the IHP SG13G2 kit in `$PDK_ROOT`.
