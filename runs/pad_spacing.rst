=====================================================
Run 21: pad spacing (v1.2 and v1.4 with parted pads)
=====================================================

The kit's ``sg13g2_IOPadIOVdd`` breaks two of the kit's rules where it abuts
another pad, and flow/pad_ring.tcl sets the video pads of the west and east
edges side by side. Sign-off's drc takes the kit's pads as black boxes and
reads no cut layer inside them, so these faults pass it. This record covers
the check that finds them (``make pad-drc``, ``make check-pad-pairs``), the
ECO on the routed database that removes them (``make pad-space``), and run
21, which rebuilt v1.2 from an empty build folder on 2026-12-27 with the
Makefile's thread counts (``NUM_CORES`` 8) and applied the ECO. Run 21's
variants are named after the Makefile's default ``FLOW_VARIANT``, ``base``.

The faults
==========

On rows of the kit's I/O cells, each cell at its LEF width
(tests/cases/pad_rows.txt, built by flow/pad_rows.py), the kit's
run_drc.py found, in the pairs tried:

.. list-table::
   :header-rows: 1

   * - left cell, right cell (unrotated, abutting)
     - markers
   * - ``IOPadIOVdd``, ``IOPadVss`` / ``IOPadIOVss`` / ``IOPadIn``
     - Cnt.b (contact space 0.18 um), 41 a pair
   * - ``IOPadVdd``, ``IOPadIOVdd``
     - TV2.b (TopVia2 space 1.06 um), 22
   * - ``IOPadIOVss``, ``IOPadIOVdd``; ``IOPadIOVss``, ``IOPadVss``;
       ``IOPadVss``, ``IOPadVdd``; ``IOPadVss``, ``IOPadIn``;
       ``IOPadIn``, ``IOPadOut4mA``; ``IOPadOut4mA``, ``IOPadVdd``;
       ``IOPadVdd``, ``IOPadIn``; ``IOPadIn``, ``IOPadIOVss``;
       ``IOPadIOVss``, ``IOPadIn``; ``IOPadIn``, ``IOPadIOVdd``
     - none
   * - every cell above alone between ``sg13g2_Filler2000`` cells, or with
       ``sg13g2_Filler200`` between each pair
     - none (density rules aside, which a lone row cannot meet)

In the chip the west (``MXR90``) and east (``R90``) pads have the cell's
+x edge to the north, so a pad's south neighbour is its left cell. On run
21's floorplan the pad ring alone, streamed by the flow's own GDS step
from the floorplan database with the core's cells taken out, gave Cnt.b
at y = 546 um (east ``IOVDD`` against ``VSS``) and y = 2546 um (east
``IOVDD`` against ``IOVSS``) and TV2.b at y = 2466 um (``VDD`` against
``IOVDD`` on the west and east edges): 82 and 44 markers in run_drc.py,
123 and 88 in ihp-sg13g2.drc.

The check
=========

flow/pad_drc.py cuts the pad ring out of a GDS: every instance and every
shape of the top cell that touches an I/O cell (pad, I/O filler, corner or
bond pad), copied whole and never clipped, so that no window edge cuts a
shape. It runs the kit's ihp-sg13g2.drc (its main tables) and the kit's
run_drc.py (every table and the extra rules of sg13g2_maximal.drc) on the
cut, in the decks' deep mode, with ``--no_density``: density is judged by
sign-off on the whole chip. Any marker fails it, except markers of the
kit's recommended bond pad rules inside a bond pad cell or centred on a
bond pad or an I/O cell (inside the kit's cells, where sign-off also notes
them), which it prints and does not count:

- Pad.kR, TopVia2 under the pad opening: the platform's ``bondpad_70x70``
  alone breaks it (144 markers on one bond pad by itself, in flat mode; 576
  in the ring's deep report, four times that count, where the bond pads
  stand in four orientations);
