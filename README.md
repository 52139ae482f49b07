# Crombec-DCU

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster, built as one full chip in IHP SG13G2 with a pad ring. It
takes the host's RGB666 video on a 57.6 MHz forwarded clock, blends up to six
overlay layers (sixteen descriptors, A8-with-color or ARGB4444 images in
16 KB of on-chip SRAM) into every pixel, and drives a 1440x540 panel with a
fixed delay. The core runs at 115.2 MHz with ten SRAM macros, full scan, an
IEEE 1149.1 TAP and March C- MBIST.

![Routed chip, run16_eco_ant (Metal2 to Metal4)](runs/run16_eco_ant_layout.png)

The specification is doc/plan.rst, the ports and registers
doc/interface.rst, the floorplan doc/floorplan.rst and the review
doc/design_review.rst with its state in doc/review.rst.

## Revisions

| revision | commit | database | sign-off | what differs |
| --- | --- | --- | --- | --- |
| v1.2 (tag) | a494b05 (flow at 96ec624) | run16_eco_ant, rebuilt figure for figure as run17_eco_ant | `SIGNOFF PASS crombec: 30 passed` (`--release`, run16_eco_ant) | the released chip |
| slot-recovery | 5e8070b and later | run17_eco_ant_slot, a functional ECO on run17_eco_ant (runs/slot_eco.rst) | not signed off: database unfinished, sign-off not run | a slot shows content again after a missed pixel (eco/slot_recovery/rtl.patch); 869 cells copied in, 994 removed, 122 repair buffers |

The signed-off revision is v1.2. The slot-recovery revision is built and
its bench, model, unit bench, mutants and coverage pass, but its database
was not finished in this run (the last session's filler placement), has
seven nets over the antenna rule, and its sign-off has not run, so v1.3 is
not released (runs/slot_eco.rst, "Open").

**Release v1.2 is signed off: `SIGNOFF PASS crombec: 29 passed`** (not
applicable: frozen, rebuilt, levels, faults, record). The closing run is
run 16 (runs/sixth_signoff.rst): one `make signoff FLOW_VARIANT=run16
NUM_CORES=12 SIGNOFF_CORES=12` on commit 96ec624 with an empty build folder
and no uncommitted change, from synthesis through `make eco` and `make
eco-antenna` to the whole sign-off with `--record` on `run16_eco_ant`, with
the pending list empty. Every own check of `make signoff` passed on the same
database, and `make signoff` ended without an error (summary in
runs/excerpts/run16_eco_ant_signoff_summary.txt). Run 16 repeats run 15
(runs/fifth_signoff.rst) figure for figure at 12 threads. The figures below
are run16_eco_ant's unless a run is named. What stays open against the
project's own budgets is listed under "Open".

Release v1.2 (tag) is made from run16_eco_ant, the signed-off database;
v1.1 (run15_eco_ant2, not signed off) and v1.0 (run14_eco3) are older.
The release run, `signoff run signoff/crombec.toml --release -D
variant=run16_eco_ant`, started on commit 96ec624 and gave `SIGNOFF PASS
crombec: 30 passed` (record 17 of 17 against runs/signoff.csv; not
applicable: frozen, rebuilt, levels, faults), in
runs/excerpts/run16_eco_ant_release_summary.txt.

The hand-off views (`make handoff`) come from run16_eco_ant's database
(build/flow/results/ihp-sg13g2/crombec/run16_eco_ant, commit 96ec624):
GDS with seal ring and fill, abstract LEF, netlist, SDC per mode, and SPEF
and Liberty for the slow, typical and fast corners, each corner's Liberty
written in a session of its own.
Continuous integration (`.ci/run`, `make check`) ran in 19.9 minutes on a
clean clone of commit 2cceb16 with an empty HOME and ended with no error
after its last step; the commits after it change only runs/ and this
paragraph.

## Test command

    make check

`.ci/run` calls it. It runs the reference model's tests; the sign-off
command's lock, design, bench, coverage and mutants checks; the flow
through placement; the early constraint check on the placed database; the
floorplan check (pinout, die shape, macro orientation and keep-outs,
utilization, signal layers) and the routed utilization script, each with a
bad input that must fail; the scan chain
check with its bad inputs; and the four-state reset check with its bad
input. For the slot-recovery revision it applies the patches of
eco/slot_recovery to a copy under build/eco/slot_recovery and runs the
revision's model tests, its slot unit bench (which must fail on v1.2's
slot) and the sign-off's lock, design and bench checks of
signoff/crombec_slot_eco.toml, the strict recovery run among them.

