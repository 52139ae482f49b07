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
"before" figures of the ECO; its "after" figures do not exist yet. The whole v1.2 sign-off was not run
again in this session; run 16 and the release run on run16_eco_ant are its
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
       ``dbInst_create`` spent seconds in the name table)
   * - every decap cell held
     - the legaliser moved new cells up to 378 um, and the repair stopped
       with RSZ-3006 on an old net whose loads were dont_touch
   * - decap cells in the 12 x 8 um tiles round each new cell's start taken
       out, put back before the repair where free
     - 3,251 taken out, 2,628 back in 4 s, new cells moved at most 24.6 um

The repair works on the new logic only: every other cell and net of v1.2
is dont_touch, except the nets that reach a new cell, their old loads and
the registers driven again. On placement estimates with both corners
loaded, the changed registers went from -1.127 ns of setup to +0.220 ns
(122 buffers in 24 nets, the copied gates come at synthesis sizes), with
+0.218 ns of hold; no old cell was resized.

Routing and antennas
====================

The first session destroys the wires of the 1,967 nets that the patch, the
dead gates and the repair touched, and routes them again
(``global_route -start_incremental`` to ``-end_incremental``, then
``detailed_route``): the router's iterations went from 2,934 violations
(on the run17 trial) and 44 to 0 on run17_eco_ant_slot. Seven nets are then
over the antenna rule (check_antennas, slot_eco_antennas_0.log):

.. code-block:: text

   Net: u_core/g_stage\[5\].u_slot/_0569_
   Net: eco_slot_net_eco_slot_322_Y
   Net: eco_slot_net_eco_slot_434_Y
   Net: eco_slot_net_eco_slot_502_Y
   Net: eco_slot_net_eco_slot_640_Y
   Net: eco_slot_net_eco_slot_785_Y
   Net: eco_slot_net_eco_slot_868_Y

Diodes did not serve. In the first session, ``repair_antennas`` inserted
seven diodes and the next ``detailed_route`` stopped with ``[ERROR
DRT-0297] inst ANTENNA_710 not found in db``. In a session of its own on
the routed database it stopped again with ``[ERROR DRT-0106] Component pin
ANTENNA_713/Y not found``, although ANTENNA_713 is an
``sg13g2_antennanp`` whose only pin is A. In the same database every
``dbInst`` create spends its time in the instance name table
(``dbHashTable<_dbInst>::hasMember``, seen with gdb): putting back 3,242
decap cells after the repair had not ended after 4 minutes where the same
work before the repair took 4 s, and the final filler placement took over
20 minutes. The cause was not found in this session. The antenna rounds
now add jumpers only (``repair_antennas -jumper_only``); three rounds left
the same seven nets over the rule.

Open
====

The slot-recovery revision is not signed off, and v1.3 is not tagged.

- The ECO's database was not finished in this session. The second session
  (slot_eco_antenna.tcl) was still in ``filler_placement`` after 40
  minutes, for the slow instance creates above, when the session had to
  end; 6_final.odb, the GDS and the picture of run17_eco_ant_slot do not
  exist yet.
- So neither ``signoff run signoff/crombec_slot_eco.toml`` nor the own
  checks (utilization, scan wire, chains, shift, capture, four-state check,
  MBIST, MBIST drop) ran on the ECO's database, and ``make slot-eco-frozen``
  has not written the [frozen] table with its list of removed and moved
  cells. signoff/crombec_slot_eco.toml still holds the [frozen] table
  without that list; it includes the generated file once it exists.
- Seven nets are over the antenna rule after the ECO's routing (above).
- One ``make signoff`` from a clean checkout that runs both revisions was
  not run; this session ran its parts by hand: the v1.2 flow and both ECO
  stages (3 h 29 min at 12 threads), the timing group of v1.2's sign-off,
  and the slot ECO stages.
- The next attempt starts at the name table: find why every create is slow
  after the first session's repair (a trial that writes and reads the
  database after each step shows which step leaves it so), then put the
  diodes back into the antenna rounds.

What was run and passed on the revision: the bench with the strict
recovery run (17 of 17), the model tests, the slot unit bench and its
failing run on v1.2's slot, mutants (26 of 30, 19 of 20 in control) and
coverage (99.4% of lines, 99.3% of branches), in runs/bench.rst; the
netlist patch's SAT proofs, which the sign-off's equivalence check has not
yet confirmed.
