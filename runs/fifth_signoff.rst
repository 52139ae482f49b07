===============================================================
Run 15: make signoff from a clean checkout with the fixed SDC
===============================================================

Run 15 is one ``make signoff FLOW_VARIANT=run15 NUM_CORES=12`` in a clean
clone with an empty build folder. Its flow stages (synthesis to the GDS with
seal ring and fill) were started from commit a48c14f at 18:52 UTC and ended
at 20:43; ``make signoff`` then ran at commit 3acd29a in the same clone,
found every flow stage up to date and went on with the ECO into
``run15_eco`` and the whole sign-off with ``--record`` beside the project's
own checks. The commits between a48c14f and 3acd29a change only
``flow/eco.tcl``, ``flow/handoff_lib.tcl`` and the Makefile's ``handoff``
target, none of which a flow stage reads, so the run is the same as one
``make signoff`` from a clean checkout of 3acd29a at 12 threads. It is the
first whole run with the flow SDC fault of run 14 fixed (commit 4992b1c),
so every stage from synthesis on was built again.

Antenna: cause and trials on run14_eco3
=======================================

run14_eco3 left one antenna miss: ``rst_n_in`` on Metal2 at the ECO's
fanout buffer ``fanout27564/A``, ratio 556 against 200. Its wire, read from
the database, runs 870 um on Metal2 from the ``rst_n`` pad on the north edge
down into the core. The pad's pin ``p2c`` is reached only on Metal3, and the
kit's abstract of ``sg13g2_IOPadIn`` gives ``p2c`` no ANTENNADIFFAREA, so
even where the pad joins the Metal2 piece it protects nothing. After the
flow's and the ECO's rounds of ``repair_antennas`` the net carries seven
``sg13g2_antennanp``, one of them (``ANTENNA_687``) abutting the buffer, and the router
joined that diode to the trunk through a 3.4 um jog on Metal3. On Metal2 the
diode is then not part of the piece that the gate sees, and the ratio stays
at 556.

Three trials on a copy of run14_eco3's database, each followed by a
detailed route and ``check_antennas`` (flow/trials/antenna_trial.tcl;
log lines in runs/excerpts/run14_eco3_antenna_trials.txt):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - antenna nets after
     - routing faults after
   * - jumper
     - ``repair_antennas -jumper_only -iterations 3``
     - 1 (rst_n_in, unchanged)
     - 0
   * - margin
     - ``repair_antennas -iterations 3 -ratio_margin 30``: one diode, then
       two jumpers
     - 0
     - 0
   * - padbuf
     - ``sg13g2_buf_4`` at the pad, driving the old net
     - 0
     - 0

The ECO (flow/eco.tcl) now gives an input pad's net that breaks the rule a
buffer at the pad, which is the fix at the cause: the long wire then hangs
on the buffer's output diffusion. Other nets get ``repair_antennas
-iterations 3 -ratio_margin 30``. Up to four rounds are run.

Hand-off views
==============

``make handoff`` now writes the SPEF of each corner from sign-off's own
extraction (``signoff run --only parasitics``) and a Liberty for the slow,
typical and fast corners, each in an OpenROAD session of its own that reads
that corner's SPEF. It was tried on run14_eco3 (three Liberty files at
1.08, 1.20 and 1.32 V, three SPEF files).

Run 15 through the ECO
======================

Flow stages at 12 threads, 18:52 to 20:43 UTC: synthesis gave 54,156 logic
cells without buffers and 11,035 flops (cell_count.txt), as in run 14. The
routed base read setup -0.35 ns in the flow's own final report (its
estimate before the ECO); routed core_clk skew is 0.501 ns at slow and
0.359 ns at fast, mean insertion 2.612 and 1.215 ns (6_final_clock.txt);
vin_clk skew 0.016 ns.

The ECO (``make eco``, 20:56 to 21:46) started from sign-off's extraction
of the base at setup +0.174 ns and hold -0.054 ns, added 89 buffers for
load limits (made ``sg13g2_buf_4``) and 59 hold buffers, moved 16 tck leaf
buffers to their loads, and routed 534 nets again. Its antenna rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the rule
     - repair
   * - 0
     - 18
     - ``rst_n_in`` is a pad net: ``sg13g2_buf_4`` at the pad
   * - 1
     - 17
     - 30 diodes
   * - 2
     - 1 (``u_core/net24303``, ratio 298)
     - 1 diode
   * - 3
     - 1 (the same net, ratio 352)
     - 1 diode
   * - end
     - 1 (the same net, ratio 352)
     - stopped at the limit of four rounds