Other targets: `make synth floorplan place cts route final gds` (the flow,
results under build/flow; `gds` adds the seal ring and fill), `make
route-trial` (global route of the placement, to judge a floorplan), `make
eco` (timing and electrical repair on the routed database, into the `eco`
variant), `make eco-antenna` (the last antenna and load repair on the ECO's
database, into the `eco_ant` variant), `make handoff` (GDS, netlist, SPEF and
Liberty per corner, per-mode SDC and abstract LEF under build/handoff), `make utilization` and `make
scan-wire` (on the routed database), `make mbist-sim` (MBIST through the TAP
with one macro corrupted), `make scan-sim`, `make capture-sim`, `make mbist-sim`, `make mbist-drop` (netlist simulations and the MBIST drop on the routed chip), `make signoff` (v1.2's chip, both ECO stages, its sign-off and own checks, and beside them
the slot-recovery ECO with its own sign-off and the same own checks), `make
slot-eco SLOT_ECO_BASE=VARIANT` (the slot-recovery ECO on a final database,
into `VARIANT_slot`), `make slot-eco-frozen` (its sign-off's list of removed
and moved cells) and `make slot-eco-picture`. `make handoff` builds either
revision's views: `FLOW_VARIANT=run17_eco_ant_slot
SIGNOFF_CONFIG=signoff/crombec_slot_eco.toml` for the ECO revision.
The sign-off is `signoff run signoff/crombec.toml` after `make gds`, and
`signoff run signoff/crombec_slot_eco.toml -D base=VARIANT -D
variant=VARIANT_slot` for the ECO revision.

## Targets (release v1.2)

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 115.2 MHz (8.6806 ns) | setup met in every mode and corner, +0.200 ns at slow in func (crossbar rotation into u_bank1) | run16_eco_ant sign-off |
| video outputs | 8.0 ns before vout_clk into 10 pF | met in every mode | run16_eco_ant sign-off |
| hold, every corner | 0.05 ns uncertainty | met in every mode, worst +0.045 ns (fast, func) | run16_eco_ant sign-off |
| recovery and removal | test reset in shift and capture | met, worst +0.334 ns | run16_eco_ant sign-off |
| clock tree | skew and latency per clock | core_clk skew 0.471 ns slow, 0.364 fast on the rising-edge registers, mean 2.621 / 1.217 ns (budget 0.40 / 0.20, doc/plan.rst); vin_clk skew 0.022 ns, its mean +0.347 ns after core_clk's at slow (plan: within 0.1 ns); clock slew and the sign-off clocks group pass | run16_eco_ant (6_final_clock.txt), sign-off clocks |
| slew, capacitance, fanout | Liberty limits | no miss (electrical 37 of 37) | run16_eco_ant sign-off |
| modes | func, shift, capture, mbist | timed in all four; sdc, constrained and exceptions pass | run16_eco_ant sign-off |
| utilization | 53% on the routed chip | 53.0% (1.294 mm2 cells, 0.938 mm2 macros, 4.215 mm2 core) | run16_eco_ant, `make utilization` |
| die | about 1.7 times as tall as wide, at most 7.94 mm2 | 2157 x 3631 um (7.83 mm2), 1.68 | run16_eco_ant |
| latency | at most 13 core cycles, fixed | 10 cycles from the read register to the output register; pad to pad 22.15 cycles, equal over every start and relock | bench run `video` |
| throughput | one pixel per two core cycles | `FIGURE cycles_per_pixel 2.000` with every slot blending on every tile | bench run `workload` |
| size | about 32,000 cells, 6 to 8 slots | 54,156 logic cells without buffers at NUM_SLOTS = 6 (ceiling 64,000) | run 16 synthesis, cell_count.txt |
| scan chains | 8, within 1% | 8 x 1,329 to 1,330 flops, spread 0.08%; shift through every chain on the final netlist | run16_eco_ant, `make scan-sim` |
| scan wire | under 8% of signal wire | 3.65% | run16_eco_ant, `make scan-wire` |
| bench | every run passes | 16 of 16 on the RTL; 22 of 22 gate-level runs | run16_eco_ant sign-off |
| coverage | 90% of lines and branches | 99.4% of lines (1,358 of 1,366), 99.3% of branches (576 of 580) | run16_eco_ant sign-off |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (2 more proved equivalent), 19 of 20 in control; the survivors and why no pin-level test catches them are in runs/bench.rst | run16_eco_ant sign-off |
| MBIST | all ten pass, a corrupted one flagged | every macro's signature cf50 on the final netlist; stuck bits flagged on u_bank6 and u_list0 | run16_eco_ant, `make mbist-sim` |
| MBIST drop | 2% per rail at 1.25 times the MBIST power | group 1 1.02% VSS, 0.89% VDD at 131.5 mW (group 0 0.98%, 0.88%) | run16_eco_ant, `make mbist-drop` |
| IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | 0.61% VSS, 0.60% VDD at 110.5 mW (workload, typical corner) | run16_eco_ant sign-off, runs/signoff.csv |
| DRC, LVS | clean | DRC and LVS pass | run16_eco_ant sign-off |
| antenna | kit rule | no net over the rule (1 of 1) | run16_eco_ant sign-off |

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

- core_clk skew is 0.471 ns at slow and 0.364 ns at fast against the plan's
  0.40 and 0.20 ns, with setup and hold met; three attempts and the cause,
  the north list memories' long clock hops, are in runs/sixth_signoff.rst
  ("Clock tree").
- The SRAM clock pins are not where the plan places them, 0.3 ns ahead of
  the core_clk registers' mean at slow: u_bank0 arrives 1.45 ns and u_bank5
  0.43 ns ahead, and u_bank1, u_list0 and u_list1 0.05 to 0.12 ns after it.
  Setup and hold are met at every macro pin (read data at least +0.928 ns
  at slow, input hold at least +0.067 ns at fast); runs/sixth_signoff.rst
  ("Macro clock arrivals").
- vin_clk's mean latency is 0.347 ns after core_clk's at slow (0.056 ns at
  fast) against the plan's 0.1 ns; runs/sixth_signoff.rst ("Clock tree").
- The ECO, not the tree stage, moves tck's leaf buffers to the TAP (16, up
  to 905 um) and the last ECO, not the first, places column diodes (2);
  runs/sixth_signoff.rst ("ECO work that belongs in earlier stages").
- Sign-off's five notes on run16_eco_ant, each a limit of what was checked
  (108 of 34,446 compare points rest on random cycles, for example), are in
  runs/sixth_signoff.rst ("Whole sign-off on run16_eco_ant").
- The four-state reset check assumes the board rule (``trst_n`` asserted
  with ``rst_n`` at power-up); runs/sixth_signoff.rst ("Own checks").
- Slot misses after an underflow (v1.2's listed RTL fault; the strict
  recovery run fails on v1.2, 158 to 160 misses per slot on line 0): fixed
  in the slot-recovery revision (runs/bench.rst), which is built but not
  signed off: its database was not finished and has seven nets over the
  antenna rule; runs/slot_eco.rst ("Open").
- Four mutants of 30 and one control mutant of 20 survive; runs/bench.rst
  gives for each why no test at the pins catches it.

## Tools

The project needs the installed `signoff` command (the sign-off of this
design: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3, with
the IHP SG13G2 kit in `$PDK_ROOT`.
