# Crombec-DCU

The Crombec-DCU is a tile-based overlay compositor for an automotive
instrument cluster, built as one full chip in IHP SG13G2 with a pad ring. It
takes the host's RGB666 video on a 57.6 MHz forwarded clock, blends up to six
overlay layers (sixteen descriptors, A8-with-color or ARGB4444 images in
16 KB of on-chip SRAM) into every pixel, and drives a 1440x540 panel with a
fixed delay. The core runs at 115.2 MHz with ten SRAM macros, full scan, an
IEEE 1149.1 TAP and March C- MBIST.

![Ring spacing revision v1.6, run 23's base_eco_ant_pad_order_fix (Metal2 to Metal4, the cells added since v1.2 in red)](runs/run23_base_eco_ant_pad_order_fix_layout.png)

The specification is doc/plan.rst, the ports and registers
doc/interface.rst, the floorplan doc/floorplan.rst and the review
doc/design_review.rst with its state in doc/review.rst. Run records are in
runs/ (runs/runs.rst lists them).

## Revisions

| revision | commit | database | sign-off | what differs |
| --- | --- | --- | --- | --- |
| v1.2 (tag) | a494b05 (flow at 96ec624) | run16_eco_ant; run17_eco_ant and rel13_eco_ant rebuild it figure for figure | `SIGNOFF PASS crombec: 30 passed` (`--release` on run16_eco_ant, runs/sixth_signoff.rst) | the released chip |
| v1.3 (tag), slot-recovery | 6b27a28 (release run), tag on the commit that records it | run17_eco_ant_slot_b, a functional ECO on run17_eco_ant (runs/slot_eco.rst) | `SIGNOFF PASS crombec_slot_eco: 31 passed` (`--release` on run17_eco_ant_slot_b, runs/slot_eco.rst); every own check passes | a slot shows content again after a missed pixel (eco/slot_recovery/rtl.patch): 869 cells copied in, 994 removed, 120 repair buffers, no v1.2 cell moved |
| v1.4 (tag), slot-order | ad51ead (release run), tag on the commit that records it | run20_eco_ant_order_fix: the functional ECO (`make slot-order`, run20_eco_ant_order) on run20_eco_ant, v1.2 rebuilt, then a routed repair of its new logic (`make slot-order-repair`); runs/slot_order.rst, picture runs/run20_eco_ant_order_fix_layout.png | `SIGNOFF PASS crombec_slot_order: 31 passed` (`--release` on run20_eco_ant_order_fix, runs/slot_order.rst); every own check passes | v1.3's change and the fetch's span commands sent from the last slot down to slot 0 (eco/slot_order/rtl.patch): 1,015 cells added, 1,010 removed, 4 fetch cells resized; the hand-off Liberty written from the functional mode |
| v1.5 (tag), pad spacing | b364c8b (release run), tag on the commit that records it | base_eco_ant_pad_order_fix: v1.2 rebuilt (run 21, base_eco_ant), the pad spacing ECO on it (`make pad-space`, base_eco_ant_pad), then v1.4's ECO and routed repair on that (run 22); runs/pad_spacing.rst, picture runs/base_eco_ant_pad_order_fix_layout.png | `SIGNOFF PASS crombec_slot_order: 31 passed` (`--release` on base_eco_ant_pad_order_fix, runs/pad_spacing.rst); with `--record`, `SIGNOFF PASS crombec_slot_order: 30 passed` and every own check passes, pad-drc among them; v1.2 on base_eco_ant_pad: `SIGNOFF PASS crombec: 29 passed`, every own check passes, and with `--release` `SIGNOFF PASS crombec: 30 passed` (runs/excerpts/base_eco_ant_pad_release_summary.txt) | v1.4's logic; no IOVdd pad abuts another pad: five I/O supply pads at the ends of the west and east video runs moved 1 or 2 um with their bond pads and supply pins, 4 I/O fillers removed and 17 added |
| v1.6 (tag), ring spacing | fc39d0e (release run), tag on the commit that records it | base_eco_ant_pad_order_fix of run 23: v1.2 rebuilt byte for byte (base_eco_ant), the pad and ring spacing ECO on it (`make pad-space`, base_eco_ant_pad), then v1.4's ECO and routed repair on that; runs/ring_spacing.rst, picture runs/run23_base_eco_ant_pad_order_fix_layout.png | `SIGNOFF PASS crombec_slot_order: 31 passed` (`--release` on run 23's base_eco_ant_pad_order_fix, runs/excerpts/run23_base_eco_ant_pad_order_fix_release_summary.txt); with `--record`, `SIGNOFF PASS crombec_slot_order: 30 passed` and every own check passes, pad-drc and top-metal-drc among them; v1.2 on run 23's base_eco_ant_pad: `SIGNOFF PASS crombec: 29 passed`, every own check passes (runs/excerpts/run23_base_eco_ant_pad_signoff_summary.txt) | v1.5's logic and pad ring; the core ring's TopMetal2 sides 8.5 um wide and 5.0 um apart in place of 10 um and 2 um (TM2.bR), with 84 TopVia2 arrays and the 4 supply pin boxes on them redrawn |

