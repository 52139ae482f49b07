=============================================================
Run 14: the closing run of make signoff from a clean checkout
=============================================================

Run 14 is one ``make signoff FLOW_VARIANT=run14 NUM_CORES=12`` on a clean
clone of commit bb032f3 in an empty build folder: synthesis to GDS, the ECO
into ``run14_eco``, then the whole sign-off with ``--record`` and the
project's own checks on the ECO's database. It took 13:26 to 16:45 UTC.
Its sign-off found a fault of the flow SDC (below), and the ECO was run
again on run 14's routed database as ``run14_eco3`` (``make eco
ECO_BASE=run14 ECO_VARIANT=run14_eco3 NUM_CORES=12``, then ``make
signoff-checks``, at commit 84a4641 in the same clone). Run 14's stages up
to the GDS used the flow SDC of bb032f3; a ``make signoff`` from the last
commit rebuilds from synthesis, since the flow SDC is an input of every
stage, and has not been run. Before it, the whole sign-off
ran for the first time on run13b_eco (the ECO of run 13b,
runs/third_signoff.rst), and the tree and ECO changes were tried on run
13b's databases.

Whole sign-off on run13b_eco
============================

``make signoff-checks FLOW_VARIANT=run13b_eco`` (commit c2a1f40, summary in
runs/excerpts/run13b_eco_signoff_summary.txt) gave SIGNOFF FAIL with 25
checks passing. DRC passes on the new fill (3 of 3 items; the 892 Pad.fR
markers where a bond pad meets its I/O cell lie inside black boxes and are
not counted), as do LVS, IR drop, gate-level simulation, mutants (26 of 30)
and equivalence. What stayed open:

- antenna, 22 nets (ratio up to 505, ``rst_n_in`` on Metal3 at an ECO
  fanout buffer). All are nets that the ECO routed again without diodes;
  run 12's database without an ECO passed.
- recovery in shift and capture, -0.099 ns at
  ``u_pointer_fall/stage1[0]``.
- slew (21 pins, 3.11 ns at ``u_list0/men_q``'s D), capacitance (15 pins,
  451 fF on ``fanout27953``), the vin_clk root's fanout (32) and 34 clock
  pins over 150 ps.

Own checks on run13b_eco: utilization 53.1%, scan wire 3.70%, the chain
check on the routed database, the shift simulation and the capture
simulation pass. Two failed, and both were faults of the checks:

- The four-state reset check on the routed netlist read every register as
  unknown. The bench held ``trst_n`` high, so the TAP state stayed unknown
  in a four-state simulation however long TMS was high, and it reached
  ``test_mode`` and from there every reset and scan enable. The bench now
  asserts ``trst_n`` with ``rst_n`` at power-up, which is the board rule of
  doc/integration.rst. The routed netlist then passes, and the bad case
  still fails. A board that leaves ``trst_n`` high cannot be shown by a
  four-state simulation, so that case is not checked by it.
- The MBIST drop counted the power twice. The grid solver adds every
  cell's Liberty power to the power set with ``set_inst_power``, so with
  Liberty loaded the core counted 2.25 times and the pads once. This is why
  the workload read 1.91% on run 12 against sign-off's 0.68%. The grid is
  now solved in a second OpenROAD session that reads no Liberty. Run 12
  then reads workload 0.85% and 0.95%, and sign-off's figure scaled to the
  same power gives 0.86% and 0.96%. With the power counted once the bad
  case (group 0 at four times core speed) read 1.79% and passed, so it now
  runs at eight times core speed (305 mW): 3.04% on VSS, which fails as it
  must. On run13b_eco group 0 reads 0.97% and group 1 1.01% on VSS.

Changes for run 14
==================

- Registers on branch buffers: the tree builder hung 47 registers straight
  on upper-level buffers of the core_clk and tck trees, one buffer ahead of
  the leaf-level registers and up to 1 mm away (``u_list0/wdata_q[23]`` on
  ``clkbuf_8_174_0``, the worst clock slew). Each such branch net's
  registers get a leaf buffer of their own at their centre
  (flow/clock_tree.tcl, ``leaf_branch_registers``).
