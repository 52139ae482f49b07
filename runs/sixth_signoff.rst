====================================================
Run 16: one make signoff from a clean checkout
====================================================

Run 16 is one ``make signoff FLOW_VARIANT=run16 NUM_CORES=12
SIGNOFF_CORES=12`` on commit 96ec624, in the project's checkout with no
uncommitted change and an empty build folder, on a newly set up machine (15
cores, 47 GB). Nothing was built before it and nothing was run by hand
between its stages. It is the first run in which one command goes from the
RTL to the whole sign-off through both ECO stages: the flow stages, ``make
eco`` into ``run16_eco``, ``make eco-antenna`` into ``run16_eco_ant``, and
``make signoff-checks`` on ``run16_eco_ant`` (the whole sign-off with
``--record`` beside every own check). The pending list was empty.

.. list-table::
   :header-rows: 1

   * - stage
     - UTC, 2026-12-24
     - result
   * - synthesis to GDS with seal ring and fill (``run16``)
     - 00:53 to 02:39
     - 54,156 logic cells without buffers, 11,035 flops (cell_count.txt)
   * - ``make eco`` (``run16_eco``)
     - 02:39 to 03:40
     - from sign-off's extraction of run16 at setup +0.174 and hold
       -0.054 ns: 156 new cells, 534 nets routed again, four antenna rounds
   * - ``make eco-antenna`` (``run16_eco_ant``)
     - 03:40 to 04:08
     - ``u_core/_280_`` made ``sg13g2_inv_2``; two column diodes; one
       round, no net over the rule
   * - ``make signoff-checks`` on ``run16_eco_ant``
     - 04:08 to 05:14
     - ``SIGNOFF PASS crombec: 29 passed``; every own check PASS;
       ``make signoff`` ended without an error

Repeatability
=============

Run 16 repeats run 15 (runs/fifth_signoff.rst) at the same thread count
(12), with the same RTL, constraints and flow configuration; the commits
since run 15's flow stages (a48c14f) change only the ECO scripts, the
Makefile's ECO, hand-off and sign-off targets and the records. Every figure
that both runs report is equal:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - logic cells without buffers, flops
     - 54,156, 11,035
     - 54,156, 11,035
   * - routed base, core_clk skew slow / fast (6_final_clock.txt)
     - 0.501 / 0.359 ns
     - 0.501 / 0.359 ns
   * - routed base, core_clk mean insertion slow / fast
     - 2.612 / 1.215 ns
     - 2.612 / 1.215 ns
   * - ECO start (sign-off extraction of the base): setup, hold
     - +0.174, -0.054 ns
     - +0.174, -0.054 ns
   * - ECO: buffers made ``sg13g2_buf_4``, tck leaf buffers moved, nets routed again
     - 89, 16, 534
     - 89, 16, 534
   * - ECO antenna rounds; pad buffer on ``rst_n_in``
     - 4; yes
     - 4; yes
   * - last ECO: resized drivers, column diodes
     - 1 (``u_core/_280_`` to ``sg13g2_inv_2``), 2
     - 1 (``u_core/_280_`` to ``sg13g2_inv_2``), 2
   * - sign-off: setup, hold (slack)
     - +0.200, +0.045 ns
     - +0.200, +0.045 ns
   * - worst paths per mode, corner and check
     - run15_eco_ant2_worst_paths.txt
     - the same lines (run16_eco_ant_worst_paths.txt)

The ECO's closing line (``eco end: setup WNS 1.089 ns, hold WNS -0.401
ns``) is read on global-routing estimates of the parasitics
(``estimate_parasitics -global_routing`` in flow/eco.tcl), not on an
extraction, and decides nothing; sign-off extracts the routed result.

Whole sign-off on run16_eco_ant
===============================

``signoff run signoff/crombec.toml -D variant=run16_eco_ant -j 12
--record`` (run by ``make signoff-checks``; summary in
runs/excerpts/run16_eco_ant_signoff_summary.txt):
``SIGNOFF PASS crombec: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Run in the project's checkout, the lock is
compared and passes (2 of 2). The pending list is empty.

- slack 84 of 84: setup +0.200 ns (func, slow, ``u_crossbar/rot[0]`` into
  ``u_bank1/wen_q``), hold +0.045 ns (func, fast, binner list write data
  into ``u_list0/wdata_q[35]``), recovery and removal +0.334 ns or more.