The layouts of v1.2, v1.3 and v1.4 as released share one pad ring, which
breaks two of the kit's rules, Cnt.b (contact space) and TV2.b (TopVia2
space), where the kit's IOVdd pad abuts another pad: on the east edge
against VSS, VDD and IOVSS, on the west edge against VDD. Sign-off's drc
takes the kit's pads as black boxes and reads no cut inside them, so
`SIGNOFF PASS` does not show these faults. `make pad-drc` runs the kit's
ihp-sg13g2.drc and run_drc.py (with the extra rules of sg13g2_maximal.drc)
on the pad ring cut out of the GDS and finds them (FAIL on run 21's
rebuilt v1.2 ring, commit 13a9382: Cnt.b 123 and TV2.b 88 markers in
ihp-sg13g2.drc; it has not run on v1.3's database). The pad spacing ECO on
the routed database (`make pad-space`, flow/pad_spacing.py) gives every
IOVdd pad a 1 um I/O filler on each side where a pad stands, by moving I/O
supply pads only, with their bond pads and supply pins; make signoff
applies it to v1.2's last ECO database, and the slot-order revision builds
on that. In run 22 (2026-12-27 and 28, runs/pad_spacing.rst) both
databases passed sign-off and `make pad-drc`: v1.2 on base_eco_ant_pad,
`SIGNOFF PASS crombec: 29 passed`, with v1.2's figures, and the slot-order
revision on base_eco_ant_pad_order_fix, `SIGNOFF PASS crombec_slot_order:
30 passed`, each with every own check passing
(runs/excerpts/base_eco_ant_pad_signoff_summary.txt,
runs/excerpts/base_eco_ant_pad_order_fix_signoff_summary.txt).

The core ring of v1.2 to v1.5 as released breaks the kit's recommended
rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over more
than 50 um), known here as `crombec:drc:rule/TM2.bR`: flow/pdn.tcl draws
its TopMetal2 sides 10 um wide and 2 um apart, one marker on the south
side at (1078.32, 343.60) um and one on the north side at (1078.32,
3292.76) um. Sign-off's drc reports no recommended rule, and the kit's
run_drc.py executes TM2.bR and finds nothing there (runs/ring_spacing.rst).
`make top-metal-drc` runs the kit's top metal tables and measures TM2.bR
itself; on run 23's rebuild of v1.2's flow database it counts both
markers (and the pad abutments' TV2.b,
runs/excerpts/run23_base_top_metal_drc.txt). `make pad-space` also runs
the ring spacing ECO (flow/ring_spacing.py), which narrows both TopMetal2
sides to 8.5 um, 5.0 um apart, with their TopVia2 arrays drawn again, and
redraws the supply ports' pin boxes on them, so base_eco_ant_pad is v1.2
with the pad and the ring spacing. Run 23 (2026-12-29 and 30,
runs/ring_spacing.rst) rebuilt v1.2 byte for byte from an empty build
folder, applied it, and signed off both databases: v1.2 on
base_eco_ant_pad, `SIGNOFF PASS crombec: 29 passed`, with v1.2's figures
and an IR drop of 0.615% (run 22, with the 10 um sides: 0.614%), and the
slot-order revision on base_eco_ant_pad_order_fix, `SIGNOFF PASS
crombec_slot_order: 30 passed`, each with every own check passing,
top-metal-drc among them
(runs/excerpts/run23_base_eco_ant_pad_signoff_summary.txt,
runs/excerpts/run23_base_eco_ant_pad_order_fix_signoff_summary.txt).
Release v1.6 is that revision on that database.