``rst_n_in`` passes from round 1 on, so the pad buffer cleared the miss of
run14_eco3. The net left, ``u_core/net24303``, runs from a placement buffer
(``place24304``, ``sg13g2_buf_4``) in the north band 1.2 mm down on Metal4
and then about 300 um on Metal2 along one column to ``place24303/A`` and
``u_bank6_collar/_269_/B``. Its eight diodes stand 70 um and more from the
gates, where the rows had room, and each is joined to the Metal2 column
through a horizontal piece on Metal3, so on Metal2 none of them is part of
the piece that the gate sees. This is the same cause as on run14_eco3.

Whole sign-off on run15_eco
===========================

``make signoff-checks`` on run15_eco (part of run 15's ``make signoff``)
gave SIGNOFF FAIL: antenna open on ``u_core/net24303`` (ratio 351.65) and
electrical failed on one pin, ``u_core/_280_/Y`` (``sg13g2_inv_1``) driving
328.9 fF against 300 fF at slow over a 300 um net. Every other check,
DRC and LVS included, passed, and so did every own check (utilization
53.0%, scan wire 3.65%, chain check, shift and capture simulations,
four-state check, MBIST and MBIST drop).

Trials on run15_eco's database
==============================

flow/trials/antenna_trial.tcl on copies of run15_eco's database, one
attempt each: ``jumper`` and ``rejumper`` (the net's diodes removed, the
net routed again, jumpers alone) were stopped before their detailed route
ended, to give the cores to the next stage, and settled nothing.
``column``: a diode in the row above or below each gate of the net, with
the diode's pin under the gate pin's column, so that the trunk can reach it
straight down on Metal2. This became ``flow/eco_antenna.tcl``.

The last ECO: run15_eco_ant2
============================

``make eco-antenna FLOW_VARIANT=run15 ANTENNA_VARIANT=run15_eco_ant2
NUM_CORES=4`` (commit 4c7f3f7's script; a first run without the load step,
``run15_eco_ant``, was stopped). On sign-off's extraction of run15_eco it
made ``u_core/_280_`` an ``sg13g2_inv_2`` (the pads over their Liberty load
limits are left alone, as sign-off judges them by their tables), put
``eco_column_diode_0`` under ``u_core/place24303/A`` and
``eco_column_diode_1`` under ``u_core/u_bank6_collar/_269_/B``, and routed
the three nets again. After one round ``check_antennas`` found no net over
the rule and the detailed route no fault.

Whole sign-off on run15_eco_ant2 (``make signoff-checks
FLOW_VARIANT=run15_eco_ant2 SIGNOFF_CORES=12`` at commit 4c7f3f7; summary in
runs/excerpts/run15_eco_ant2_signoff_summary.txt, worst paths in
runs/excerpts/run15_eco_ant2_worst_paths.txt, clock report in
runs/excerpts/run15_eco_ant2_clock.txt):

- electrical 37 of 37, slack 84 of 84: setup +0.200 ns (func, slow,
  ``u_crossbar/rot[0]`` into ``u_bank1/wen_q``), hold +0.045 ns (func,
  fast, binner list write data into ``u_list0/wdata_q[35]``), recovery and
  removal +0.334 ns or more.
- antenna: the rule passes on every net; the group fails one item, the
  pending row ``crombec:antenna:nets``, because nothing fails under it any
  more. The row is removed in commit 7fdd2be, and ``signoff run
  signoff/crombec.toml -D variant=run15_eco_ant2 --only antenna`` then
  passes (build/signoff/run15_eco_ant2_antenna.log).
- every other group passes, DRC (3 of 3, 3,796 s) and LVS (26 of 26)
  among them: SIGNOFF FAIL with 27 checks passing and antenna the one
  failed group.

Own checks on run15_eco_ant2, all PASS: utilization 53.0%, scan wire
3.65%, chain check on the routed database (1,329 to 1,330 flops), shift
through all eight chains, capture with 0 and 2 ns of clock pin skew, the
four-state reset check, MBIST through the TAP (signature cf50, stuck bits
flagged on u_bank6 and u_list0), and the MBIST drop (group 1 1.02% VSS and
0.89% VDD at 131.5 mW; group 0 0.98% and 0.88%; the workload 0.86%; group 0
at eight times core speed 3.16%, which fails as it must). Each bad case
fails.

Clock tree (6_final_clock.txt of run15_eco_ant2): core_clk skew 0.471 ns at
slow and 0.364 ns at fast, mean 2.621 and 1.217 ns; vin_clk 0.022 ns.

Not run: a whole sign-off with the pending row removed, which is the run
that could give SIGNOFF PASS.