- Root fanout: tree nets over the Liberty fanout limit of 8 get a level of
  buffers over their loads, split in halves across the longer spread
  (``split_fanout``); the vin_clk root's 32 loads go under four buffers.
- Falling-edge test reset: the synchroniser's output gates from the test
  input on are copied with the undelayed test reset, and the copy resets
  the seven falling-edge registers. Their removal is checked against the
  falling edge half a period earlier, so they need no delay
  (flow/cts.tcl).
- Global route: the electrical repair runs again after timing repair.
- ECO: the drivers of pins still over the slew or capacitance limit on the
  extracted nets get ``sg13g2_buf_4`` behind them, or become
  ``sg13g2_buf_4``; antennas are checked and repaired after the ECO's
  detailed route, up to three rounds. Run 14's ECO also set a design fanout
  limit of 1000 to stop the fanout repair, which did not bind (the Liberty
  limit of 8 stays), so it changed nothing.

Trials on run 13b
=================

The tree stage alone on run 13b's placement (variant cts14t, 4 threads):

.. list-table::
   :header-rows: 1

   * - register clock pins at 4_cts
     - run 13b
     - cts14t
   * - core_clk skew, slow / fast (ns)
     - 0.577 / 0.417
     - 0.392 / 0.284
   * - core_clk mean latency, slow (ns)
     - 2.927
     - 2.926
   * - vin_clk skew, slow / fast (ns)
     - 0.799 / 0.322
     - 0.006 / 0.004
   * - hold buffers
     - 1,867
     - 1,902

vin_clk's 0.799 ns came from two lockup latches, which the report now
counts as ``vin_clk'``. The test reset still takes six delay cells; the
falling-edge copy covered the seven falling-edge registers.

The second electrical repair at global route found nothing to repair in run
14: the 25 slew and 25 capacitance misses that remain at that stage are the
pads' outputs into the board loads, and the routed nets that miss after
routing read under the limit on the global route's parasitics.

The ECO with the driver pass and the antenna rounds on run 13b (variant
run13b_eco2, commit 05d1cf0, 4 threads; ``signoff run ... --only
antenna,electrical,slack,clocks``):

.. list-table::
   :header-rows: 1

   * - item
     - run13b_eco
     - run13b_eco2
   * - antenna
     - 22 nets
     - pass (two repair rounds in the ECO)
   * - slew, slow
     - 21 pins, 3.11 ns (``u_list0/men_q`` D)
     - 19 pins, 3.00 ns (``u_bank2/wdata_q[4]`` D)
   * - capacitance, slow
     - 15 pins, 451 fF
     - 8 pins, 466 fF (``fanout27963``)
   * - setup and hold
     - met, hold +0.042 ns
     - met, hold +0.040 ns

``men_q``'s driver got its buffer and left the list. The worst misses are
still buffers that repair_design adds for fanout in the ECO: 58 nets, the
antenna diodes counted as loads, each new net driven by ``sg13g2_buf_1``
sized without wire since the ECO's new nets have no parasitics (EST-0027).
The ECO now makes those new buffers ``sg13g2_buf_4`` (commit 0800d42).

Run 14 (closing make signoff)
=============================

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 58,610 cells; 8 chains of 1,329 to 1,330 flops, spread 0.08%
   * - clock tree (4_cts_clock.txt)
     - 45 leaf buffers for registers on branch buffers, the vin_clk root's
       32 loads under four buffers, six test reset delay cells, the seven
       falling-edge registers on the undelayed copy; core_clk skew 0.446 ns
       slow and 0.296 ns fast on placement parasitics
   * - global and detailed route
     - no overflow; 0 violations after detailed routing at 12 threads, no
       antenna violation in the flow's check
   * - routed clock tree (runs/excerpts/run14_clock.txt)
     - core_clk rising-edge registers: mean 2.606 / 1.211 ns, skew 0.507 ns
       slow and 0.354 ns fast (run 13b: 0.601 / 0.436); vin_clk skew
       0.013 ns; vin_clk 0.340 ns later than core_clk at slow
   * - ECO (run14_eco)
     - 158 new cells, 511 nets routed again, three antenna rounds

