=============================================
Run 20: the slot-order revision (v1.4)
=============================================

The slot-order revision is one functional ECO on v1.2's final database that
carries both the slot-recovery change of v1.3 (eco/slot_recovery/rtl.patch)
and the slot-order change (eco/slot_order/rtl.patch): the fetch sends a
span's commands from slot ``NUM_SLOTS``-1 down to slot 0, so the slot that
blends first gets its command first (doc/plan.rst, "Fetch and slots"). The
hand-off Liberty is written from the functional mode's constraints. The
bench run that tells the revisions apart at eight slots is described in
runs/bench.rst ("Slot command order").

Run 20 rebuilt v1.2 from a clean build folder as the ECO's base
(run20_eco_ant), then ran the ECO (run20_eco_ant_order), a first sign-off
and the hand-off views of it, and a routed repair of the ECO's new logic
(run20_eco_ant_order_fix) with part of sign-off on it, all on
2026-12-26; the whole sign-off of the repaired database followed the same
day from the same build folder ("Whole sign-off": ``SIGNOFF PASS
crombec_slot_order``, 30 checks, and 31 in the release run). Thread
counts were 12 for the flow and the ECOs.

v1.2 rebuilt
============

- Flow stages: ``make synth floorplan place cts route final gds
  FLOW_VARIANT=run20 NUM_CORES=12`` from 00:14 to 03:56 UTC on 2026-12-26
  (commits 7a86575 to 6a85dd7, which change no file that the flow reads).
  Beside the flow ran a CI check of 41 minutes, the revision's coverage and
  mutants (25 minutes) and the netlist patch trials, and the detailed route
  took 2 h 28 min (8,905 s); run 19 did the whole of v1.2's flow and ECOs
  in 3 h 28 min.
- ``make eco ECO_BASE=run20 ECO_VARIANT=run20_eco`` from 03:56 to 05:57
  (four rounds of antenna repair). The stop at the landing ended the seal
  ring and fill of run20_eco's GDS, which the next step does not read.
- ``make eco-antenna ANTENNA_BASE=run20_eco ANTENNA_VARIANT=run20_eco_ant
  NUM_CORES=12`` from 06:40 to 07:37 UTC on commit fd9d763, alone on the
  machine.

Every figure equals run 16's, 17's and 19's (runs/slot_eco.rst, "v1.2
rebuilt"):

.. list-table::
   :header-rows: 1

   * - figure
     - runs 16, 17 and 19
     - run 20
   * - logic cells without buffers, flops
     - 54,156, 11,035
     - 54,156, 11,035
   * - ECO start on sign-off's extraction: setup, hold
     - +0.174, -0.054 ns
     - +0.174, -0.054 ns
   * - ECO: buffers made ``sg13g2_buf_4``, tck leaf buffers moved
     - 89, 16
     - 89, 16
   * - ECO end (flow parasitics): setup, hold
     - +1.089, -0.401 ns
     - +1.089, -0.401 ns
   * - last ECO: resized drivers, column diodes, rounds
     - 1, 2, 1
     - 1, 2, 1
   * - sign-off timing group: setup, hold (func)
     - +0.19952, +0.044876 ns (run 17)
     - +0.19952, +0.044876 ns