- Pad.fR_M2 to Pad.fR_TM2, 7 um of exit metal, and Pad.d1R, 11.2 um from
  the opening to Activ: the bond pad against the I/O cell that it abuts,
  as the flow's ``place_bondpad`` sets them. Sign-off notes Pad.fR the same
  way and does not count it.

A deck that does not finish, prints an error or writes no report fails the
check. ``make check-pad-pairs`` (part of ``make check``) builds the two rows
of tests/cases/pad_rows.txt, the chip's two east runs abutting and with the
ECO's gaps, and requires the first to fail with Cnt.b and TV2.b and the
second to pass. Seen on 2026-12-27 on commit fb64c5a: the abutting row
failed with Cnt.b (123 markers in each deck) and TV2.b (44 in each), the
spaced row passed, in 3 min 7 s at 4 jobs.

The ECO
=======

flow/pad_spacing.py reads the last antenna ECO's routed database and gives
every ``sg13g2_IOPadIOVdd`` that abuts a pad a 1 um gap on that side. It
makes each gap by moving I/O supply pads (IOVdd, IOVss) outward with their
bond pads, never a signal pad or a core supply pad, and stops with an error
where that cannot be done or where a moved pad would overlap a pad or a
corner. I/O fillers under the moved pads are removed and every empty gap
of the ring is filled again, largest filler first, with each new filler's
four supply pins on the nets of the fillers beside it. The core ring's
straps are not moved: each lands on the moved pad's vdd or vss bus, which
runs through every I/O cell and filler. On the floorplan of run 21 the
ECO moved five pads (west ``IOVDD`` +1 um; east ``IOVSS`` and ``IOVDD`` at
the south end -2 and -1 um, at the north end +2 and +1 um) with their bond
pads, removed 4 I/O fillers and added 17, and the pad ring streamed again
had no Cnt.b or TV2.b marker.

The check on the floorplan's pad ring
-------------------------------------

``flow/pad_drc.py`` at 6 jobs on run 21's floorplan ring, streamed as
above (the pads, fillers, corners, bond pads and the core ring's straps,
no cells, no fill), before and after flow/pad_spacing.py:

.. list-table::
   :header-rows: 1

   * - ring
     - counted markers (ihp-sg13g2.drc, run_drc.py)
     - noted at bond pads (run_drc.py)
     - verdict, time
   * - as placed
     - Cnt.b 123, 82; TV2.b 88, 44
     - Pad.kR 576, Pad.d1R 64, Pad.fR_M2 495, Pad.fR_M3 to Pad.fR_TM1 74
       each, Pad.fR_TM2 101
     - FAIL, 9 min 3 s
   * - after the ECO
     - none
     - Pad.kR 576, Pad.d1R 82, Pad.fR_M2 495, Pad.fR_M3 to Pad.fR_TM1 74
       each, Pad.fR_TM2 106
     - PASS, 8 min 17 s

The markers that the ECO adds on the floorplan ring (18 Pad.d1R, 5
Pad.fR_TM2) lie at the five moved bond pads. The 5 Pad.fR_TM2 markers are
the supply ports' pin boxes, which that version of the ECO left at the
bond pads' old places (see "Sign-off"); this table was made with the
check's earlier waiver, within 15 um of a bond pad, under which they were
noted.

The check on the chip's GDS
---------------------------

``make pad-drc PAD_DRC_JOBS=4`` on the filled GDS of run 21's flow
(variant ``base``, v1.2's flow before its ECOs, whose pad ring the ECOs
do not touch; 198 MB), 18:10 to 18:18 UTC on commit 13a9382, beside the
ECO: the cut held 551 instances and 1,132 shapes touching 290 I/O cells;
Cnt.b 123 (ihp-sg13g2.drc) and 82 (run_drc.py) markers, first at
(1923.620, 2546.003) um, TV2.b 88 and 44, first at (1993.250, 2466.000) um,
and the same noted bond pad markers as the floorplan ring: FAIL, in
8 min 29 s with 4.2 GB at most.