- electrical 37 of 37; clocks 44 of 44; sdc 40 of 40; constrained 33 of
  33; exceptions 3 of 3; corners 18 of 18.
- antenna 1 of 1: no net over the rule.
- DRC 3 of 3 (3,919 s), LVS 26 of 26, routing 5 of 5, grid 11 of 11.
- power 4 of 4 at 110.5 mW (workload, typical corner); IR drop 0.61% on
  VSS and 0.60% on VDD against 1.6% at full load.
- bench 16 of 16, gate-level 22 of 22, coverage 99.4% of lines and 99.3%
  of branches, mutants 26 of 30 (two more proved equivalent) and 19 of 20
  in control, equivalence 6 of 6, rtl 7 of 7, crossings 17 of 17.

Its notes, each a limit of what was checked, stay open:

- the RTL-to-netlist comparison rests on 20,000 random cycles for 108 of
  34,446 compare points (blend outputs), so it is not a full proof there;
- macros and the kit's pad cells are black boxes in DRC and LVS (892
  markers where a bond pad meets its I/O cell are not counted);
- the pads' own current is left out of the drop;
- the inputs of the bond pads and output pads have no gate area in their
  LEF and are not checked for antenna;
- the multicycle paths of flow/sdc/video.tcl rest on the project's own
  assertions.

Own checks on run16_eco_ant
===========================

Run by ``make signoff-checks`` beside the sign-off, each PASS, and each
bad case failing as it must:

- utilization 53.0% against 53% (1.294 mm2 of standard cells, 0.938 mm2
  of macros, 4.215 mm2 of core; die 2157 x 3631 um, aspect 1.68);
- scan wire 3.65% of routed signal wire (limit 8%);
- chain check on the routed database: eight chains of 1,329 to 1,330
  flops, spread 0.08%;
- shift through all eight chains on the final netlist;
- capture: a core_clk and a vin_clk pattern at 0 and at 2 ns of pin skew
  either way pass; both clocks pulsed with 2 ns of skew fails, the case
  the procedure forbids;
- the four-state reset check on the final netlist, with ``trst_n``
  asserted with ``rst_n`` at power-up as the board rule asks (a board that
  leaves ``trst_n`` high cannot be shown by a four-state simulation);
- MBIST through the TAP: every macro's signature cf50, stuck bits flagged
  on u_list0 (35fa) and u_bank6 (7df7);
- MBIST drop: group 1 1.02% on VSS and 0.89% on VDD at 131.5 mW (1.25
  times 105.2 mW), group 0 0.98% and 0.88% at 131.3 mW, the workload
  0.86% and 0.85% (for reference); group 0 at eight times core speed
  3.16%, which fails as it must.

Clock tree
==========

From runs/excerpts/run16_eco_ant_clock.txt: core_clk skew 0.471 ns at slow
and 0.364 ns at fast over 10,436 rising-edge register clock pins, mean
2.621 and 1.217 ns, against the plan's budgets of 0.40 and 0.20 ns; vin_clk
skew 0.022 ns, its mean 0.347 ns after core_clk's at slow and 0.056 ns at
fast, against the plan's 0.1 ns. Both stay open; sign-off's clocks group
(44 of 44), clock slew included, passes, and setup and hold are met in
every mode and corner.

Three attempts at the core_clk skew, each at a cause read from the tree,
came before this run:

.. list-table::
   :header-rows: 1

   * - run
     - change to the tree
     - core_clk skew at slow (ns)
   * - 13b (runs/third_signoff.rst)
     - repeaters 200 um apart, the strip above list 0 closed to leaf
       buffers, gated clock roots on the default routing rule
     - 0.601
   * - 14 (runs/fourth_signoff.rst)
     - leaf buffers for registers on branch buffers, root fanout split
     - 0.507
   * - 15 (runs/fifth_signoff.rst)
     - the same tree as run 14
     - 0.501 before the ECO, 0.471 after
   * - 16
     - repeats run 15
     - 0.501 before the ECO, 0.471 after