The last row is ``signoff run signoff/crombec.toml -D
variant=run20_eco_ant --only timing -j 3``, run beside the ECO from 07:38
(runs/excerpts/run20_eco_ant_timing_summary.txt, worst paths in
runs/excerpts/run20_eco_ant_worst_paths.txt, whose worst path of every
mode, corner and check is run 17's). It gives the ECO's "before" figures;
v1.2's whole sign-off was not run on run20_eco_ant, and run 16 and the
release run on run16_eco_ant stay its record.

The first 16 hex digits of the SHA-256 of run20's 6_final.def and
6_final.v (before the ECOs) are 75edf48366b9b863 and 1ddcc55679c2f501, and
of run20_eco_ant's 00596ecf1d1ac6db and 0a4520e8244f60f9. run17_eco_ant's
files are no longer on the machine, so they were not compared byte for
byte.

Netlist patch
=============

``make slot-order FLOW_VARIANT=run20`` (07:38 UTC) synthesised the patched
RTL (both patch sets) with v1.2's settings: 54,309 logic cells without
buffers, against 54,199 for v1.3's and 54,156 for v1.2's.
eco/slot_recovery/netlist_patch.py compares every register, macro and pad
input by name with v1.2's final database and copies the new logic of those
that changed, as for v1.3 (runs/slot_eco.rst, "Netlist patch"). Its scope
is the six slots and, in the fetch, the registers ``slot`` and ``state``,
the only ones that the patch assigns anew. A trial with the whole fetch in
the scope, on run20's final database before its ECOs, had one SAT proof
still running after eight minutes and was stopped. With the narrow scope,
on run20_eco_ant, the patch took two minutes and gave what the trial on
run20 gave:

.. code-block:: text

   patch: 389 sinks changed
   patch: u_core/u_fetch/slot[0]$_DFFE_PN0P_/D from u_core/u_fetch/_0255_ to new eco_slot_869_X
   patch: u_core/u_fetch/slot[1]$_DFFE_PN0P_/D from u_core/u_fetch/_0254_ to new eco_slot_871_Y
   patch: u_core/u_fetch/slot[2]$_DFFE_PN0P_/D from u_core/u_fetch/_0223_ to new eco_slot_874_Y
   patch: u_core/u_fetch/state[4]$_DFF_PN0_/D from u_core/u_fetch/net27280 to new eco_slot_878_Y
   patch: u_core/u_fetch/state[5]$_DFF_PN0_/D from u_core/u_fetch/_0055_ to new eco_slot_880_Y
   patch: 884 new cells, 389 pins driven again, 572 of 1884 candidate nets proved equal

The 384 inputs in the slots are v1.3's; the fetch adds the three bits of
``slot`` and two bits of ``state`` as synthesis encoded it, with 15
cells. Outside the scope only the eight scan-out pads differ from the new
netlist, as for v1.3, and are left as they are. The fetch's other
registers are not proved by the patch; the sign-off's equivalence and RTL
checks compare the whole database with the new netlist and the RTL.

Placement, repair and antennas
==============================

eco/slot_recovery/slot_eco.tcl placed and repaired the new logic as for
v1.3 (runs/slot_eco.rst, "Placement and repair"). Figures from its log
(both corners loaded, flow parasitics; not sign-off figures), with v1.3's
run17_eco_ant_slot_b beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - run17_eco_ant_slot_b (v1.3)
     - run20_eco_ant_order (v1.4)
   * - cells added (logic), removed
     - 869, 994
     - 884, 1,014
   * - decap cells taken out, put back
     - 4,288, 3,644
     - 4,402, 3,749
   * - largest move of a new cell in the first legalisation
     - not recorded (24.6 um in the trial on run17)
     - 137.7 um
   * - repair_design buffers, old cells resized
     - 120 in 23 nets, 0
     - 122 in 24 nets, 0
   * - changed registers after repair: setup, hold
     - +1.210, +0.194 ns
     - +1.619, +0.194 ns
   * - nets routed again; router violations by iteration
     - 1,966; 1,954, 850, 935, 16, 0
     - 2,007; 2,457, 921, 1,023, 23, 0
   * - nets over the antenna rule after routing
     - 0
     - 9
   * - column diodes placed
     - none needed
     - 31 in one round, then no net over the rule
   * - cells added in all (logic, buffers, diodes)
     - 989
     - 1,037

The whole-design setup of -0.279 ns printed in the log is, as for v1.3,
the path from ``vin_de`` into the scan enable of
``u_core/u_video_out/vout_clk``, which these sessions time with the flow
SDC and without the tree's real latency.

The nine antenna nets are the outputs of the new cells eco_slot_869, 871,
876 and 879 (the fetch's ``slot`` and ``state`` logic), the old nets
u_core/net8390, u_core/u_fetch/_1117_ and u_core/u_fetch/_1628_, and the
buffered nets net27762 and net27763, all of which reach new cells. The first run of
the antenna session placed two of the 31 diodes (eco_slot_diode_15 at
eco_slot_883/A, one row up, and eco_slot_diode_26 at eco_slot_876/A2, two
rows down) in rows that run partly under a hard placement blockage, a
macro halo: the row exists there, so the script's row test passed, and the
placement check stopped the session (DPL-0033, "placed in rows"). The
script now also skips a place that overlaps a hard placement blockage
(commit 42fe3be), and the antenna session ran again from the saved routed
database (6_0_slot_routed.odb) from 08:49 to 09:17: the two diodes went
two sites left, in the gate's row and one row down, no net was left over
the rule, and the placement check passed. Report, GDS, seal ring and fill
followed by 09:49. make slot-order runs the same steps in one piece; it
has not run in one piece with the fixed script.

runs/run20_eco_ant_order_layout.png shows that database (Metal2 to
Metal4) with the 1,037 cells that the ECO added in red, from ``make
slot-order-picture`` as the target stood at commit 1db1df9 (it now draws
the repaired database).

``make slot-order-frozen FLOW_VARIANT=run20`` then wrote the [frozen]
except list (signoff/crombec_slot_order_frozen.toml, commit 1db1df9):
1,014 v1.2 cells removed and none moved, decap and filler cells left out.

First sign-off and the routed repair
====================================

``make signoff-checks FLOW_VARIANT=run20_eco_ant_order
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=run20_eco_ant" SIGNOFF_CORES=11`` started at 09:49 UTC on commit
1db1df9. By 10:11 three checks had failed, and the run was stopped so that
the repair below could start; drc, lvs, routing, gatesim, mutants, rtl,
power, ir, goals and record had not ended
(runs/excerpts/run20_eco_ant_order_signoff_partial.txt, worst paths in
runs/excerpts/run20_eco_ant_order_worst_paths.txt):

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 564 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst eco_slot_872/C 3.445 ns (at most 2.507), eco_slot_877/A 3.445 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_fetch/_3013_/Y 331.6 fF (at most 300)
   FAIL  slack        82 of 84 items passed, 700 s
           fail setup/func/slow_1p08V_125C: -2.7703 ns (at least 0), u_core/u_fetch/state[4]$_DFF_PN0_/Q to u_core/u_fetch/slot[2]$_DFFE_PN0P_/D; 3 of 22578 endpoints miss, by 5.725 ns in all
   FAIL  frozen       5 of 6 items passed, 856 s
           fail listed: 4 frozen.except names that match no change: ANTENNA_254, ANTENNA_255, ANTENNA_256, ANTENNA_257

(the same slew, capacitance and setup items in shift, capture and mbist).
Lock, design, size, structure, antenna, bench (17 of 17), placement, equiv,
parasitics, coverage, corners, grid, crossings, exceptions, constrained,
clocks, sdc and macros passed, and of the own checks utilization,
scan-wire, scan-check-routed and scan-sim passed before the stop.

The three failing endpoints are the fetch's ``slot[0..2]``, all from
``state[4]``. v1.2's fetch spans about 800 um from top to bottom of the
core (``u_core/u_fetch/_3013_`` at y = 2,397 um drives
``u_core/u_fetch/_3696_`` at 1,848 um), and the copied gates start at the
mean of the cells they join: eco_slot_874 (sg13g2_o21ai_1) stands at y =
2,113 um and drives ``slot[2]``'s D pin at 2,665 um, 211 fF; on the path
the single-strength gates drive 129 to 332 fF with 1.8 to 2.3 ns of slew.
The ECO's session had given the registers driven again +1.619 ns of setup
from its placement estimate; the estimate of these long nets falls far
short of sign-off's extraction, as flow/eco.tcl already records for v1.2's
long nets. The frozen failure is the generator's: the sign-off's frozen
check does not count antenna diodes, as it does not count decap and filler
cells, so eco/slot_recovery/frozen_except.py now leaves them out
(commit e71901f).

``make slot-order-repair FLOW_VARIANT=run20
ORDER_SPEF_DIR=...`` (eco/slot_order/order_repair.tcl, commit e71901f)
repairs the ECO's logic on the routed database with sign-off's extraction
of it, as v1.2's ECO (flow/eco.tcl) does for the whole chip: only the
ECO's cells, the nets that reach them and the v1.2 cells on those nets are
free. Its session read the same -2.770 ns as sign-off at the start. Three
runs on 2026-12-26:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - first, 10:12
     - stopped in repair_timing (ODB-0372): a pin swap on
       ``u_core/u_fetch/_3697_`` would have moved its other input off a
       held net; pin swapping and gate cloning are now off
   * - second, 10:16
     - repair_design added seven buffers (made ``sg13g2_buf_4``);
       repair_timing sized six cells up, could not buffer
       eco_slot_876/Y and ``u_core/u_fetch/_3697_``/Y (RSZ-0075) and
       ended at -0.391 ns on ``slot[2]``; stopped during its routing
   * - third, 10:23
     - as the second, and then each driver on a path still under 0.1 ns
       whose free net spans more than 100 um (half the perimeter of its
       pins' box) gets ``sg13g2_buf_4`` beside it: ``_3697_`` (275 um) and
       eco_slot_876 (268 um); repair_timing then gave +0.199 ns, v1.2's
       own worst path (``u_core/u_crossbar/rot[0]`` into ``u_bank1``)

The third run sized four v1.2 cells up (``u_core/u_fetch/_3013_``
sg13g2_inv_1 to inv_4, ``_3696_`` a21oi_1 to a21oi_2, ``_3697_`` nand2_1
to nand2_2, ``_3698_`` inv_1 to inv_2), added nine cells and routed 27
nets again. The ECO's extraction was sign-off's own from the
stopped run (its parasitics check had passed), copied aside; without
ORDER_SPEF_DIR the target runs that extraction itself.

Sign-off of the repaired database
=================================

The repair's own session ended with three nets over the antenna rule: it
routes 27 nets again and, unlike the ECO's session, placed no diodes.
Sign-off's checks that need no GDS, run on that database at once (``signoff
run signoff/crombec_slot_order.toml -D variant=run20_eco_ant_order_fix -D
base=run20_eco_ant --only
parasitics,timing,electrical,frozen,antenna,placement,equiv -j 6``, 11:02
to 11:13 UTC, with the [frozen] table that ``make slot-order-frozen`` wrote
from it; runs/excerpts/run20_eco_ant_order_fix_early_signoff.txt):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 47 s
   FAIL  antenna      0 of 1 items passed, 128 s
           fail nets: 3 nets break an antenna rule: u_core/u_fetch/net27766 on Metal4 at u_core/u_fetch/slot[2]$_DFFE_PN0P_/D (ratio 490.15, at most 200.00), u_core/net24322 on Metal3 at u_core/u_list1_collar/_435_/A1 (ratio 503.08, at most 200.00), eco
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  frozen       6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  electrical   37 of 37 items passed, 344 s
   PASS  slack        84 of 84 items passed, 350 s
   PASS  corners      18 of 18 items passed, 350 s
   PASS  clocks       44 of 44 items passed, 621 s
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  constrained  33 of 33 items passed, 621 s
   PASS  sdc          40 of 40 items passed, 622 s

Setup is +0.1988 ns at slow in func, on v1.2's own worst path
(``u_core/u_crossbar/rot[0]`` into ``u_bank1/wen_q``), and hold +0.0477 ns
at fast (``u_core/u_binner/list_wdata[35]`` into ``u_list0/wdata_q[35]``);
the fetch's paths are no longer among the worst. The frozen check passed
with the four sized v1.2 cells (three of which the legaliser moved, and
which the except list names): its figures are 1,015 cells added, 1,010
removed, 4 resized, 3 moved and 3,340 nets routed again.

``make slot-order-repair`` now ends with the ECO's antenna session
(slot_eco_antenna.tcl, commit a3468ec), as ``make slot-order`` does. Run
on the repaired database at 10:58, that session stopped at its first
diode: the names eco_slot_diode_0 onwards were taken by the ECO's own
diodes and ``dbInst_create`` returned NULL; it now numbers past the names
in use (commit 0389972), and ran again from 11:23.

The second run found the same three nets and put column diodes under
their gate pins, except two on the loads of ``u_core/net24322``
(``u_core/u_list1_collar/_435_/A1`` and ``u_core/u_bank1_collar/_282_/A1``,
beside the macros' collars), for which no free site lay within eight
sites and two rows. One round of three diodes and a detailed route (0
violations) left no net over the rule, and the session ended at about
11:57. The report step followed (to 12:06); ``make slot-order-frozen``
then wrote the same except list as before the antenna session (1,010
removed, 3 moved), since that session adds only diodes and takes out only
decap and filler cells.

Sign-off's checks that need no GDS then ran on the final database
(``signoff run signoff/crombec_slot_order.toml -D
variant=run20_eco_ant_order_fix -D base=run20_eco_ant --only
parasitics,timing,electrical,frozen,antenna,placement,equiv,structure -j
12``, from 12:06 UTC; runs/excerpts/run20_eco_ant_order_fix_early2_signoff.txt):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   37 of 37 items passed, 214 s
   PASS  corners      18 of 18 items passed, 220 s
   PASS  slack        84 of 84 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  clocks       44 of 44 items passed, 326 s
   PASS  constrained  33 of 33 items passed, 326 s
   PASS  sdc          40 of 40 items passed, 326 s
   SIGNOFF PARTIAL crombec_slot_order (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, macros, grid, routing, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Setup +0.1988 ns and hold +0.0477 ns as before the antenna session; the
frozen figures are 1,015 cells added, 1,010 removed, 4 resized, 3 moved
and 3,341 nets routed again (worst paths:
runs/excerpts/run20_eco_ant_order_fix_worst_paths.txt). GDS, seal ring
and fill of the final database ran beside it. ``make slot-order-picture
FLOW_VARIANT=run20`` drew the final database (6_final.gds of 12:07) as
runs/run20_eco_ant_order_fix_layout.png, with the 1,049 cells added since
v1.2 in red (1,037 of the ECO, 9 of the repair, 3 diodes). GDS, seal
ring and fill ended at 12:21 (6_final_filled.gds). The whole
sign-off, with drc, lvs, routing, gatesim, mutants, rtl, power, ir, goals
and record, has not run on it, so the revision is not signed off.

Whole sign-off
==============

``make signoff-checks FLOW_VARIANT=run20_eco_ant_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=run20_eco_ant" SIGNOFF_CORES=11`` (``signoff run
signoff/crombec_slot_order.toml -D variant=run20_eco_ant_order_fix -D
base=run20_eco_ant -j 11 --record`` with the own checks beside it) ran from
14:38 to 16:31 UTC on 2026-12-26 on commit 43e4431, from a new checkout
with the build folder of the runs above, alone on the machine. It ended
with exit code 0:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 521 s
   PASS  frozen       6 of 6 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 1960 s
   PASS  lvs          26 of 26 items passed, 3070 s
   PASS  routing      5 of 5 items passed, 3098 s
   PASS  mutants      2 of 2 items passed, 3344 s
   PASS  rtl          7 of 7 items passed, 3454 s
   PASS  drc          3 of 3 items passed, 6744 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crombec_slot_order: 30 passed; not applicable: rebuilt, levels, faults, record

Every check's status line, the figures, the frozen and goal items and the
own checks' result lines are in
runs/excerpts/run20_eco_ant_order_fix_signoff_summary.txt; the worst paths
in runs/excerpts/run20_eco_ant_order_fix_worst_paths.txt (the same paths
and slacks as the early runs above); and the slack per check, mode and
corner against v1.2 as rebuilt (the timing group on run20_eco_ant) in
runs/excerpts/run20_eco_ant_order_fix_slack_table.txt, written by
eco/slot_recovery/slack_table.py. The largest changes are +0.017 ns of
hold at slow in func and mbist and -0.018 ns of recovery in shift and
capture; setup at slow in func moved from +0.19952 to +0.19880 ns on the
same crossbar path.

The figures recorded: setup +0.1988 ns, hold +0.047746 ns, 58,775 cells
in the synthesised netlist, 1.2947 mm2 of cells, 4.2652e+06 um of wire and
110.55 mW (workload, typical corner). Size counts 54,289 logic cells
without buffers and ties; coverage is 99.4% of lines and 99.3% of
branches; mutants 26 of 30 (2 more proved equivalent) and 19 of 20 in
control, with the survivors 6, 8, 22, 31 and 92 of the revision's earlier
mutants run (runs/bench.rst, "Slot command order"); IR drop 0.616% on VSS and 0.605% on
VDD; DRC ran 863 rules and density with no violation, LVS 26 of 26 items;
the frozen check counts 1,015 cells added, 1,010 removed, 4 resized, 3
moved and 3,341 nets routed again, within the goals of
signoff/crombec_slot_order.toml.

The own checks passed: utilization 53.0% (67,801 standard cells), scan
wire 3.65%, the chains traced on the routed database (1,329 to 1,330
flops, spread 0.08%), shift through every chain on the final netlist,
capture in both clocks at 0 and 2 ns of skew, the four-state reset check
on the final netlist, MBIST on the RTL and the final netlist (every clean
macro's signature cf50, stuck bits flagged on u_bank6 and u_list0) and the
MBIST drop (group 1: 1.02% on VSS, 0.89% on VDD at 131.5 mW; group 0:
0.98%, 0.88%), each with its bad input failing. The DRC decks took 112
minutes, the longest part; the first deck (extra0) ran alone for its last
half hour.

Release
-------

``signoff run signoff/crombec_slot_order.toml --release -D
base=run20_eco_ant -D variant=run20_eco_ant_order_fix -j 12 --out
build/signoff/run20_eco_ant_order_fix_release``, started at 16:49 UTC on
2026-12-26 on commit ad51ead and ended at 17:41, gave the same figures
and:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crombec_slot_order: 31 passed; not applicable: rebuilt, levels, faults

(runs/excerpts/run20_eco_ant_order_fix_release_summary.txt). Its DRC took
2,984 s against 6,744 s in the sign-off run. Release v1.4 is the
slot-order revision on run20_eco_ant_order_fix; v1.2 and v1.3 stay
tagged. A clean clone of ea38f8b passed ``.ci/run`` with an empty HOME
beside it (exit code 0, 2,889 s).

Hand-off Liberty
================

flow/handoff_lib.tcl wrote each corner's model from 6_1_fill.sdc, the flow
SDC as the last ECO wrote it. That SDC leaves ``test_mode`` free, so
``scan_en = test_mode & vin_de`` reaches the SE pin of every scan flop and
clock gate, and it bounds ``vin_de`` and ``vin_vsync`` against
``core_clk``. The model then had setup and hold arcs from both pins to
``core_clk`` that the functional chip, timed by func.sdc with
``test_mode`` at 0, does not have. The script now reads the functional
mode's SDC as ``make handoff`` resolves it for the SDC hand-off
(crombec_top_func.sdc, written first), without its ``set_driving_cell``
lines, and ``make handoff`` fails when flow/liberty_arcs.py finds an arc
from either pin to ``core_clk`` in any corner's model.

Both scripts were first run for the slow corner on run20's routed database
(before its ECOs, with the flow's SPEF), the old one from commit 7a86575:

.. code-block:: text

   flow SDC (old)
   liberty arcs: vin_de setup_rising related to core_clk
   liberty arcs: vin_de setup_falling related to core_clk
   liberty arcs: vin_de hold_rising related to vin_clk
   liberty arcs: vin_de setup_rising related to vin_clk
   liberty arcs: FAIL, vin_de has 2 arcs related to core_clk
   liberty arcs: vin_vsync hold_rising related to core_clk
   liberty arcs: vin_vsync hold_falling related to core_clk
   liberty arcs: vin_vsync hold_rising related to vin_clk
   liberty arcs: vin_vsync setup_rising related to vin_clk
   liberty arcs: FAIL, vin_vsync has 2 arcs related to core_clk

   functional SDC (new)
   liberty arcs: vin_de: 2 arcs, none related to core_clk
   liberty arcs: vin_vsync: 2 arcs, none related to core_clk
   liberty arcs: PASS .../crombec_top_slow.lib

``make handoff FLOW_VARIANT=run20_eco_ant_order
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=run20_eco_ant" NUM_CORES=3`` then wrote every view of the ECO's first
database from 09:49 to 10:07, beside its sign-off: the SDC of each mode,
sign-off's extraction for each corner, and each corner's Liberty in a
session of its own. The arc check passed in all three corners, each model
with only the setup and hold arcs of ``vin_de`` and ``vin_vsync`` to
``vin_clk``, and the fast model has the fast corner's delays, not the slow
one's (clock to ``vout_rgb[0]`` at 1 pF: 5.73 ns slow, 3.51 ns typical,
2.43 ns fast; runs/excerpts/run20_eco_ant_order_handoff_arcs.txt). That
database failed sign-off, so these views are not the revision's delivered
views. ``make check`` runs the arc check on a small model with a
``vin_de`` arc to ``core_clk`` (tests/cases/handoff_lib_bad), which must
fail.

The delivered views of the revision were written on the signed-off
database: ``make handoff FLOW_VARIANT=run20_eco_ant_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=run20_eco_ant" NUM_CORES=12``, 16:31 to 16:52 UTC on 2026-12-26
(commit 23da0d1), after the whole sign-off. The arc check passed in all
three corners with the same arcs as above, and the clock-to-output delays
equal the first database's to 0.01 ps
(runs/excerpts/run20_eco_ant_order_fix_handoff_arcs.txt). On the new
checkout the target first made the seal ring and fill of the signed-off
database again, since its rule then went by file dates: the new file
equalled the signed-off one record for record except for the dates in its
library and structure headers (a comparison of the GDS records), and the
signed-off file was put back before the views were copied, so
build/handoff/crombec_top.gds is the file that sign-off checked (SHA-256
1e639f55c076619a...). ``make gds`` now remakes that file only when the
content of 6_final.gds or flow/seal_fill.py changes (commit 33e8895); on a
scratch variant a new date on flow/seal_fill.py left the file alone and a
changed line in it started the seal ring and fill again.

SPI timing at the pins
======================

``make spi-timing FLOW_VARIANT=run20`` (flow/spi_pin_timing.tcl) timed
the two SPI paths at the slow corner on run20's routed database with
sign-off's extraction of it (build/signoff/run20_parasitics, the
extraction that ``make eco`` reads) and func.sdc, with 5% OCV and 8 pF on
``spi_miso``. Both ports are bounded by ``set_max_delay
-ignore_clock_latency``, so each path starts at a clock pin, and the
figure adds the input path, the first stage's setup, three core cycles, the
skew from the first stage to the launching register (its latest clock
against the first stage's earliest) and the clock-to-pin path:

.. code-block:: text

   spi timing: sck_to_miso input 1.381 ns, setup 0.497 ns, first stage clock 2.496 ns, launch clock 2.836 ns, launch to pin 6.392 ns, total 34.651 ns
   spi timing: cs_n_to_release input 1.331 ns, setup 0.470 ns, first stage clock 2.518 ns, launch clock 2.803 ns, launch to pin 6.475 ns, total 34.603 ns

doc/interface.rst ("SPI frame") gives 34.7 ns from SCK falling to
``spi_miso`` at the pins, 7.0 ns left of the 41.7 ns half period at
12 MHz, and 34.6 ns from CS_N rising to the release. The release path goes
through the pad's enable; the report takes the worse of its enable and
disable arcs. That database is v1.2's before its two ECOs. On the
revision's final database, ``make spi-timing
FLOW_VARIANT=run20_eco_ant_order_fix
SPI_SPEF=build/signoff/run20_eco_ant_order_fix_early2/parasitics/slow_1p08V_125C.spef``
(sign-off's extraction from the early run above) gave:

.. code-block:: text

   spi timing: sck_to_miso input 1.371 ns, setup 0.491 ns, first stage clock 2.516 ns, launch clock 2.858 ns, launch to pin 6.310 ns, total 34.556 ns
   spi timing: cs_n_to_release input 1.331 ns, setup 0.469 ns, first stage clock 2.538 ns, launch clock 2.825 ns, launch to pin 6.495 ns, total 34.625 ns

The release is 22 ps later than on run20, over the 34.6 ns that
doc/interface.rst gave; it now gives at most 34.7 ns for both paths, with
both databases' figures.

What was not run
================

- ``make slot-order`` in one piece with the column-diode fix (its antenna
  session ran again by hand with the target's command), ``make
  slot-order-repair`` in one piece with its antenna session (the session
  and the report ran by hand with the target's commands), and ``make
  signoff`` in one piece, which now takes v1.2's flow and ECOs (about
  3.5 h), v1.2's sign-off beside the ECO, the repair and the revision's
  sign-off: about 6 h 40 min by the parts timed here and in run 19. The
  database signed off is the one that these parts made; no second build
  of it has been compared with it.
- v1.2's whole sign-off on run20_eco_ant: only its timing group ran
  (above); run 16 and its release run stay v1.2's record.
