==========================================
Run 23: core ring spacing (TM2.bR)
==========================================

The core ring of flow/pdn.tcl breaks the kit's recommended rule TM2.bR,
which neither sign-off's drc nor the kit's own deck reports. This record
covers the fault, the check that finds it (``make top-metal-drc``, ``make
check-ring``), the ECO on the routed database that removes it (in ``make
pad-space``) and run 23, which rebuilt v1.2 from an empty build folder on
2026-12-29 with the Makefile's thread counts (``NUM_CORES`` 8) and applied
the pad and ring spacing ECO, v1.2's sign-off on that database, and the
slot-order revision built and signed off on it, release v1.6. Run 23's
variants are named after the Makefile's default ``FLOW_VARIANT``, ``base``.

The fault
=========

TM2.bR: the space beside a TopMetal2 line wider than 5.0 um, where the two
run side by side for more than 50.0 um, is at least 5.0 um. flow/pdn.tcl
draws the core ring as two rings of 10 um with 2 um between them
(``add_pdn_ring -widths 10.0 -spacings 2.0``), VDD outside, TopMetal2 on
the south and north sides and TopMetal1 on the west and east sides. On the
south side the VDD segment spans y = 332.6 to 342.6 um and the VSS segment
344.6 to 354.6 um, facing each other over 1,473 um; on the north side the
VSS segment spans 3281.76 to 3291.76 um and the VDD segment 3293.76 to
3303.76 um. Each side is one TM2.bR marker, centred at (1078.32, 343.60)
and (1078.32, 3292.76) um. TopMetal1 has no such rule; its sides keep
their 2 um (TM1.b asks for 1.64 um).

The check
=========

Sign-off's drc runs the kit's rules without the recommended ones. The
kit's run_drc.py runs them by default, but its TM2.bR is a two-layer
separation of TopMetal2 against its own part wider than 5.0 um, and that
finds nothing here: on two TopMetal2 lines of 300 x 10 um 2 um apart, and
on the ring of run 23's placed database, run_drc.py's topmetal2 table
executes TM2.bR and reports no marker (seen on 2026-12-29 with the kit in
$PDK_ROOT and KLayout 0.30.8).

flow/top_metal_drc.py therefore does two things on a GDS. It runs the
kit's run_drc.py with the tables topmetal1, topvia2 and topmetal2 (the
layers that the core ring and the ECO draw on), recommended rules on, on
the whole GDS in the deck's deep mode, and it measures TM2.bR on the
flattened TopMetal2 layer: the wide part is what an opening by 2.5 um
keeps, and a marker is each pair of facing edges less than 5.0 um apart
with a projection of more than 50.0 um of which one edge lies on the wide
part. Every marker fails the check, inside cells too; a deck that does not
finish, prints an error or writes no report fails it.

- ``make top-metal-drc`` runs it on the chip's filled GDS; it is one of the
  own checks of every sign-off run (``OWN_CHECKS``).
- ``make check-ring`` (part of ``make check``) runs flow/ring_spacing.py on
  the placed database, whose core ring the floorplan draws as the routed
  chip has it, writes the ring's TopMetal1, TopVia2 and TopMetal2 shapes
  before and after (flow/ring_shapes.py) and requires the first to fail
  with TM2.bR and the second to pass. On run 23's placed database (commit
  d5b80a5, 17.6 s): the ring as drawn gave the two markers above and
  ``the kit's run_drc.py reports no TM2.bR``; the ring after the ECO gave
  none and passed.

The ECO
=======