The vin_clk offset is left by the tree stage, which does not yet balance
vin_clk to core_clk's mean. Shift and capture, which time the two clocks
together, meet setup and hold at every corner in the sign-off, and the
capture simulation passes with 2 ns of skew either way.

Where the core_clk spread comes from, read after the run with
flow/trials/clock_sinks.tcl on run16_eco_ant and sign-off's slow
extraction (runs/excerpts/run16_eco_ant_clock_sinks.txt; on that
extraction the spread is 0.520 ns, against 0.471 ns on the flow's own):

.. list-table::
   :header-rows: 1

   * - register clock pins
     - count
     - arrival at slow (ns)
   * - all core_clk rising-edge registers
     - 10,436
     - 2.608 to 3.128
   * - arriving in 2.60 to 2.85 ns
     - 10,189
     - (the 0.05 ns bins of the excerpt)
   * - u_list0, u_list1 and their collars
     - 348
     - 2.665 to 3.128 (u_list0's collar 3.066 to 3.121)
   * - every other module
     - 10,088
     - 2.608 to 2.891 (spread 0.283)

The latest pins are list 0's read registers behind its gated read clock
(``clkbuf_4_*__f_u_core/u_list0/read_clk`` at y = 3,258 to 3,273 um) and its
write and collar registers on leaves at y = 3,047 um, about 1 mm north of
the centre band. The budget is missed by these branches alone.

Their branches end in one long hop (flow/trials/clock_branch_geometry.py,
runs/excerpts/run16_eco_ant_clock_branches.txt): the tree builder's level-8
buffers stay in the centre band (y = 2,073 to 2,330 um) and drive the north
leaf buffers (y = 3,030 to 3,275 um) 850 to 1,514 um away.
``clkbuf_8_175_0_core_clk_in_regs`` at (1341, 2077) drives one load 10 um
away and three leaf buffers at y = 3,049 um, about 1,000 um away; on
sign-off's slow extraction its farthest leaf,
``clkbuf_leaf_351_core_clk_in_regs``, sees a 0.687 ns input slew and 0.321
ns of wire delay, and its own delay rises to 0.283 ns from the usual 0.16.
List 0's gates hang on ``clkbuf_leaf_16_core_clk_in``, 874 and 894 um
away. 43 tree nets have a load over 400 um from their driver.

Trial at the tree stage (flow/trials/hop_repeaters.tcl on copies of run16's
4_cts.odb, placement parasitics with clock wires at Metal4's RC as in
flow/cts.tcl; runs/excerpts/run16_hop_repeater_trial.txt): an
``sg13g2_buf_16`` for the far loads of each of the 47 tree nets with a load
over 400 um from its driver.

.. list-table::
   :header-rows: 1

   * - repeater placed
     - core_clk spread at slow (ns)
     - latest pin
   * - none (run16's tree)
     - 0.446 (2.847 to 3.293)
     - 
   * - halfway to the far loads
     - 0.846 (2.847 to 3.693)
     - ``u_list0/rdata[6]``
   * - at the far loads
     - 0.915 (2.847 to 3.762)
     - ``u_list0/rdata[6]``

Both made it worse. On the tree stage's estimate the hops carry little wire
delay, so a repeater adds a stage and no gain, and list 0's read registers,
behind the repeater to their clock gates, move 0.40 ns later. The hops cost
their time only on extracted parasitics (0.32 ns of wire on sign-off's), so
a fix has to be judged there, as an ECO on the routed database. None was
made in this session; the chip keeps run 16's tree.

ECO work that belongs in earlier stages
=======================================

The tree stage leaves tck's leaf buffers up to 905 um from the TAP's
registers, and the ECO moves them to their loads (16 in run 16). The same
move belongs in the tree stage.

The ECO's antenna rounds leave nets whose diodes the router joins to the
gate's Metal2 column through Metal3, so the diode is not on the piece that
the gate sees (runs/fifth_signoff.rst). ``make eco-antenna`` then puts
diodes under the gates' columns (2 in run 16). The ECO's own antenna
rounds should place them so.

Release run
===========

``signoff run signoff/crombec.toml --release -D variant=run16_eco_ant -j 12
--out build/signoff/run16_eco_ant_release``, started at 05:15 UTC on commit
96ec624 and ended at 05:58: ``SIGNOFF PASS crombec: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. It passes the same checks as
the sign-off above and, in addition, the record: the 17 recorded figures lie
within their bounds of runs/signoff.csv (17 of 17). Summary in
runs/excerpts/run16_eco_ant_release_summary.txt.

Records
=======

runs/signoff.csv is written again by this run (``--record``); its 15
figures equal run15_eco_ant2's, so the committed file is unchanged.
runs/excerpts/run16_eco_ant_signoff_summary.txt holds the sign-off's
summary, runs/excerpts/run16_eco_ant_worst_paths.txt the worst paths per
mode, corner and check (``flow/worst_paths.py``),
runs/excerpts/run16_eco_ant_clock.txt the clock report, and
runs/run16_eco_ant_layout.png the layout picture (``make layout-picture``).

Macro clock arrivals
====================

The plan places the SRAMs' clock pins 0.3 ns ahead of the core_clk
registers' mean arrival at the slow corner (doc/plan.rst, "Clock tree
budget"). On v1.2's database u_bank2, u_bank3, u_bank4 and u_bank6 are
within 0.06 ns of that aim and u_bank7 is 0.13 ns short of it. u_bank0
arrives 1.45 ns and u_bank5 0.43 ns ahead of the mean, and u_bank1, u_list0
and u_list1 arrive after it. Setup and hold are met at every macro pin. We
list the offsets as open beside the core_clk skew.

.. list-table::
   :header-rows: 1

   * - macro
     - clock offset, slow (ns)
     - clock offset, fast (ns)
     - input setup, slow (ns)
     - input hold, fast (ns)
     - read data setup, slow (ns)
   * - u_bank0
     - -1.447
     - -0.694
     - +5.054
     - +0.378
     - +2.560
   * - u_bank1
     - +0.052
     - +0.068
     - +5.988
     - +0.080
     - +0.977
   * - u_bank2
     - -0.317
     - -0.145
     - +6.225
     - +0.077
     - +1.362
   * - u_bank3
     - -0.295
     - -0.132
     - +6.260
     - +0.111
     - +1.215
   * - u_bank4
     - -0.240
     - -0.111
     - +5.053
     - +0.143
     - +0.928
   * - u_bank5
     - -0.433
     - -0.200
     - +5.882
     - +0.076
     - +1.459
   * - u_bank6
     - -0.270
     - -0.137
     - +5.890
     - +0.067
     - +1.286
   * - u_bank7
     - -0.173
     - -0.067
     - +6.180
     - +0.090
     - +1.218
   * - u_list0
     - +0.087
     - +0.083
     - +5.932
     - +0.074
     - +1.259
   * - u_list1
     - +0.117
     - +0.096
     - +5.627
     - +0.076
     - +1.094

The offset is the A_CLK arrival less the mean of the 10,436 rising-edge
core_clk registers (2.699 ns at slow, 1.205 ns at fast). A_BIST_CLK is on
the same net. Input setup and hold are the worst over the macro's input
pins, functional and test port together, and read data setup is the worst
path that starts at A_DOUT. Hold at the slow corner is at least +0.210 ns
(u_list0).

Every figure in the table comes from the project's own timing run,
flow/trials/macro_slack.tcl on run17_eco_ant (v1.2's database, rebuilt
figure for figure) with sign-off's extraction and the func SDC, one corner
a session (runs/excerpts/run17_eco_ant_macro_slack.txt). The mbist SDC
gives the same figures. They are not sign-off's figures, but each slack
agrees within 1 ps with the endpoint slacks in sign-off's timing tables of
the same extraction. The clock report
(runs/excerpts/run16_eco_ant_clock.txt) gives offsets that differ from
these by up to 0.05 ns, because it uses the flow's own extraction.

For the next tree, read data has the least setup slack at every macro
(0.93 to 1.46 ns at slow, u_bank0 aside), while every input keeps at least
5.05 ns of setup. Bringing u_bank1, u_list0 and u_list1 to the aim, 0.35 to
0.42 ns earlier, moves that much slack from their input setup to their read
data and input hold. u_bank0 and u_bank5 can stay early at no cost at the
macro, and moving u_bank0 to the aim would shift its clock about 0.56 ns
later at fast (the aim scaled by the plan's factor of 2.2), more than its
+0.378 ns of input hold there.