Whole sign-off on run14_eco (runs/excerpts/run14_eco_signoff_summary.txt,
worst paths in run14_eco_worst_paths.txt): SIGNOFF FAIL, 25 checks pass,
DRC, LVS, IR drop, antenna and gate-level simulation among them. Setup in
func at slow is +0.233 ns, recovery and removal are met, slew and fanout
have no miss, and the rows of signoff/pending for them failed as rows with
nothing under them. Open were:

- hold in shift and capture, -2.17 ns at slow on 5 endpoints, ``vin_rgb[7]``
  into ``u_regfile/gen_desc[5].key[0]``'s SCD. The flow SDC's vin_clk
  minimum on the video inputs (added after run 13b) was set without
  ``-add_delay`` and so replaced the core_clk minimum on the scan inputs.
  Neither the flow nor the ECO saw these paths; the ECO's first report read
  -0.049 ns where run14_eco3's, with the fixed SDC, reads -2.172 ns.
- capacitance, 4 pins at 369 fF, on two ``sg13g2_buf_1`` buffers that the
  ECO's repair_design added for fanout.
- 32 clock pins over 150 ps at typical, all TAP registers (322 ps at
  ``u_tap/ir_shift[3]``), whose tck leaf buffers stood 496 to 778 um away.

Own checks on run14_eco, all pass: utilization 52.9%, scan wire 3.60%, the
chain check on the routed database, the shift simulation through all eight
chains (the wrong-length report fails as it must), the capture simulation
at 0 and 2 ns of pin skew, the four-state reset check, the MBIST simulation
(every macro's signature ``cf50``, stuck bits flagged on u_bank6 and
u_list0) and the MBIST drop (group 1 1.02% on VSS, group 0 0.98%, the
workload 0.87%; the eight-times case fails at 3.16%).

run14_eco3
==========

The ECO with the fixed SDC, the new buffers made ``sg13g2_buf_4`` and the
tck leaf buffers moved to their registers (16 moved, 176 to 905 um): 182
new cells, 568 nets routed again, three antenna rounds that took the
flow's count from 2 nets to 1. ``signoff run ... --only
antenna,electrical,slack,clocks`` on it (worst paths in
runs/excerpts/run14_eco3_worst_paths.txt):

.. list-table::
   :header-rows: 1

   * - item
     - run14_eco
     - run14_eco3
   * - setup, func, slow
     - +0.233 ns
     - +0.230 ns
   * - hold, worst of every mode and corner
     - -2.17 ns (shift and capture, 5 endpoints)
     - +0.039 ns
   * - recovery and removal
     - met
     - met
   * - slew, capacitance, fanout
     - 4 capacitance pins, 369 fF
     - no miss
   * - clock slew at typical
     - 32 pins, 322 ps
     - none over; worst 125 ps (``u_tap/dr[110]``)
   * - antenna
     - pass
     - 1 net: ``rst_n_in`` on Metal2 at ``fanout27564/A``, ratio 556
       against 200

The antenna miss is a net that the ECO routed again; its repair rounds
stopped at their limit of three with one net left in the flow's own check
as well. It stands in signoff/pending.

The whole sign-off on run14_eco3 (``make signoff-checks
FLOW_VARIANT=run14_eco3``, 17:20 to 18:29 UTC, summary in
runs/excerpts/run14_eco3_signoff_summary.txt, figures in runs/signoff.csv)
gave SIGNOFF OPEN: 27 checks pass, DRC, LVS, IR drop, gate-level
simulation, equivalence, crossings and every timing, electrical and clock
check among them, and the antenna net above is the one open item. The lock
check read N/A in the clone, which has no lock folder beside it;
``signoff lock`` passes in the project. Every own check passes:
utilization 53.0%, scan wire 3.64%, the chain check and the shift
simulation on all eight chains, the capture simulation, the four-state
reset check, the MBIST simulation and the MBIST drop (group 1 1.02% on
VSS; the eight-times case fails at 3.16%), each bad case failing as it
must.