v1.6 is the revision released, and the targets below are its figures:
"base_eco_ant_pad_order_fix sign-off" and the make targets named there are
run 23's `make signoff-checks` on that database (commit edfdaa3,
2026-12-29 23:48 to 2026-12-30 01:02 UTC), whose figures the release run
on fc39d0e repeated (01:02 to 01:41 UTC,
`SIGNOFF PASS crombec_slot_order: 31 passed`, record 17 of 17;
runs/excerpts/run23_base_eco_ant_pad_order_fix_release_summary.txt). v1.6 differs from v1.5 only in the core
ring: the same ECO and repair gave the same cells, and its figures are
v1.5's (runs 22 and 23 give the same setup, hold, power, wire length and
cell area) but for the IR drop, 0.617% against 0.615% on VSS. v1.5's
figures are of run 22's databases, without the ring spacing
(runs/pad_spacing.rst). Its logic is v1.4's. Its ECO takes v1.3's patches and the
slot-order patch onto v1.2's final database with the pad spacing in one
step, not onto v1.3's database, and a routed repair with sign-off's
extraction follows it, since the copied fetch gates drive long wires of
v1.2's fetch (runs/slot_order.rst). Its figures are within 0.6 ps of setup,
0.002 ps of hold and 0.01 mW of v1.4's. v1.4 was built the same way on
v1.2's database without the pad spacing: run 20
(2026-12-26) rebuilt v1.2 (run20_eco_ant, every figure as in runs 16, 17
and 19), ran the ECO and the repair, and signed off the repaired database,
run20_eco_ant_order_fix: `SIGNOFF PASS crombec_slot_order`, 30 checks, with
every own check passing (runs/excerpts/run20_eco_ant_order_fix_signoff_summary.txt),
and the release run on it gave 31, record 17 of 17
(runs/excerpts/run20_eco_ant_order_fix_release_summary.txt).
`make signoff` has not run in one piece with the slot-order, repair and
pad spacing steps; by the parts timed in runs 21 to 23 it takes about
7 h 30 min. The slot_order bench
run fails at eight slots without the patch and passes at six, seven and
eight with it; the strict recovery run passes on v1.3 and the v1.4 RTL and
fails on v1.2 (runs/bench.rst). v1.3's own database, its sign-off
configuration (signoff/crombec_slot_eco.toml and its [frozen] table) and
`make check-slot-eco` are outside `make signoff` and `make check`; at
commit 7a86575 `make signoff` builds v1.2 and v1.3 and signs both off (run
19, 2026-12-25, 5 h 52 min, exit 0: `SIGNOFF PASS crombec: 28 passed`,
`SIGNOFF PASS crombec_slot_eco: 29 passed`; runs/slot_eco.rst).

