# Crombec-DCU

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster, built as one full chip in IHP SG13G2 with a pad ring. It
takes the host's RGB666 video on a 57.6 MHz forwarded clock, blends up to six
overlay layers (sixteen descriptors, A8-with-color or ARGB4444 images in
16 KB of on-chip SRAM) into every pixel, and drives a 1440x540 panel with a
fixed delay. The core runs at 115.2 MHz with ten SRAM macros, full scan, an
IEEE 1149.1 TAP and March C- MBIST.

![Routed chip, run 9](runs/run9_layout.png)

The specification is doc/plan.rst, the ports and registers
doc/interface.rst, the floorplan doc/floorplan.rst and the review
doc/design_review.rst with its state in doc/review.rst.

**The chip is not signed off.** Run 9 routed it to a GDS with seal ring and
fill, and its whole sign-off gave SIGNOFF FAIL: 20 checks pass, LVS, IR drop,
routing and antennas among them, while timing, electrical limits, clock slew,
fill DRC and one gate-level run fail (runs/first_signoff.rst, "Open" below).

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
route-trial` (global route of the placement, to judge a floorplan), `make
eco` (timing and electrical repair on the routed database, into the `eco`
variant), `make handoff` (GDS, netlist, SPEF, per-mode SDC, abstract LEF and
Liberty per corner under build/handoff), `make utilization` and `make
scan-wire` (on the routed database), `make mbist-sim` (MBIST through the TAP
with one macro corrupted), `flow/scan_sim.sh DB` (shift through every chain).
The sign-off is `signoff run signoff/crombec.toml` after `make gds`.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 115.2 MHz (8.6806 ns) | setup -9.58 ns at slow (register file read multiplexer), 294 endpoints; -1.89 ns at typical | run 9 sign-off |
| video outputs | 8.0 ns before vout_clk into 10 pF | met in func and mbist; -3.76 ns in shift and capture on vout_rgb[4] | run 9 sign-off |
| hold, every corner | 0.05 ns uncertainty | -0.39 ns at slow, -0.21 ns at fast, up to 151 endpoints | run 9 sign-off |
| clock tree | skew and latency per clock | core_clk 1.266 ns skew slow, 0.622 fast, mean 3.342 / 1.566 ns; 217 clock pins over 150 ps slew | run 9 (6_final_clock.txt, sign-off) |
| modes | func, shift, capture, mbist | timed in all four; port budgets now at the pins (sdc passes on run 9's chip) | run 9 |
| utilization | 53% on the routed chip | 53.1% (1.302 mm2 cells, 0.938 mm2 macros, 4.215 mm2 core) | run 9, `make utilization` |
| die | about 1.7 times as tall as wide | 2157 x 3631 um, 1.68 | run 9 |
| latency | at most 13 core cycles, fixed | 10 cycles from the read register to the output register; pad to pad 22.15 cycles, equal over every start and relock | bench run `video` |
| throughput | one pixel per two core cycles | `FIGURE cycles_per_pixel 2.000` with every slot blending on every tile | bench run `workload` |
| size | about 32,000 cells, 6 to 8 slots | 54,339 logic cells at NUM_SLOTS = 6 (ceiling 64,000) | run 6 |
| scan chains | 8, within 1% | 8 x 1,276 flops, spread 0.00%, lockup latch at each domain change, each synchroniser's first stage before its second | run 9, `make check-scan` |
| scan wire | under 8% of signal wire | 2.51% | run 9, `make scan-wire` |
| bench | every run passes | 16 of 16 items on the RTL; the synthesised netlist fails one TAP run from one random start | run 9 sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | runs/bench.rst |
| mutants | 26 of 30, and 14 of 20 in control | 23 of 30 (pending, survivors listed), 17 of 20 | run 9 sign-off |
| MBIST | all ten pass, a corrupted one flagged | pass on the RTL and the synthesised netlist; stuck bit flagged on u_bank6 and u_list0 | `make mbist-sim` |
| IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | VDD 0.63%, VSS 0.61% at 115.2 mW (workload run, typical corner), static from the pads | run 9 sign-off |
| DRC, LVS | clean | LVS clean; DRC fails on fill (off-grid squares, spacing, coverage), fixed in part since | run 9 sign-off |

## NUM_SLOTS

The first synthesis at eight slots gave 83,851 logic cells against a plan of
32,000. The slot was cut from 995 to 544 flip-flops, and six slots, the
lowest accepted, come nearest the plan: 54,339 cells mapped for delay
(46,429 with ABC's area script, whose blend stages missed timing by 1.4 ns).
The register file (9,200 cells, two descriptor sets of 1,856 bits) and the
six slots (3,600 each) are the largest units; runs/excerpts/cell_count.txt
has every unit.

## RTL freeze

The RTL is frozen at commit b3e7961, the last change to rtl/. It cites run
9's sign-off (runs/first_signoff.rst): the register file's host read, the
binner's and fetch's descriptor reads and the descriptor clock gates'
enables each gathered sixteen descriptors in one core cycle and missed setup
at slow by 5.67 to 9.58 ns. Each now has a pipeline stage (doc/plan.rst,
"RTL freeze"); a register read is acknowledged a cycle later, which the SPI
frames do not show. Runs 6 and 7 called for no RTL change. A later RTL
change must cite a report, a review finding or a failing test.

## Open

The whole list, with causes, is in signoff/pending and runs/first_signoff.rst.

- Timing. The register file's host read and fetch's descriptor read each
  gather 16 descriptors in one core cycle and miss by 9.58 and 8.24 ns at
  slow after routing. The fix is a pipeline stage in the register file, an
  RTL change that cites run 9's sign-off report.
- The flow SDC cut vin_de to core_clk, so the scan enable's tree was never
  repaired (-18.7 ns in capture). It now bounds that path at 24 ns past the
  pin's delay; no run has used the bound yet.
- Slew, capacitance, recovery and clock slew come from drive-1 placement
  buffers on long routed nets and from the register file's gated clock
  branches. `make eco` repairs them on the routed database; its first trial
  stopped in incremental global routing (GRT-0183) before detailed routing
  (runs/first_signoff.rst).
- Hold: up to -0.39 ns on list memory write data and scan paths, with no
  repair after routing yet.
- DRC: fill off the 5 nm grid (fixed in flow/seal_fill.py, not yet rerun),
  34 filler spacings under 0.42 um, and metal coverage under 25% in up to
  seven 800 um windows of the centre band.
- equiv has not run since the scan hold was moved to the buffer's input; rtl
  passed with it.
- Mutants over all modules: 23 of 30 caught against 26 (pending row, with
  the survivors in runs/bench.rst).
- Gate-level: one TAP run on the synthesised netlist fails from one random
  start; a reset held from time zero never acts on asynchronous-reset
  flip-flops in an event-driven simulation, and the TAP relies on `trst_n`
  falling or `tck` running.
- Scan: the capture simulation on the final netlist (DR-9) and a capture
  simulation with skew between core_clk and vin_clk (SR-3) are not built or
  run.
- The strip west of the list memories (0.39 mm2) holds no cells, since the
  register file does not fit in it (doc/floorplan.rst).

## Tools

The project needs the installed `signoff` command (the sign-off of this
design: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with
the IHP SG13G2 kit in `$PDK_ROOT`.