flow/ring_spacing.py reads the routed database and finds every pair of
TopMetal2 ring segments of different nets that run side by side for more
than 50 um closer than 5.0 um, with at least one wider than 5.0 um. It
pulls back both facing edges by half of what is missing (1.5 um each), so
that each segment keeps its outer edge and the ring its outline: the
TopMetal2 sides become 8.5 um wide and 5.0 um apart. Each TopVia2 array of
the segment's net inside the old segment that the new one no longer covers
is drawn again, centred on what remains of the crossing, with as many rows
as fit at the kit's least enclosure of 0.5 um: the 76 arrays at the ends of
the TopMetal1 stripes go from 5 x 2 to 4 x 2 cuts, the 8 at the ring's
corners from 5 x 5 to 4 x 5. It stops with an error where a segment would
be narrower than 2 um, where no cut fits or where a redrawn array would
leave its crossing, and it measures the pairs again after the change.
Nothing else changes: the TopMetal1 sides, the stripes, the pad straps,
the cells and the routing stay as they were. pdngen also gives the VDD and
VSS ports pin boxes equal to the ring segments (``-pins``), and the GDS
draws pin boxes as metal, so the ECO redraws the four pin boxes on the
changed segments with them and fails if a supply pin box stays closer than
5.0 um to the other net's ring. ``make pad-space`` runs it after the pad
spacing (flow/pad_spacing.py), on the same variant.

Run 23
======

- ``make synth floorplan place cts route final gds`` (``FLOW_VARIANT``
  base, ``NUM_CORES`` 8) from 14:35 to 17:05 UTC from a new checkout of
  1615121 with an empty build folder, beside the trials above and two
  ``.ci/run`` runs. The first 16 hex digits of the SHA-256 of base's
  6_final.def and 6_final.v are 75edf48366b9b863 and 1ddcc55679c2f501, as
  in runs 20 and 21: v1.2's flow database byte for byte.
- ``make top-metal-drc FLOW_VARIANT=base`` on its filled GDS (commit
  1011d87, 1 min 33 s at 3 jobs): TM2.bR 2 markers at (1078.32, 343.60)
  and (1078.32, 3292.76) um, the kit's run_drc.py reporting no TM2.bR, and
  run_drc.py's TV2.b 44 markers at the pad abutments (the pad spacing
  fault, runs/pad_spacing.rst): FAIL
  (runs/excerpts/run23_base_top_metal_drc.txt).
- ``make eco ECO_BASE=base ECO_VARIANT=base_eco`` from 17:05 to 18:30 and
  ``make eco-antenna ANTENNA_BASE=base_eco ANTENNA_VARIANT=base_eco_ant``
  from 18:30 to 18:59. base_eco_ant's 6_final.def and 6_final.v begin
  00596ecf1d1ac6db and 0a4520e8244f60f9, as in run 21: v1.2's final
  database byte for byte.
- ``make pad-space PAD_BASE=base_eco_ant PAD_VARIANT=base_eco_ant_pad``
  with the ECO of commit 1011d87, 18:59 to 19:14: the pad spacing moved
  five pads with their bond pads, removed 4 I/O fillers and added 17, as in
  run 21; the ring spacing narrowed the four TopMetal2 ring segments (south
  VDD 332.6 to 341.1 um, VSS 346.1 to 354.6 um; north VSS 3281.76 to
  3290.26 um, VDD 3295.26 to 3303.76 um) and redrew 84 TopVia2 arrays.
  ``make top-metal-drc`` on its GDS still counted TM2.bR twice at the same
  places (TV2.b gone): that ECO left the supply ports' four pin boxes on
  the ring at 10 um, and the GDS draws them. v1.2's sign-off, started on
  this database at 19:14, was stopped at 19:40; it is not a result.
- ``make pad-space`` again with the ECO of commit d433360, which redraws
  the pin boxes, from 19:42 to 20:05 beside ``.ci/run``: the same pads, fillers, segments
  and TopVia2 arrays, and 4 supply pin boxes redrawn. ``make
  top-metal-drc FLOW_VARIANT=base_eco_ant_pad`` on its filled GDS (20:05 to
  20:07): no TM2.bR pair and no marker of the kit's three tables, PASS
  (runs/excerpts/run23_base_eco_ant_pad_top_metal_drc.txt).
- Layout picture of that database's 6_final.gds (flow/layout_picture.py,
  600 pixels wide, 20:31): runs/run23_base_eco_ant_pad_layout.png. At that
  scale the ring's 5.0 um gap is not resolved; the figures above come
  from the database and the check.