``make pad-space PAD_BASE=base PAD_VARIANT=base_padtest NUM_CORES=4``, a
trial of the target on that database (14 min 5 s with the report, GDS,
seal ring and fill), moved the same five pads, removed 4 I/O fillers and
added 17; ``make pad-drc FLOW_VARIANT=base_padtest`` then found no counted
marker (PASS, 18:44 to 18:53 UTC). base_padtest is a trial of the target
only: it carries the flow's database before v1.2's ECOs.

Run 21: v1.2 rebuilt and the ECO
================================

- ``make synth floorplan place cts route final gds`` (``FLOW_VARIANT``
  base, ``NUM_CORES`` 8) from 15:58 to 18:05 UTC on 2026-12-27 from a new
  checkout of eb031fe, with an empty build folder; the floorplan stage ran
  at 15:59, before flow/pad_ring.tcl's comment was edited. Beside it ran
  the pad row and ring trials above and ``.ci/run``.
- ``make eco ECO_BASE=base ECO_VARIANT=base_eco`` from 18:05 to 19:19
  (four rounds of antenna repair; ``eco end: setup WNS 1.089 ns, hold WNS
  -0.401 ns``).
- ``make eco-antenna ANTENNA_BASE=base_eco ANTENNA_VARIANT=base_eco_ant``
  from 19:19 to 19:45 (one round, two column diodes, one driver resized).
- The first 16 hex digits of the SHA-256 of base's 6_final.def and
  6_final.v are 75edf48366b9b863 and 1ddcc55679c2f501, and of
  base_eco_ant's 00596ecf1d1ac6db and 0a4520e8244f60f9: those of run 20's
  run20 and run20_eco_ant (runs/slot_order.rst, "v1.2 rebuilt"), which ran
  with 12 threads. Run 21 rebuilt v1.2's final database byte for byte.
- ``make pad-space PAD_BASE=base_eco_ant PAD_VARIANT=base_eco_ant_pad``
  (``NUM_CORES`` 8) on the pad_spacing.py of commit e11141e, 21:12 to about
  21:27 UTC: five pads and five bond pads moved with the supply ports' pin
  boxes on those bond pads, 4 I/O fillers removed, 17 added. Against
  base_eco_ant's 6_final.def, base_eco_ant_pad's differs only in the lines
  of the moved pads and bond pads, the removed and added I/O fillers, the
  component count (227,896 to 227,909) and the places of the five moved
  pin boxes (60 pins and 66,904 nets in both); 6_final.v is the same file.
  Every supply pin box that lies on a bond pad coincides with it, as in
  base_eco_ant.

Sign-off
========

v1.2's sign-off on base_eco_ant_pad as the ECO of commit a9ffe10 built it
(``make signoff-checks FLOW_VARIANT=base_eco_ant_pad SIGNOFF_CORES=11``,
that is ``signoff run signoff/crombec.toml -D variant=base_eco_ant_pad -j
11 --record``, about 20:08 to 21:09 UTC, alone on the machine with its own
checks; runs/excerpts/base_eco_ant_pad_a9ffe10_signoff_summary.txt): ``SIGNOFF
FAIL crombec``, 28 passed, failed: drc. drc failed on 5 Pad.fR_TM2 markers
in crombec_top, at (2052.00, 2468.00), (2052.00, 2548.50), (105.00,
2468.00) um and two more, one beside each moved bond pad; 892 Pad.fR
markers where a bond pad meets its I/O cell were noted and not counted.
Every other check passed, with v1.2's figures (setup +0.19952, hold
+0.044876 ns, 110.48 mW, 58,610 synthesised cells; runs/signoff.csv
unchanged by ``--record``), and so did every own check, pad-drc among them
(runs/excerpts/base_eco_ant_pad_pad_drc.txt).

The 5 markers are the supply ports' pin boxes on TopMetal2: the flow's
``place_bondpad`` gives each supply port a pin box on its bond pad, and
that version of the ECO moved the bond pad but left the box, which then
stood 1 or 2 um out of it. flow/pad_spacing.py now moves each such box with
its bond pad (on base_eco_ant's database, every supply pin box on a bond
pad then coincides with its bond pad, as before the ECO), and pad-drc now
counts these markers, which it had noted under a waiver of 15 um round a
bond pad; on that sign-off's saved reports it counts the same 5 markers
at the same places.