The hand-off views (`make handoff`: GDS with seal ring and fill, abstract
LEF, netlist, SDC per mode, SPEF and Liberty per corner) come from the
signed-off database. Each corner's Liberty is written in a session of its
own from the functional mode's SDC, as the SDC hand-off resolves it
(`test_mode` and `mbist_mode` held at 0), without its `set_driving_cell`
lines, so that no arc carries the board driver's delay; `make handoff`
fails if any corner's model has an arc from `vin_de` or `vin_vsync` to
`core_clk`. v1.6's views were written from run 23's
base_eco_ant_pad_order_fix beside its sign-off (2026-12-29 23:58 to
2026-12-30 00:07 UTC): the slow, typical and fast models have no such arc, only the setup and hold arcs of both pins to
`vin_clk`, and the fast model has the fast corner's delays (clock to
`vout_rgb[0]` 2.43 ns at 1 pF, against 5.73 ns in the slow model;
runs/excerpts/run23_base_eco_ant_pad_order_fix_handoff_arcs.txt), the
same table values as v1.5's views (run 22) and within 0.06 ps of v1.4's
(run20_eco_ant_order_fix, 2026-12-26). The GDS
handed off is the file that sign-off checked. v1.3's views were written from the
flow SDC (commit fd3a5eb), the way that gives those arcs.