- ``.ci/run`` on clean clones: d5b80a5 exit 0 in 1,784 s, 1011d87 exit 0
  in 1,638 s, d433360 exit 0 in 2,030 s (check-ring among them).

v1.2 signed off with the ring spacing
======================================

v1.2's sign-off on run 23's base_eco_ant_pad (the database of the second
``make pad-space`` above, unchanged since), ``signoff run
signoff/crombec.toml -D variant=base_eco_ant_pad -j 11 --record --out
build/signoff/base_eco_ant_pad`` (the command of ``make signoff-checks
FLOW_VARIANT=base_eco_ant_pad SIGNOFF_CORES=11``), on commit edfdaa3 from
21:39 to 22:46 UTC on 2026-12-29, from 22:10 beside ``make slot-order``
(runs/excerpts/run23_base_eco_ant_pad_signoff_summary.txt):

.. code-block:: text

   PASS  grid         11 of 11 items passed, 247 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  lvs          26 of 26 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 3965 s
   SIGNOFF PASS crombec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's drc ran its 863 rules with 0 violations and found no shape of
the database missing from the GDS, lvs passed with the redrawn TopVia2
arrays and pin boxes, and grid found every supply connected. The IR drop
at full load is 0.61508% on VSS (7.38 mV) and 0.6035% on VDD (7.24 mV),
against a limit of 1.6%; run 22's v1.2 database, whose ring sides are
10 um wide, read 0.61367% at most, so the narrower TopMetal2 sides add
0.0014 points. The other figures are v1.2's as in run 22: setup
+0.19952 ns, hold +0.044876 ns, 110.48 mW, 58,610 synthesised cells,
wire 4,226,401 um; ``--record`` wrote the same 15 figures to
runs/signoff.csv, which is unchanged. The 892 Pad.fR markers where a bond
pad meets its I/O cell were noted and not counted, as before.

Every own check passed, each run with ``make CHECK
FLOW_VARIANT=base_eco_ant_pad`` after the sign-off (22:46 to 23:48 UTC):
utilization 53.0% (67,766 standard cells), scan wire 3.65%, the chains
traced on the routed database, shift and capture on the final netlist,
the four-state reset check, MBIST on the RTL and the final netlist, the
MBIST drop (group 1: 1.02% VSS, 0.89% VDD; group 0: 0.98%, 0.88%; against
2%), pad-drc with no counted marker, and top-metal-drc with no marker and
no TM2.bR pair.

The slot-order revision on the ring spacing database
====================================================

With the commands that ``make signoff`` runs after v1.2's sign-off is
started, on the files of commit edfdaa3 (the later commits of the session
change documents only):

- ``make slot-order SLOT_ORDER_BASE=base_eco_ant_pad`` (12 threads, at
  nice 5), 22:10 to 22:56 UTC on 2026-12-29, beside v1.2's sign-off: as in
  run 22, 884 cells added and 1,014 removed by the patch, 4,402 decap cells
  taken out and 3,749 put back, no old cell resized, 2,007 nets routed
  again, 31 column diodes; its placement estimate read setup -1.807 ns
  before repair_design and -0.279 ns after.
- ``make slot-order-repair SLOT_ORDER_BASE=base_eco_ant_pad``, 22:57 to
  23:45, beside v1.2's own checks (``make signoff`` runs it alone). As in
  run 22: with sign-off's extraction of base_eco_ant_pad_order it started at
  setup -2.846 ns (u_fetch ``state[4]`` to ``slot[2]``), made seven buffers
  ``sg13g2_buf_4``, buffered the same two long nets, resized the same four
  v1.2 fetch cells and added 9 cells; 4 nets over the antenna rule after
  its routing were repaired in one round with 6 column diodes.