``make pad-drc FLOW_VARIANT=base_eco_ant_pad PAD_DRC_JOBS=4`` on the
corrected ECO's database (e11141e), 21:28 to 21:39 UTC beside ``.ci/run``:
PASS, no counted marker; noted inside the kit's cells Pad.kR 576, Pad.d1R
82, Pad.fR_M2 495, Pad.fR_M3 to Pad.fR_TM1 74 each and Pad.fR_TM2 101, the
count before the ECO (runs/excerpts/base_eco_ant_pad_pad_drc.txt).

Run 22: v1.2 signed off with the pad spacing
============================================

v1.2's sign-off on the corrected base_eco_ant_pad (the database above,
built on commit e11141e and unchanged since), ``make signoff-checks
FLOW_VARIANT=base_eco_ant_pad SIGNOFF_CORES=8``, that is ``signoff run
signoff/crombec.toml -D variant=base_eco_ant_pad -j 8 --record`` with the
own checks, on commit 473140a from 22:18 to 23:41 UTC on 2026-12-27, beside
``make slot-order SLOT_ORDER_BASE=base_eco_ant_pad`` (22:18 to 23:10), as
``make signoff`` runs them (runs/excerpts/base_eco_ant_pad_signoff_summary.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4942 s
   SIGNOFF PASS crombec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are v1.2's: setup +0.19952 ns and hold +0.044876 ns (worst
over modes and corners), 110.48 mW, IR drop 0.61%, 58,610 synthesised
cells, 0 DRC violations; ``--record`` wrote runs/signoff.csv with the same
15 figures, so the file is unchanged. The 892 Pad.fR markers where a bond
pad meets its I/O cell were noted and not counted, as on every earlier
sign-off of the chip. Every own check passed: utilization 53.0% (67,766
standard cells), scan wire 3.65%, the chains traced on the routed database
(1,329 to 1,330 flops), shift and capture on the final netlist, the
four-state reset check, MBIST on the RTL and the final netlist, the MBIST
drop, and pad-drc with no counted marker (noted inside the kit's cells:
Pad.kR 576, Pad.d1R 82, Pad.fR_M2 495, Pad.fR_M3 to Pad.fR_TM1 74 each,
Pad.fR_TM2 101).

v1.2's release run on the same database, ``signoff run
signoff/crombec.toml --release -D variant=base_eco_ant_pad -j 12 --out
build/signoff/base_eco_ant_pad_release``, started at 02:29 UTC on
2026-12-28 on commit 86cc5ea and ended at 03:21, beside ``.ci/run``, gave
the same figures and ``PASS record 17 of 17 items passed``, ``SIGNOFF PASS
crombec: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(runs/excerpts/base_eco_ant_pad_release_summary.txt).

Run 22: v1.4 rebuilt on the pad spacing database
================================================

The slot-order revision on the pad spacing database, with the commands
that ``make signoff`` runs after v1.2's sign-off is started, on commit
473140a (the flow and ECO scripts of e11141e):

- ``make slot-order SLOT_ORDER_BASE=base_eco_ant_pad`` (12 threads), 22:18
  to 23:10 UTC on 2026-12-27, beside v1.2's sign-off: 884 cells added and
  1,014 removed by the patch, 4,402 decap cells taken out and 3,749 put
  back, no old cell resized, 2,007 nets routed again; its placement
  estimate read setup -1.807 ns before repair_design and -0.279 ns after,
  as in run 20 (runs/slot_order.rst).