Continuous integration (`.ci/run`, `make check`) passed (exit code 0) in
1,380 s (23.0 minutes) on a clean clone of commit f0d8b4b with an empty
HOME, alone on the machine (and in 2,130 s on fc39d0e at nice 19 beside
v1.6's release run); the commits after it change documents only.

## Test command

    make check

`.ci/run` calls it. It runs the reference model's tests; the sign-off
command's lock, design, bench, coverage and mutants checks; the flow
through placement; the early constraint check on the placed database; the
floorplan, utilization, scan chain, four-state reset and hand-off Liberty
arc checks, each with a bad input that must fail; and, for the slot-order
revision, with the patches of eco/slot_recovery and eco/slot_order applied
to a copy under build/eco/slot_order, the revision's model tests, the slot
unit bench (which must fail on v1.2's slot), the slot_order bench run at
six, seven and eight slots (eco/slot_order/order_bench.sh, which must fail
at eight slots on v1.3's RTL) and the lock, design and bench checks of
signoff/crombec_slot_order.toml; and the pad ring check (flow/pad_drc.py)
on two rows of the kit's I/O cells built from tests/cases/pad_rows.txt,
the chip's east runs with their pads abutting, which must fail with Cnt.b
and TV2.b, and with the pad spacing ECO's 1 um fillers, which must pass
(`check-pad-pairs`); and the top metal check (flow/top_metal_drc.py) on the
core ring of the placed database, which must fail with TM2.bR as
flow/pdn.tcl draws it and pass once flow/ring_spacing.py has narrowed its
TopMetal2 sides (`check-ring`).

`make signoff` builds v1.2 from this checkout (`synth floorplan place cts
route final gds`, `eco`, `eco-antenna`, and the pad and ring spacing ECO
`pad-space`, into BASE_eco_ant_pad), then runs v1.2's sign-off with
`--record` and its own checks beside the slot-order ECO (`slot-order`),
then the routed repair of the ECO (`slot-order-repair`, alone), and then
the repaired database's sign-off and own checks; it fails when either
sign-off fails. The own checks are `utilization scan-wire scan-check-routed
scan-sim capture-sim xcheck-netlist mbist-sim mbist-drop pad-drc
top-metal-drc`; `pad-drc`
runs the kit's ihp-sg13g2.drc and run_drc.py (with the extra rules of
sg13g2_maximal.drc) on the pad ring cut out of the chip's GDS, which
sign-off's drc cannot judge inside the kit's pads (runs/pad_spacing.rst);
`top-metal-drc` runs the kit's run_drc.py tables topmetal1, topvia2 and
topmetal2 with the kit's recommended rules on the whole GDS and measures
TM2.bR on its TopMetal2 layer, a recommended rule that neither sign-off's
drc nor the kit's deck reports (runs/ring_spacing.rst).
Other targets:
`route-trial`, `spi-timing`, `slot-order SLOT_ORDER_BASE=BASE` (into
`BASE_order`, where BASE is v1.2's final variant after the pad spacing
ECO, such as base_eco_ant_pad), `pad-space PAD_BASE=V` (into `V_pad`),
`slot-order-repair` (into `BASE_order_fix`, with `ORDER_SPEF_DIR` naming
an extraction of `BASE_order` that sign-off has made, or none),
`slot-order-frozen` and `slot-order-picture` (of `BASE_order_fix`) with
the same argument, and `handoff` (for v1.4: `FLOW_VARIANT=BASE_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=BASE"`). The sign-off commands are `signoff run signoff/crombec.toml
-D variant=BASE` and `signoff run signoff/crombec_slot_order.toml -D
base=BASE -D variant=BASE_order_fix`.

## Targets (v1.6, ring spacing revision)

In the run column, base_eco_ant_pad_order_fix is run 23's database.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 115.2 MHz (8.6806 ns) | setup met in every mode and corner, +0.1994 ns at slow in func (crossbar rotation into u_bank1) | base_eco_ant_pad_order_fix sign-off |
| video outputs | 8.0 ns before vout_clk into 10 pF | met in every mode | base_eco_ant_pad_order_fix sign-off |
| hold, every corner | 0.05 ns uncertainty | met in every mode, worst +0.0477 ns (fast) | base_eco_ant_pad_order_fix sign-off |
| recovery and removal | test reset in shift and capture | met, worst +0.335 ns | base_eco_ant_pad_order_fix sign-off |
| clock tree | skew and latency per clock | as v1.2 (the ECOs add no flop and change no clock cell): core_clk skew 0.471 ns slow, 0.364 fast against 0.40 / 0.20 (open); clock slew 128.9 ps and the clocks group pass | run16_eco_ant clock report; base_eco_ant_pad_order_fix sign-off |
| slew, capacitance, fanout | Liberty limits | no miss (electrical 37 of 37) | base_eco_ant_pad_order_fix sign-off |
| modes | func, shift, capture, mbist | timed in all four; sdc, constrained and exceptions pass | base_eco_ant_pad_order_fix sign-off |
| utilization | 53% on the routed chip | 53.0% (1.295 mm2 cells, 0.938 mm2 macros, 4.215 mm2 core) | base_eco_ant_pad_order_fix, `make utilization` |
| die | about 1.7 times as tall as wide, at most 7.94 mm2 | 2157 x 3631 um (7.83 mm2), 1.68 | base_eco_ant_pad_order_fix |
| latency | at most 13 core cycles, fixed | 10 cycles from the read register to the output register; pad to pad 22.15 cycles, equal over every start and relock | bench run `video` of the revision |
| throughput | one pixel per two core cycles | `FIGURE cycles_per_pixel 2.000` with every slot blending on every tile | bench run `workload` of the revision |
| size | about 32,000 cells, 6 to 8 slots | 54,289 logic cells without buffers at NUM_SLOTS = 6 (ceiling 64,000) | base_eco_ant_pad_order_fix sign-off, size |
| scan chains | 8, within 1% | 8 x 1,329 to 1,330 flops, spread 0.08%; shift through every chain on the final netlist | base_eco_ant_pad_order_fix, `make scan-check-routed scan-sim` |
| scan wire | under 8% of signal wire | 3.65% | base_eco_ant_pad_order_fix, `make scan-wire` |
| bench | every run passes | 17 of 17 on the patched RTL (the strict recovery run among them; it fails on v1.2); 24 of 24 gate-level runs | base_eco_ant_pad_order_fix sign-off |
| coverage | 90% of lines and branches | 99.4% of lines (1,358 of 1,366), 99.3% of branches (576 of 580) | base_eco_ant_pad_order_fix sign-off |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (2 more proved equivalent), 19 of 20 in control | base_eco_ant_pad_order_fix sign-off |
| MBIST | all ten pass, a corrupted one flagged | every macro's signature cf50 on the final netlist; stuck bits flagged on u_bank6 and u_list0 | base_eco_ant_pad_order_fix, `make mbist-sim` |
| MBIST drop | 2% per rail at 1.25 times the MBIST power | group 1 1.02% VSS, 0.89% VDD at 131.5 mW (group 0 0.99%, 0.88%) | base_eco_ant_pad_order_fix, `make mbist-drop` |
| IR drop | 2% per rail at 1.25 times full load (1.6% at full load) | 0.617% VSS, 0.604% VDD at 110.6 mW (workload, typical corner) | base_eco_ant_pad_order_fix sign-off |
| DRC, LVS | clean | sign-off's DRC (0 violations) and LVS pass; `make pad-drc` finds no counted marker in the pad ring, which sign-off's DRC does not read inside the kit's pads (v1.2, v1.3 and v1.4 as released break Cnt.b and TV2.b there at four IOVdd abutments: 123 and 88 markers in ihp-sg13g2.drc on v1.2's ring); `make top-metal-drc` finds no marker and no TM2.bR pair on the chip (v1.2 to v1.5 as released break the kit's recommended TM2.bR twice on the core ring, Known issues, `crombec:drc:rule/TM2.bR`) | base_eco_ant_pad_order_fix sign-off, `make pad-drc` and `make top-metal-drc`; `make pad-drc` on run 21's v1.2 rebuild (runs/pad_spacing.rst), `make top-metal-drc` on run 23's base (runs/ring_spacing.rst) |
| antenna | kit rule | no net over the rule | base_eco_ant_pad_order_fix sign-off |
| ECO size | the patch's goals | 1,015 cells added, 1,010 removed, 4 resized, 3 moved (the repair's sized fetch cells), 3,346 nets rerouted, against v1.2 with the pad spacing (base_eco_ant_pad); ports, pins, pin order and outline frozen, every other cell in place | base_eco_ant_pad_order_fix sign-off, frozen and goals |

## Known issues

- `crombec:drc:rule/TM2.bR`: 2 markers, on the core ring's south and north
  TopMetal2 sides at (1078.32, 343.60) and (1078.32, 3292.76) um, in v1.2
  to v1.5 as released (their tags and databases, run 22's among them).
  v1.6 and run 23's base_eco_ant_pad have the ring spacing ECO and pass
  sign-off and `make top-metal-drc` (runs/ring_spacing.rst). flow/pdn.tcl
  still draws the ring 10 um wide with 2 um between the nets, so that make
  rebuilds v1.2's database as released; the spacing is an ECO on the
  routed database, in `make pad-space`. Sign-off's drc does not report the
  kit's recommended rules and the kit's deck does not find TM2.bR; `make
  top-metal-drc` measures TM2.bR on TopMetal2 only, and of the kit's other
  recommended rules MIM.gR and the npn substrate tie rules are not run on
  the chip.
- v1.2, v1.3 and v1.4 as released (their tags and databases) keep the
  pad ring faults, Cnt.b and TV2.b where an IOVdd pad abuts another pad;
  v1.5, v1.6 and v1.2's base_eco_ant_pad have the pad spacing. v1.3 has not been
  built with the pad spacing, and `make pad-drc` has not run on its
  database.
- Sign-off's drc reads no cut layer inside the kit's pads (signoff/pending,
  `crombec*:pad-drc`, a `tool:` row). `make pad-drc` stands in, on the pad
  ring only: it leaves density to sign-off, and it prints and does not
  count the kit's recommended bond pad rules at the bond pads, Pad.kR
  (TopVia2 under the opening, broken by the platform's bondpad_70x70
  alone), Pad.fR_* (exit metal) and Pad.d1R (opening to Activ), which the
  bond pad breaks against the I/O cell that it abuts, where they lie inside
  the kit's cells; the ECO's moved bond pads add 18 Pad.d1R markers of that
  kind.
- The pad spacing is an ECO on the routed database: flow/pad_ring.tcl still
  places the video pads abutting, so that make rebuilds v1.2's database as
  released before the ECO.
- The slot-order ECO's own placement estimate missed its long fetch nets
  by over 4 ns of setup; the routed repair with sign-off's extraction is a
  second step (`slot-order-repair`), not part of the ECO session, and it
  resizes four v1.2 cells of the fetch.
- `make signoff` has not run in one piece since the slot-order, repair and
  pad spacing steps joined it; its parts ran one by one in runs 21 to 23
  with the targets' commands (runs/pad_spacing.rst, runs/ring_spacing.rst),
  and it takes about 7 h 30 min by the parts timed. From an empty build
  folder v1.6 needs v1.2's flow and ECOs (about 4 h 25 min at 8 threads in
  run 23) before the pad and ring spacing, the slot-order ECO, the repair
  and the sign-offs.
- The flow's own stages (synthesis to the final database) are redone by
  file date, as OpenROAD-flow-scripts does, so make on a kept build folder
  after a new checkout redoes them; only the seal ring and fill step
  compares content.
- core_clk skew 0.471 ns at slow and 0.364 ns at fast against the plan's
  0.40 and 0.20 ns, setup and hold met; runs/sixth_signoff.rst ("Clock tree").
- SRAM clock pins against the registers' mean at slow: u_bank0 -1.447 ns,
  u_bank5 -0.433, u_bank1 +0.052, u_list0 +0.087, u_list1 +0.117 ns,
  against the plan's 0.3 ns ahead; read data at least +0.928 ns, input hold
  at least +0.067 ns; runs/sixth_signoff.rst ("Macro clock arrivals").
- vin_clk's mean latency 0.347 ns after core_clk's at slow, against 0.1 ns;
  runs/sixth_signoff.rst ("Clock tree").
- tck's leaf buffers are moved by the ECO (16, up to 905 um) and column
  diodes placed by the last ECO, not by the stages that own them;
  runs/sixth_signoff.rst ("ECO work that belongs in earlier stages").
- Sign-off's notes (108 of 34,446 compare points rest on random cycles,
  for example); runs/sixth_signoff.rst and runs/slot_eco.rst.
