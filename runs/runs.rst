====
Runs
====

Each row is one run of the flow from a clean build folder; figures are at
slow_1p08V_125C on placement parasitics with ideal clocks. The video outputs
are left out of the setup column, because ``vout_clk`` has no latency before
the clock tree (they read -1.2 to -1.5 ns in every run); hold, overflow and
DRC wait for the tree and the router.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - logic cells
     - core_clk WNS (ns)
     - TNS, all groups (ns)
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - utilization
   * - 1
     - first_placement.rst
     - placement
     - 69,142
     - -0.276
     - -8.1
     - not run
     - none (trial global route)
     - not run
     - 1.199
     - 50.7%
   * - 2
     - placement_timing.rst
     - placement
     - 55,167
     - -1.12
     - -65,971
     - not run
     - not run
     - not run
     - about 1.17
     - not recorded
   * - 3
     - placement_timing.rst
     - placement
     - 46,429
     - -0.90
     - -36,107
     - not run
     - not run
     - not run
     - 1.151
     - 49.6%
   * - 4
     - placement_timing.rst
     - placement with setup repair
     - 46,429
     - -1.42
     - -29,965
     - not run
     - not run
     - not run
     - 1.159
     - 49.7%
   * - 6
     - placement_timing.rst
     - placement with setup repair
     - 54,339
     - +0.478
     - -10,086
     - not run
     - not run
     - not run
     - 1.129
     - 49.0%
   * - 7
     - first_route.rst
     - global route, not converged
     - 54,339
     - -4.02 (scan input, flow SDC)
     - -82.3
     - 3,116 buffers, 0.1 ns margin
     - 9,904 after 10 iterations
     - not run
     - 1.112
     - 48.6% at placement
   * - 8
     - floorplan_strip.rst
     - global placement (run 7's floorplan, cells per band)
     - 54,339
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - 9
     - floorplan_strip.rst, first_signoff.rst
     - GDS and whole sign-off (SIGNOFF FAIL)
     - 54,339
     - -9.58 (sign-off, func, slow)
     - -904 (setup, func, slow)
     - -0.39 (86 endpoints, func, slow)
     - 0 after 22 rounds
     - 0 (router); sign-off drc fails on fill
     - 1.302
     - 53.1% routed
   * - 10
     - first_signoff.rst
     - detailed route (pin-timed port budgets), then stopped
     - 54,339
     - not measured
     - not measured
     - 2,115 buffers after the tree
     - 0 after 18 rounds
     - 0 (router)
     - not recorded
     - not recorded
   * - 11
     - second_signoff.rst
     - detailed route (pipelined RTL, repair at global route), then stopped
     - 54,160
     - -0.81 (global route, flow SDC)
     - not recorded
     - 3,457 buffers after the tree; -0.56 after global route
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - 12
     - second_signoff.rst
     - GDS and whole sign-off (SIGNOFF FAIL, 22 pass)
     - 54,156
     - -0.23 (sign-off, func, slow); -3.37 in capture
     - -0.66 (setup, func, slow)
     - -0.03 func fast; -2.81 shift (scan inputs)
     - 0
     - 0 (router); sign-off drc: fill windows, GatPoly 14.9%
     - 1.335
     - 53.9% routed
   * - 13
     - third_signoff.rst
     - detailed route, stopped in its antenna rounds
     - 54,136
     - not measured
     - not measured
     - 1,867 buffers after the tree
     - 0
     - 74 Metal2 spacing faults for three rounds, then 0 (router)
     - not recorded
     - not recorded
   * - 13b
     - third_signoff.rst
     - GDS (run 13 routed again from global route); timing, electrical and clock checks only
     - 54,136
     - +0.178 (sign-off, func, slow); -0.106 recovery in shift and capture
     - not recorded
     - -0.205 func slow; -0.85 shift (video inputs)
     - 0
     - 0 (router)
     - 1.298
     - 53.0% routed
   * - 13b ECO
     - fourth_signoff.rst
     - ECO and whole sign-off (SIGNOFF FAIL, 25 pass; antenna fails)
     - 54,136
     - +0.194 (sign-off, func, slow); -0.099 recovery in shift and capture
     - -0.099 (recovery)
     - +0.042
     - 0
     - 0 (sign-off drc on the new fill)
     - 1.299
     - 53.1% routed
   * - 14
     - fourth_signoff.rst
     - make signoff from a clean checkout: GDS, ECO, whole sign-off (SIGNOFF FAIL, 25 pass)
     - 54,136
     - +0.233 (sign-off, func, slow)
     - 0 (setup); hold -7.65 in shift
     - -2.17 shift and capture (scan inputs, flow SDC fault)
     - 0
     - 0 (sign-off drc)
     - 1.293
     - 52.9% routed
   * - 14 ECO 3
     - fourth_signoff.rst
     - ECO again on run 14 with the fixed SDC, whole sign-off
     - 54,136
     - +0.230 (sign-off, func, slow)
     - 0
     - +0.039
     - 0
     - see fourth_signoff.rst
     - see fourth_signoff.rst
     - see fourth_signoff.rst
   * - 15
     - fifth_signoff.rst
     - make signoff (flow at a48c14f, ECO at 3acd29a): whole sign-off on run15_eco, SIGNOFF FAIL (antenna 1 net, capacitance 1 pin)
     - 54,156
     - sign-off slack passes
     - 0
     - sign-off slack passes
     - 0
     - 0 (sign-off drc)
     - 1.294
     - 53.0% routed
   * - 15 ECO antenna
     - fifth_signoff.rst
     - make eco-antenna into run15_eco_ant2, whole sign-off: every check passes but the stale antenna pending row
     - 54,156
     - +0.200 (sign-off, func, slow)
     - 0
     - +0.045
     - 0
     - see fifth_signoff.rst
     - 1.294
     - 53.0% routed
   * - 16
     - sixth_signoff.rst
     - one make signoff from a clean checkout of 96ec624 (flow, ECO, last ECO, whole sign-off on run16_eco_ant): SIGNOFF PASS, 29 checks
     - 54,156
     - +0.200 (sign-off, func, slow)
     - 0
     - +0.045
     - 0
     - 0 (sign-off drc, 3 of 3)
     - 1.294
     - 53.0% routed
   * - 17
     - slot_eco.rst
     - v1.2 rebuilt from a clean checkout to run17_eco_ant (every figure as run 16; sign-off timing group passes); slot-recovery ECO on it, second database run17_eco_ant_slot_b: 869 cells copied, 994 removed, 120 repair buffers, no v1.2 cell moved, routed with 0 router violations and no antenna net; its sign-off SIGNOFF PASS crombec_slot_eco, 30 checks, and every own check passes
     - 54,156 (ECO netlist 54,199 in sign-off)
     - +0.189 (run17_eco_ant_slot_b sign-off, func, slow; v1.2 +0.200)
     - 0
     - +0.045
     - 0
     - 0 (sign-off drc on run17_eco_ant_slot_b)
     - 1.294
     - 53.0% routed
   * - 18 (rel13)
     - slot_eco.rst
     - one make signoff from a clean clone of 16b210c, 5 h 7 min: rel13_eco_ant and rel13_eco_ant_slot identical to run17_eco_ant and run17_eco_ant_slot_b (DEF and netlist); v1.2's sign-off SIGNOFF PASS crombec, 28 checks, every own check on both databases PASS; the ECO's sign-off stopped by the kernel for want of memory after 22 checks
     - 54,156
     - +0.200 (rel13_eco_ant sign-off, func, slow)
     - 0
     - +0.045
     - 0
     - 0 (sign-off drc on rel13_eco_ant)
     - 1.294
     - 53.0% routed
   * - 19 (run19)
     - slot_eco.rst
     - one make signoff from a clean clone of 0db2493, 5 h 52 min, exit 0: run19_eco_ant and run19_eco_ant_slot identical to run17_eco_ant and run17_eco_ant_slot_b (DEF and netlist); SIGNOFF PASS crombec, 28 checks, and SIGNOFF PASS crombec_slot_eco, 29 checks; every own check on both databases PASS
     - 54,156 (ECO netlist 54,199 in sign-off)
     - +0.189 (run19_eco_ant_slot sign-off, func, slow; v1.2 +0.200)
     - 0
     - +0.045
     - 0
     - 0 (sign-off drc on both databases)
     - 1.294
     - 53.0% routed
   * - 20 (run20)
     - slot_order.rst
     - v1.2 rebuilt as the slot-order revision's base (run20_eco_ant, every figure as in runs 16, 17 and 19; sign-off timing +0.19952/+0.044876 ns); the slot-order ECO (run20_eco_ant_order) failed sign-off on the fetch's new paths (stopped: slack, electrical, frozen failed); its routed repair and antenna session (run20_eco_ant_order_fix) passed the whole sign-off: SIGNOFF PASS crombec_slot_order, 30 checks, every own check PASS
     - 54,156 (ECO netlist 54,289 in sign-off)
     - +0.199 (run20_eco_ant_order_fix sign-off, func, slow; run20_eco_ant_order -2.770)
     - 0 (run20_eco_ant_order -5.725)
     - +0.048
     - 0
     - 0 (sign-off drc on run20_eco_ant_order_fix)
     - 1.295
     - 53.0% routed
   * - 21 (base)
     - pad_spacing.rst
     - v1.2 rebuilt at 8 threads from an empty build folder (base_eco_ant, DEF and netlist identical to run 20's) and the pad spacing ECO (base_eco_ant_pad); make pad-drc FAIL on base (Cnt.b, TV2.b), PASS on both ECO databases; v1.2's sign-off on the first ECO database SIGNOFF FAIL crombec, 28 checks pass, drc fails on 5 Pad.fR_TM2 markers of pin boxes that ECO version left behind; the corrected ECO not yet signed off
     - 54,156
     - +0.200 (base_eco_ant_pad sign-off, func, slow)
     - 0
     - +0.045
     - 0
     - 5 Pad.fR_TM2 (sign-off drc on the first base_eco_ant_pad)
     - 1.294
     - 53.0% routed
   * - 22 (base)
     - pad_spacing.rst
     - v1.2's sign-off on the corrected pad spacing database (base_eco_ant_pad): SIGNOFF PASS crombec, 29 checks, every own check PASS (pad-drc among them); the slot-order ECO and its routed repair on it (base_eco_ant_pad_order_fix): SIGNOFF PASS crombec_slot_order, 30 checks, every own check PASS, and its release run SIGNOFF PASS crombec_slot_order, 31 checks (release v1.5); v1.2 on base_eco_ant_pad with --release SIGNOFF PASS crombec, 30 checks; hand-off views written
     - 54,156 (ECO netlist 54,289 in sign-off)
     - +0.199 (base_eco_ant_pad_order_fix sign-off, func, slow; base_eco_ant_pad +0.200)
     - 0
     - +0.048 (base_eco_ant_pad +0.045)
     - 0
     - 0 (sign-off drc and make pad-drc on both databases)
     - 1.295
     - 53.0% routed
   * - 23 (base)
     - ring_spacing.rst
     - v1.2 rebuilt at 8 threads from an empty build folder (base and base_eco_ant byte for byte as in runs 20 and 21); the pad and ring spacing ECO (base_eco_ant_pad): the core ring's TopMetal2 sides narrowed to 8.5 um, 5.0 um apart, with 84 TopVia2 arrays and 4 supply pin boxes redrawn; make top-metal-drc FAIL on base (TM2.bR 2, TV2.b 44), PASS on base_eco_ant_pad; v1.2's sign-off on it SIGNOFF PASS crombec, 29 checks, every own check PASS; the slot-order ECO and its routed repair on it (base_eco_ant_pad_order_fix): SIGNOFF PASS crombec_slot_order, 30 checks, every own check PASS (release v1.6); hand-off views written
     - 54,156 (ECO netlist 54,289 in sign-off)
     - +0.199 (base_eco_ant_pad_order_fix sign-off, func, slow; base_eco_ant_pad +0.200)
     - 0
     - +0.048 (base_eco_ant_pad +0.045)
     - 0
     - 0 (sign-off drc, make pad-drc and make top-metal-drc on both ECO databases); TM2.bR 2 on base (make top-metal-drc)
     - 1.295
     - 53.0% routed

Run 6's TNS is the flow SDC's test reset from ``vin_vsync`` into the reset
pins (-1.63 ns worst), which the constraint named pins that the scan swap
replaced, and the video outputs; the flow SDC now cuts the test reset by
clock. Excerpts of run 6 are in runs/excerpts/: the worst core_clk path (an
SRAM read into its read register), the bands and read nets, the scan chains
and the cell count per unit. The placement picture is
runs/placement_density.png.
