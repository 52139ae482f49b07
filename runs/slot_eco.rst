==========================================================
Run 17: v1.2 rebuilt and the slot-recovery ECO on it
==========================================================

Run 17 rebuilds release v1.2 from a clean checkout and applies the
slot-recovery ECO to its final database. The RTL change is
eco/slot_recovery/rtl.patch: a missed pixel that already stands at the
head of a slot's pixel pipeline is dropped in its event cycle, so the pixel
behind it can be ready for the next event (doc/plan.rst, "Fetch and
slots"; runs/bench.rst, "Slot recovery ECO").

v1.2 rebuilt
============

The flow stages, ``make eco`` and ``make eco-antenna`` ran as ``make
signoff`` runs them, at 12 threads, with an empty build folder, from 14:36
to 18:05 UTC on 2026-12-24 (commits a494b05 to 5e8070b, which change no
file that the flow reads). Every figure they print equals run 16's
(runs/sixth_signoff.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - logic cells without buffers, flops
     - 54,156, 11,035
     - 54,156, 11,035
   * - ECO start on sign-off's extraction: setup, hold
     - +0.174, -0.054 ns
     - +0.174, -0.054 ns
   * - ECO: buffers made ``sg13g2_buf_4``, tck leaf buffers moved
     - 89, 16
     - 89, 16
   * - last ECO: resized drivers, column diodes, rounds
     - 1 (``u_core/_280_``), 2, 1
     - 1 (``u_core/_280_``), 2, 1

The timing group of sign-off on run17_eco_ant (``signoff run
signoff/crombec.toml -D variant=run17_eco_ant --only timing``) gave the
same setup and hold slack as run 16, +0.200 and +0.045 ns
(runs/excerpts/run17_eco_ant_timing_summary.txt, worst paths per mode and
corner in runs/excerpts/run17_eco_ant_worst_paths.txt). These are the
"before" figures of the ECO; its "after" figures are under "Sign-off" below. The whole v1.2 sign-off was not run
again on run17_eco_ant; run 16 and the release run on run16_eco_ant are its
record.

Netlist patch
=============

No tool computes a functional patch, so the ECO finds it
(eco/slot_recovery/netlist_patch.py). The patched RTL is synthesised with
v1.2's settings (54,219 logic cells against 54,156). Every register, macro,
pad and port has the same name in the new netlist and in v1.2's final
database, so each input pin of a register, macro or pad is compared by
name. Simulation signatures over 4,096 biased random patterns, from the
same values at every register, macro and pad output, sort the pins; every
register input in the six slots whose signature agrees is then proved equal
or not by a SAT solver (yices-sat) over the logic cones of both netlists,
since the change only acts when a pixel is missed and random patterns
rarely reach that. For a changed pin, the new netlist's gates are copied
towards the registers until a net is reached that the database already has
with the same function, again proved by the solver; a net found in the
other polarity costs one inverter. Synthesis buffers are not copied.

.. code-block:: text

   patch: 384 sinks changed
   patch: 869 new cells, 384 pins driven again, 557 of 1867 candidate nets proved equal

The 384 register inputs are the ones the RTL change reaches in each of the
six slots: ``owed[0]``, ``head_valid``, ``head_alpha`` (8), ``head_color``
(18), ``stage2_valid``, ``stage2_product`` (16), ``stage2_color`` (18) and
``stage1_valid``, 64 a slot. ``head_steady`` and ``owed[1..6]`` are proved
unchanged, as the RTL says (a drop only happens in an event cycle, with
``owed`` at 0). Outside the slots only the eight scan-out pads differ from
the new netlist; scan stitching wired them after synthesis, and they are
left as they are. The gates that the copied logic leaves without loads,
with their antenna diodes, are removed: 994 cells. No register is added, so
the scan chains are unchanged.

Placement and repair
====================

The new cells start at the mean of the placed cells they connect to, and
the legaliser moves only them. Three ways of making room were tried on
run17's routed database before the ECO ran on run17_eco_ant:

.. list-table::
   :header-rows: 1

   * - trial on run17
     - result
   * - all 106,223 decap cells taken out, put back afterwards where free
     - new cells moved at most 24 um, but putting the decap cells back,
       after the repair, had not ended after 15 minutes (every
       ``dbInst_create`` spent its time in the name table; see "Instance
       name table" below for the cause)
   * - every decap cell held
     - the legaliser moved new cells up to 378 um, and the repair stopped
       with RSZ-3006 on an old net whose loads were dont_touch
   * - decap cells in the 12 x 8 um tiles round each new cell's start taken
       out, put back before the repair where free
     - 3,251 taken out, 2,628 back in 4 s, new cells moved at most 24.6 um

Two ECO databases were built on run17_eco_ant on 2026-12-24 from the
same netlist patch, both with the first session of slot_eco.tcl fixed as
told under "Instance name table" below:

.. list-table::
   :header-rows: 1

   * - figure
     - run17_eco_ant_slot (first)
     - run17_eco_ant_slot_b (second)
   * - new cells' starting place
     - mean of every placed neighbour
     - nets of more than ten pins left out where a cell has other
       placed neighbours
   * - decap cells taken out, put back
     - 3,242, 2,623
     - 4,288, 3,644
   * - repair_design buffers, old cells resized
     - 121 in 24 nets, 0
     - 120 in 23 nets, 0
   * - changed registers after repair (placement estimate): setup, hold
     - +0.220, +0.218 ns
     - +1.210, +0.194 ns
   * - nets routed again; router violations by iteration
     - 1,967; 2,616, 1,121, 1,130, 44, 0
     - 1,966; 1,954, 850, 935, 16, 0
   * - nets over the antenna rule after routing
     - 7
     - 0
   * - antenna diodes placed
     - 11 in one round, then no net over the rule
     - none needed
   * - cells added (logic, buffers, diodes)
     - 1,001
     - 989
   * - sign-off setup at slow in func
     - -0.351 ns (below)
     - see "Sign-off"

The repair works on the new logic only: every other cell and net of v1.2
is dont_touch, except the nets that reach a new cell, their old loads and
the registers driven again. The placement and repair figures are from each
variant's 6_0_slot_eco.log, with both corners loaded; they are not
sign-off figures. The whole-design setup of -0.279 ns printed there is the
path from ``vin_de`` into the scan enable of
``u_core/u_video_out/vout_clk``, which these sessions time without the
tree's real latency.

In the first database the gates that read the buffered broadcast net
net27762 (eight loads) started near its buffer at x = 1,112 um, and stayed
up to 350 um from their slot. Its sign-off (``make signoff-checks
FLOW_VARIANT=run17_eco_ant_slot``, started 22:28 UTC) failed two checks:

.. code-block:: text

   FAIL  slack        83 of 84 items passed, 320 s
           fail setup/func/slow_1p08V_125C: -0.35127 ns (at least 0), u_core/g_stage[4].u_slot/stage2_valid$_DFF_PN0_/Q to u_core/u_bank1/wen_q$_DFF_PN0_/D; 9 of 22578 endpoints miss, by 1.272 ns in all
   FAIL  frozen       5 of 6 items passed, 375 s
           fail listed: 627 frozen.except names that match no change: FILLER_*, DECAP_24214, DECAP_24215, DECAP_24219, DECAP_24220 and 622 more

The setup path runs through the old inverter
``u_core/g_stage[4].u_slot/_3291_`` (sg13g2_inv_1), whose net ``_0569_``
the patch reuses as an input of eco_slot_633 at x = 1,262 um: the inverter
drove 93.8 fF with a 0.48 ns slew, where in v1.2 it drove three loads
beside it. The frozen check counts no decap or filler cell, and an except
entry that matches no change is an error. The run's other 26 checks that
ended passed, and all eight own checks passed on that database; its DRC
was still running when the second database was ready and was not waited
for. The second database fixes both: new cells start near the slot they
serve, and the [frozen] list names only the 994 removed logic cells and
diodes.

The first database's seven antenna nets were repaired by
slot_eco_antenna.tcl as v1.2's last ECO does (flow/eco_antenna.tcl): each
input pin of such a net gets an ``sg13g2_antennanp`` under its column in a
row above or below, or in a free site up to eight sites aside where the
column is taken. One round of 11 diodes left no net over the rule. On the
second database that session found no net over the rule and only placed
the fillers. The second database took 19 minutes for the first session
(with the first database's sign-off beside it), 1.5 for the second, and 16
for the report, GDS, seal ring and fill (22:38 to 23:14 UTC).

Instance name table
===================

The last session's attempt had stopped in the router (DRT-0297 ``inst
ANTENNA_710 not found in db``, then DRT-0106) and in ``filler_placement``,
which spent its time in ``dbHashTable<_dbInst>::hasMember``. Databases
written after each step of the first session, each given a filler
placement in a plain OpenROAD session, showed the cause: every database up
to hold repair filled in under 1.1 s, and the one written after the next
loop hung. That loop set the placement status of every held cell through a
list of handles, and the list still held the dead gates and decap cells
that the ECO had destroyed in between; writing through those handles
damaged the database's instance name table. The held cells are now kept by
name (commit 4e250d9), and filler placement on the first session's
database takes 0.8 s, as on v1.2's.


Sign-off
========

``make signoff-checks FLOW_VARIANT=run17_eco_ant_slot_b
SIGNOFF_CONFIG=signoff/crombec_slot_eco.toml SIGNOFF_DEFINES="-D
base=run17_eco_ant" SIGNOFF_CORES=11`` ran the ECO configuration's whole
sign-off with ``--record`` beside the eight own checks, from 23:20 UTC on
2026-12-24 to 00:31 (commit 86197e1):

.. code-block:: text

   SIGNOFF PASS crombec_slot_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed: utilization, scan wire, chains on the routed
database (8 chains of 1,329 and 1,330 flops, as v1.2), shift through every
chain, capture with skew, the four-state check, MBIST on the final netlist
with a corrupted macro flagged, and the MBIST drop. Status lines, the
frozen and goal items and the own checks' result lines are in
runs/excerpts/run17_eco_ant_slot_b_signoff_summary.txt, the worst paths in
runs/excerpts/run17_eco_ant_slot_b_worst_paths.txt, and the slack per
check, mode and corner before and after in
runs/excerpts/run17_eco_ant_slot_b_slack_table.txt (generated by
eco/slot_recovery/slack_table.py from the two runs' report.json). The
record check is not applicable in that run, since it wrote the revision's
first figures to runs/signoff.csv; the release run compares them (see
"Release").

Before and after
----------------

"Before" is v1.2 as rebuilt in run 17: the timing group of sign-off on
run17_eco_ant for slack, and for the rest the whole sign-off of
run16_eco_ant, of which run17_eco_ant is a figure-for-figure rebuild
(runs/sixth_signoff.rst). "After" is the sign-off on run17_eco_ant_slot_b.

.. list-table::
   :header-rows: 1

   * - figure
     - v1.2
     - slot-recovery revision
   * - cells added, removed, resized, moved (frozen figures)
     - (start)
     - 989, 994, 0, 0
   * - nets rerouted (frozen figure)
     - (start)
     - 3,242
   * - frozen: ports, pins, pin order, outline, placement
     - (start)
     - 0 changes each; no except entry unmatched
   * - synthesised cells, logic cells
     - 58,610, 54,156
     - 58,683, 54,199
   * - setup, worst (func, slow)
     - +0.19952 ns
     - +0.18903 ns, the same crossbar path
   * - setup at slow in shift, capture, mbist
     - +2.1734, +0.91697, +0.88102 ns
     - +2.1806, +0.92284, +0.38066 ns
   * - hold, worst (fast; func, capture, mbist)
     - +0.044876 ns
     - +0.044876 ns, the same path
   * - electrical (slew, capacitance, fanout)
     - 37 of 37
     - 37 of 37
   * - power (workload, typical corner)
     - 110.48 mW
     - 110.54 mW
   * - IR drop, VSS and VDD
     - 0.61%, 0.60%
     - 0.615%, 0.605%
   * - MBIST drop on VSS, groups 0 and 1
     - 0.98%, 1.02%
     - 0.98%, 1.02%
   * - DRC, LVS, antenna
     - pass, pass, no net
     - pass (863 rules), pass (229,001 instances), no net
   * - utilization, scan wire
     - 53.0%, 3.65%
     - 53.0%, 3.66%
   * - routed wire
     - 4.2264e6 um
     - 4.2535e6 um

The largest change in slack is in mbist mode at slow, -0.500 ns, on the
path from ``u_core/u_panel_timing/geometry_set`` through the broadcast net
net27762 and its buffers into ``u_core/g_stage[3].u_slot/word_write_ptr``:
the net now also reaches the new gates beside each slot, and the old
``fanout27762`` (sg13g2_buf_1, held during the repair) drives 193.8 fF with
a 1.23 ns slew. The path keeps +0.381 ns and every limit holds. Every other
check, mode and corner moved by 11 ps or less.

The goals were set from the patch's size before the first ECO run: cells
added and removed at most 1,300 each, nets rerouted at most 6,000, setup at
least +0.15 ns and hold at least +0.03 ns. All seven goals pass.

The run's notes are as on v1.2: 108 of 34,446 RTL compare points rest on
20,000 random cycles, and the kit's pads and the macros are black boxes in
LVS. The equivalence check proved all 10,841 registers' next states and
1,816 macro inputs against the resynthesised patched RTL, which confirms
the netlist patch. The first database's sign-off log ends after LVS with no
DRC line and no verdict.

Release
-------

``signoff run signoff/crombec_slot_eco.toml --release -D base=run17_eco_ant
-D variant=run17_eco_ant_slot_b -j 14 --out
build/signoff/run17_eco_ant_slot_b_release``, started at 00:31 UTC on
2026-12-25 on commit 6b27a28 and ended at 01:13, gave the same figures and:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crombec_slot_eco: 31 passed; not applicable: rebuilt, levels, faults

(runs/excerpts/run17_eco_ant_slot_b_release_summary.txt). Release v1.3 is
the slot-recovery revision on run17_eco_ant_slot_b; v1.2 stays tagged.

Hand-off
--------

``make handoff FLOW_VARIANT=run17_eco_ant_slot_b
SIGNOFF_CONFIG=signoff/crombec_slot_eco.toml NUM_CORES=8`` wrote the
revision's views under build/handoff at 00:20 UTC: crombec_top.gds (seal
ring and fill), crombec_top.lef, crombec_top.v, Liberty and SPEF for the
slow, typical and fast corners, and SDC for func, shift, capture and mbist.

On 2026-12-25 (02:08 to 02:18 UTC) ``make handoff`` with the same
arguments and NUM_CORES=2 wrote the views again after commit fd3a5eb, which
writes each corner's Liberty from a copy of the flow SDC without its 31
``set_driving_cell`` lines: write_timing_model counted the board driver
(sg13g2_buf_4) into every arc from an input. In the fast view the core_clk
arc went from 0.500 to 0.403 ns, tdo from 2.622 to 2.447 ns, and the setup
arcs of the inputs by about 20 ps; the mode SDCs of the hand-off keep the
driving cells.

make signoff from a clean checkout (2026-12-25)
-----------------------------------------------

``make signoff FLOW_VARIANT=rel13 NUM_CORES=12`` ran on a clean clone of
16b210c with an empty build folder, from 02:05:12 to 07:12:39 UTC: 18,447 s
(5 h 7 min), exit status 2. It did not pass in one piece: the kernel
stopped the ECO's sign-off for want of memory. Excerpt:
runs/excerpts/rel13_make_signoff.txt.

.. list-table::
   :header-rows: 1

   * - part
     - UTC
     - result
   * - v1.2 flow, ECO and last ECO to rel13_eco_ant
     - 02:05 to 05:30 (3 h 25 min)
     - ``eco end: setup WNS 1.089 ns, hold WNS -0.401 ns`` as in runs 16
       and 17; 6_final.def and 6_final.v identical to run17_eco_ant's
   * - v1.2 sign-off with ``--record``, -j 4, with the own checks beside it
     - 05:30 to 07:12 (1 h 42 min)
     - ``SIGNOFF PASS crombec: 28 passed`` (lock N/A: the clone has no lock
       folder beside it); every own check PASS; the 15 figures recorded in
       runs/signoff.csv equal the committed ones (setup +0.19952, hold
       +0.044876 ns, 110.48 mW, 58,610 synthesised cells)
   * - slot-eco on rel13_eco_ant (12 threads)
     - 05:30 to 06:02 (32 min)
     - 869 cells added, 994 removed, 0 old cells resized, no antenna net;
       6_final.def and 6_final.v identical to run17_eco_ant_slot_b's, so
       the sign-off and release runs of run17_eco_ant_slot_b judged this
       database
   * - ECO sign-off with ``--record``, -j 10, own checks beside it
     - 06:02 to 06:21, stopped
     - 22 checks passed up to power (frozen, slack, bench 17 of 17 among
       them); every own check PASS; at 06:21:16 the kernel's out-of-memory
       killer stopped the signoff process (12.2 GB resident), so routing,
       drc, lvs, ir, gatesim, mutants, rtl, goals and record did not run in
       this run and the make target failed

At 06:21 both sign-off runs were in their layout checks: the two signoff
processes held 12.2 and 9.0 GB, seven klayout processes 24 GB, with the
machine's 47 GB. The target now runs the ECO's sign-off only after v1.2's
has ended (v1.2's at -j 8 beside slot-eco, the ECO's at -j 11). The
estimate for that order, from this run's parts and the ECO sign-off of
2026-12-24 (71 minutes at -j 11): 3 h 25 min, then about 50 minutes for
v1.2's sign-off (run at -j 12 in 49 minutes in the v1.2 clean run), then
71 minutes: about 5 h 30 min. The new order has not been run.

A run of the checks that the stopped sign-off left out, ``signoff run
signoff/crombec_slot_eco.toml -D variant=rel13_eco_ant_slot -D
base=rel13_eco_ant --only routing,drc,lvs,ir,gatesim,mutants,rtl -j 14``,
started at 07:13 UTC in the clone, alone on the machine. By 07:55 it had
given PASS for routing (5 of 5), gatesim (24 of 24), mutants (2 of 2, the
same five survivors as in runs/bench.rst), ir (2 of 2), rtl (7 of 7) and lvs
(26 of 26); drc had not ended, and the run was stopped before it ended, at
landing, so its verdict is SIGNOFF PARTIAL at best and nothing in it counts
as sign-off. DRC on this database is judged by the sign-off and release
runs of the identical run17_eco_ant_slot_b.

make signoff from a clean checkout, second run (2026-12-25)
-----------------------------------------------------------

``make signoff FLOW_VARIANT=run19 NUM_CORES=12`` ran on a clean clone of
0db2493 (the target's new order, commit b3de0d7) with an empty build
folder, from 08:25:40 to 14:18:08 UTC: 21,148 s (5 h 52 min), exit status
0. Beside it ran only a memory sampler and file comparisons. Excerpt:
runs/excerpts/run19_make_signoff.txt.

.. list-table::
   :header-rows: 1

   * - part
     - UTC
     - result
   * - v1.2 flow, ECO and last ECO to run19_eco_ant
     - 08:25 to 11:54 (3 h 28 min)
     - ``eco end: setup WNS 1.089 ns, hold WNS -0.401 ns`` as in runs 16
       to 18; 6_final.def and 6_final.v identical to run17_eco_ant's
   * - v1.2 sign-off with ``--record``, -j 8, with the own checks beside it
     - 11:54 to 13:18 (1 h 24 min; drc last, at 5,043 s)
     - ``SIGNOFF PASS crombec: 28 passed`` (lock N/A: the clone has no lock
       folder beside it); every own check PASS; runs/signoff.csv unchanged
       by ``--record`` (setup +0.19952, hold +0.044876 ns, 110.48 mW,
       58,610 synthesised cells)
   * - slot-eco on run19_eco_ant (12 threads), beside v1.2's sign-off
     - 11:54 to 12:27 (33 min)
     - 869 cells added, 994 removed, 0 old cells resized, no antenna net;
       6_final.def and 6_final.v identical to run17_eco_ant_slot_b's
   * - ECO sign-off with ``--record``, -j 11, own checks beside it
     - 13:18 to 14:18 (1 h 0 min; drc last, at 3,582 s)
     - ``SIGNOFF PASS crombec_slot_eco: 29 passed`` (lock N/A as above),
       frozen 6 of 6, goals 7 of 7, bench 17 of 17, gatesim 24 of 24,
       drc, lvs and antenna pass; every own check PASS; the 15 figures
       (setup +0.18903, hold +0.044876 ns, 110.54 mW, 58,683 synthesised
       cells) leave the committed rows of runs/signoff.csv unchanged

Memory, sampled every 30 s with ``free`` and ``ps`` beside the run (not
part of the target): the most in use was 41.9 GB of 47 GB at 12:43, with
v1.2's sign-off alone at -j 8 in its layout decks (slot-eco had ended at
12:27); in the ECO's sign-off at -j 11, 40.7 GB at 13:55. No process was
killed.

Wall time against the issue's "about six hours": met, 5 h 52 min. The two
drc checks (84 and 60 minutes) are the longest parts of the sign-offs, and
the memory figures above leave no room to run the two sign-offs side by
side.

Since run19_eco_ant_slot's 6_final.def and 6_final.v are byte-identical to
run17_eco_ant_slot_b's, the committed layout picture
runs/run17_eco_ant_slot_b_layout.png and the excerpts of
run17_eco_ant_slot_b (worst paths, slack table) show this run's database
too; the GDS files were not compared byte for byte.

Not done
--------

- Nothing of the issue's list is left open. The first clean run of
  ``make signoff`` (run 18) failed on memory; the second (run 19, above)
  passed through both revisions in 5 h 52 min.