- ``make slot-order-repair SLOT_ORDER_BASE=base_eco_ant_pad``, alone, 23:41
  to 00:31 UTC on 2026-12-28. With sign-off's extraction of
  base_eco_ant_pad_order it started at setup -2.846 ns (u_fetch ``state[4]``
  to ``slot[2]``), made seven buffers ``sg13g2_buf_4``, buffered two long
  nets on failing paths (behind ``u_core/u_fetch/_3697_``, 275 um, and
  ``eco_slot_876``, 268 um), resized the same four v1.2 fetch cells as in
  run 20 and added 9 cells; 4 nets over the antenna rule after its routing
  were repaired in one round with 6 column diodes, leaving none.

The slot-order sign-off on the repaired database (``make signoff-checks
FLOW_VARIANT=base_eco_ant_pad_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=base_eco_ant_pad" SIGNOFF_CORES=11``, 00:31 to 01:45 UTC, with its
own checks; runs/excerpts/base_eco_ant_pad_order_fix_signoff_summary.txt):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 322 s
   PASS  drc          3 of 3 items passed, 4428 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS crombec_slot_order: 30 passed; not applicable: rebuilt, levels, faults, record

Figures, against run 20's run20_eco_ant_order_fix: setup +0.199361 ns
(func, slow, ``u_crossbar/rot[0]`` to ``u_bank1/wen_q``; +0.198804), hold
+0.047744 ns (fast; +0.047746), 110.554 mW (110.55), wire 4,265,236 um
(4.26521e6 as runs/signoff.csv held it), cell area 1,294,727 um2 (1.29471e6), IR drop 0.615% on VSS and
0.603% on VDD, 0 DRC violations. The frozen check against base_eco_ant_pad
counts 1,015 cells added, 1,010 removed, 4 resized, 3 moved and 3,346 nets
routed again (run 20: 3,340), with ports, pins, pin order, outline and
every other cell's place unchanged. ``--record`` wrote these figures to
runs/signoff.csv. Every own check passed: utilization 53.0% (67,804
standard cells), scan wire 3.65%, chains of 1,329 to 1,330 flops, shift and
capture on the final netlist (with capture in both clocks at -2 ns of skew
failing as it must), the four-state reset check, MBIST on the RTL and the
final netlist (stuck bits flagged on u_bank6 and u_list0), the MBIST drop
(group 1: 1.02% VSS, 0.88% VDD; group 0: 0.98%, 0.87%; the run at the fast
MBIST clock failing as it must) and pad-drc with no counted marker (the
same noted counts as base_eco_ant_pad).

Hand-off views: ``make handoff FLOW_VARIANT=base_eco_ant_pad_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=base_eco_ant_pad" NUM_CORES=3``, 00:35 to 00:44 UTC, beside the
sign-off. The arc check passed in all three corners, each model with only
the setup and hold arcs of ``vin_de`` and ``vin_vsync`` to ``vin_clk``;
clock to ``vout_rgb[0]`` at 1 pF is 5.727 ns slow, 3.512 ns typical and
2.429 ns fast, within 0.06 ps of run 20's
(runs/excerpts/base_eco_ant_pad_order_fix_handoff_arcs.txt). The GDS in
build/handoff is the file that sign-off checked (the same SHA-256). The
layout picture is runs/base_eco_ant_pad_order_fix_layout.png, with the
1,052 cells added since v1.2 marked.

Release
-------

``signoff run signoff/crombec_slot_order.toml --release -D
base=base_eco_ant_pad -D variant=base_eco_ant_pad_order_fix -j 12 --out
build/signoff/base_eco_ant_pad_order_fix_release``, started at 01:45 UTC on
2026-12-28 on the files of commit b364c8b (runs/signoff.csv as the
sign-off above had written it) and ended at 02:28, alone on the machine,
gave the same figures and:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 446 s
   PASS  drc          3 of 3 items passed, 2286 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crombec_slot_order: 31 passed; not applicable: rebuilt, levels, faults

(runs/excerpts/base_eco_ant_pad_order_fix_release_summary.txt). Release
v1.5 is the slot-order revision on base_eco_ant_pad_order_fix, with the
hand-off views above; v1.2, v1.3 and v1.4 stay tagged, with their pad
ring as it was.