- The four-state reset check assumes the board rule (`trst_n` asserted with
  `rst_n` at power-up); runs/sixth_signoff.rst ("Own checks").
- v1.2 fails the strict recovery run (158 to 160 misses per slot on line
  0), fixed by the slot-recovery revision; runs/bench.rst.
- Four mutants of 30 and one of 20 in control survive on every revision;
  runs/bench.rst.
- The bench's sign-off runs take 51 to 61 s under load against the advised
  40 s; runs/bench.rst.
- The slot_order run tells v1.4 from v1.3 only at eight slots, outside the
  sign-off bench, which cannot set NUM_SLOTS and takes twelve runs at most;
  at six slots, the chip's, both pass it. Its other weaknesses are listed in
  runs/bench.rst ("Slot command order").
- The bound on an SPI write's arrival in the image memory (13 core cycles,
  doc/interface.rst) is derived for NUM_SLOTS = 6, where the bank rotation
  has two owners that never request; at eight slots no bound has been
  derived.

## Background

NUM_SLOTS is 6: eight slots gave 83,851 logic cells against the plan's
32,000, and six, the lowest accepted, came nearest after the slot was cut
from 995 to 544 flip-flops (runs/excerpts/cell_count.txt). The RTL was
frozen at b3e7961, with the TAP change of 3f32f96 as the last change to
rtl/ before v1.2 (doc/plan.rst, "RTL freeze"); later RTL changes are ECO
patches.

## Tools

The project needs the installed `signoff` command (the sign-off of this
design: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout, yices and
Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.