The slot-order sign-off on the repaired database (``make signoff-checks
FLOW_VARIANT=base_eco_ant_pad_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=base_eco_ant_pad" SIGNOFF_CORES=11``, 23:48 UTC on 2026-12-29 to
01:02 on 2026-12-30, with its own checks;
runs/excerpts/run23_base_eco_ant_pad_order_fix_signoff_summary.txt):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 368 s
   PASS  ir           2 of 2 items passed, 1942 s
   PASS  lvs          26 of 26 items passed, 3059 s
   PASS  drc          3 of 3 items passed, 4413 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS crombec_slot_order: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal run 22's for the same revision without the ring spacing:
setup +0.199361 ns (func, slow), hold +0.047744 ns (fast), 110.554 mW,
wire 4,265,236 um, cell area 1,294,727 um2, 58,775 synthesised cells and
0 DRC violations; ``--record`` wrote them to runs/signoff.csv, which is
unchanged. The IR drop is 0.61658% on VSS and 0.60358% on VDD (run 22:
0.615% and 0.603%). The frozen check against base_eco_ant_pad finds no
change of ports, pins, pin order, outline or any other cell's place, and
the goals check counts 1,015 cells added, 1,010 removed and 3,346 nets
routed again, as in run 22. Every own check passed: utilization 53.0%,
scan wire 3.65%, shift and capture on the final netlist, the four-state
reset check, MBIST on the RTL and the final netlist, the MBIST drop (group
1: 1.02% VSS, 0.89% VDD; group 0: 0.99%, 0.88%), pad-drc with no counted
marker, and top-metal-drc with no marker and no TM2.bR pair.

Hand-off views: ``make handoff FLOW_VARIANT=base_eco_ant_pad_order_fix
SIGNOFF_CONFIG=signoff/crombec_slot_order.toml SIGNOFF_DEFINES="-D
base=base_eco_ant_pad" NUM_CORES=3``, 23:58 to 00:07 UTC, beside the
sign-off. The arc check passed in all three corners, and clock to
``vout_rgb[0]`` at 1 pF is 5.727 ns slow, 3.512 ns typical and 2.429 ns
fast, the same table values as run 22's
(runs/excerpts/run23_base_eco_ant_pad_order_fix_handoff_arcs.txt). The GDS
in build/handoff has the SHA-256 of the GDS that sign-off checked.

Layout picture: ``$PYTHON_EXE eco/slot_recovery/layout_marks.py`` on the
repaired database's 6_final.gds and its slot_eco_added.txt at 600 pixels
(the script of ``make slot-order-picture``, written to a name of run 23
so that v1.5's picture stays): runs/run23_base_eco_ant_pad_order_fix_layout.png,
with the 1,052 cells added since v1.2 marked.

Release
-------

``signoff run signoff/crombec_slot_order.toml --release -D
base=base_eco_ant_pad -D variant=base_eco_ant_pad_order_fix -j 12 --out
build/signoff/base_eco_ant_pad_order_fix_release``, started at 01:02 UTC on
2026-12-30 on the files of commit fc39d0e (runs/signoff.csv as the
sign-off above had written it) and ended at 01:41, beside ``.ci/run`` at
nice 19, gave the same figures and:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 321 s
   PASS  drc          3 of 3 items passed, 2285 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crombec_slot_order: 31 passed; not applicable: rebuilt, levels, faults

(runs/excerpts/run23_base_eco_ant_pad_order_fix_release_summary.txt).
Release v1.6 is the slot-order revision on run 23's
base_eco_ant_pad_order_fix, with the hand-off views above; v1.2 to v1.5
stay tagged, with their core ring as it was. ``.ci/run`` on a clean clone
of fc39d0e with an empty HOME: exit 0 in 2,130 s.

Open
====

- v1.2 to v1.5 as released (their tags, and the databases of runs 16 to
  22) keep both TM2.bR markers; flow/pdn.tcl still draws the ring as they
  have it, so that make rebuilds v1.2's database, and the ring spacing is
  an ECO on the routed database.
- make top-metal-drc measures TM2.bR on TopMetal2 only; of the kit's other
  recommended rules, the bond pad rules are run on the pad ring by make
  pad-drc, and MIM.gR and the npn substrate tie rules are not run on the
  chip.
