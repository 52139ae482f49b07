# Crombec-DCU

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster, built as one full chip in IHP SG13G2 with a pad ring. It
takes the host's RGB666 video on a 57.6 MHz forwarded clock, blends up to six
overlay layers (sixteen descriptors, A8-with-color or ARGB4444 images in
16 KB of on-chip SRAM) into every pixel, and drives a 1440x540 panel with a
fixed delay. The core runs at 115.2 MHz with ten SRAM macros, full scan, an
IEEE 1149.1 TAP and March C- MBIST.

![Routed chip, run14_eco3 (Metal2 to Metal4)](runs/run14_eco3_layout.png)

The specification is doc/plan.rst, the ports and registers
doc/interface.rst, the floorplan doc/floorplan.rst and the review
doc/design_review.rst with its state in doc/review.rst.

**The chip is not signed off.** The whole sign-off on run14_eco3 gives
SIGNOFF OPEN with 27 checks passing. One antenna rule miss is open: the net
``rst_n_in`` at an ECO repair buffer (ratio 556 against 200), listed in
signoff/pending. The closing run is run 14, one `make signoff` from a
clean checkout of commit bb032f3 (runs/fourth_signoff.rst). Its sign-off
found a fault of the flow SDC that hid the scan inputs' hold, and the ECO
was run again on run 14's routed database as run14_eco3 at commit 84a4641.
The figures below are run14_eco3's unless a run is named. A `make signoff`
from the last commit rebuilds from synthesis and has not been run.

The hand-off views (`make handoff`) come from run14_eco3's database
(build/flow/results/ihp-sg13g2/crombec/run14_eco3, commit 84a4641).
Continuous integration (`.ci/run`, `make check`) took 20.5 minutes on
this machine with a sign-off running beside it (a clean clone, empty HOME).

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
with one macro corrupted), `make scan-sim`, `make capture-sim`, `make mbist-sim`, `make mbist-drop` (netlist simulations and the MBIST drop on the routed chip), `make signoff` (the chip, the ECO, the sign-off and the own checks).
The sign-off is `signoff run signoff/crombec.toml` after `make gds`.

## Targets

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 115.2 MHz (8.6806 ns) | setup met in every mode and corner, +0.230 ns at slow in func (crossbar rotation into u_bank1) | run14_eco3, `--only` slack |
| video outputs | 8.0 ns before vout_clk into 10 pF | met in every mode | run14_eco3 |
| hold, every corner | 0.05 ns uncertainty | met in every mode, worst +0.039 ns | run14_eco3 |
| recovery and removal | test reset in shift and capture | met | run14_eco3 |
| clock tree | skew and latency per clock | core_clk skew 0.507 ns slow, 0.354 fast on the rising-edge registers, mean 2.606 / 1.211 ns (budget 0.40 / 0.20, doc/plan.rst); vin_clk skew 0.013 ns; no clock pin over 150 ps at typical (worst 125 ps) | run 14 (6_final_clock.txt), run14_eco3 |
| slew, capacitance, fanout | Liberty limits | no miss | run14_eco3 |
| modes | func, shift, capture, mbist | timed in all four; sdc, constrained and exceptions pass | run 14 sign-off |
| utilization | 53% on the routed chip | 52.9% (1.293 mm2 cells, 0.938 mm2 macros, 4.215 mm2 core) | run 14, `make utilization` |
| die | about 1.7 times as tall as wide, at most 7.94 mm2 | 2157 x 3631 um (7.83 mm2), 1.68 | run 14 |
| latency | at most 13 core cycles, fixed | 10 cycles from the read register to the output register; pad to pad 22.15 cycles, equal over every start and relock | bench run `video` |
| throughput | one pixel per two core cycles | `FIGURE cycles_per_pixel 2.000` with every slot blending on every tile | bench run `workload` |
| size | about 32,000 cells, 6 to 8 slots | 54,136 logic cells at NUM_SLOTS = 6 (ceiling 64,000) | run 14 synthesis |
| scan chains | 8, within 1% | 8 x 1,329 to 1,330 flops, spread 0.08%; shift through every chain on the final netlist | run 14, `make scan-sim` |
| scan wire | under 8% of signal wire | 3.60% | run 14, `make scan-wire` |
| bench | every run passes | 16 of 16 on the RTL; 22 of 22 gate-level runs | run 14 sign-off |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | run 14 sign-off |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20 | run 14 sign-off |
| MBIST | all ten pass, a corrupted one flagged | every macro's signature cf50 on the final netlist; stuck bits flagged on u_bank6 and u_list0 | run 14, `make mbist-sim` |
| MBIST drop | 2% per rail at 1.25 times the MBIST power | group 1 1.02% VSS, 0.89% VDD (group 0 0.98%) | run 14, `make mbist-drop` |
| IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | 0.62% at 110.5 mW (workload, typical corner), static from the pads | run 14 sign-off |
| DRC, LVS | clean | DRC and LVS pass | run 14 sign-off |
| antenna | kit rule | 1 net open (rst_n_in, ratio 556) | run14_eco3 |

## NUM_SLOTS

The first synthesis at eight slots gave 83,851 logic cells against a plan of
32,000. The slot was cut from 995 to 544 flip-flops, and six slots, the
lowest accepted, come nearest the plan: 54,339 cells mapped for delay
(46,429 with ABC's area script, whose blend stages missed timing by 1.4 ns).
The register file (9,200 cells, two descriptor sets of 1,856 bits) and the
six slots (3,600 each) are the largest units; runs/excerpts/cell_count.txt
has every unit.

## RTL freeze

The RTL is frozen at commit b3e7961; the TAP change of 3f32f96 is the last change to rtl/. It cites run
9's sign-off (runs/first_signoff.rst): the register file's host read, the
binner's and fetch's descriptor reads and the descriptor clock gates'
enables each gathered sixteen descriptors in one core cycle and missed setup
at slow by 5.67 to 9.58 ns. Each now has a pipeline stage (doc/plan.rst,
"RTL freeze"); a register read is acknowledged a cycle later, which the SPI
frames do not show. Commit 3f32f96 then changed the TAP, citing run 9's
failing gate-level TAP run from random start seed2: the test enable sets
only after the TAP has been in Test-Logic-Reset since `rst_n`. Runs 6 and 7
called for no RTL change. A later RTL change must cite a report, a review
finding or a failing test.

## Open

- Antenna: ``rst_n_in`` breaks the rule on Metal2 at the ECO's repair
  buffer ``fanout27564`` (ratio 556). The ECO's antenna repair stopped at
  its limit of three rounds with this net left (signoff/pending).
- core_clk skew is 0.507 ns at slow against the plan's budget of 0.40 ns
  (doc/plan.rst), with setup and hold met.
- The tree stage leaves tck's leaf buffers up to 780 um from the TAP's
  registers; the ECO moves them. The same move belongs in the tree stage.
- The ECO's repair_design adds buffers for fanout on nets without
  parasitics; the ECO makes them ``sg13g2_buf_4`` afterwards.
- The four-state reset check asserts ``trst_n`` with ``rst_n`` at power-up,
  the board rule; a board that leaves ``trst_n`` high cannot be shown by a
  four-state simulation.
- One RTL fault is listed in runs/bench.rst: a slot that misses one pixel
  misses the rest of its line.

## Tools

The project needs the installed `signoff` command (the sign-off of this
design: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with
the IHP SG13G2 kit in `$PDK_ROOT`.
