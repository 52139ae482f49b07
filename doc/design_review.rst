=============
Design review
=============

The plan was reviewed twice by reading, against the requirements, before the
RTL was written. Each row gives the failing case found, its severity, the
fix now in the specification, and the test or run that covers it. The state
of each test is kept in doc/review.rst.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Power-up with ``trst_n`` high: the instruction register wakes random
       and one code in sixteen decodes as SCAN or MBIST.
     - high
     - Test modes decode exact codes only and are masked by a test enable
       that ``rst_n`` clears (see SR-2 for the TAP reset itself).
     - bench run ``tap``
   * - DR-2
     - Video stops mid-line and the read side recentres on a frozen pointer;
       the offset taken at reset depends on when video starts.
     - high
     - Lock only after four pointer advances; a still pointer is lost video
       (DE low, syncs inactive, status, interrupt); relock on return.
     - bench run ``video``
   * - DR-3
     - The first frame after reset reads list memory that was never written.
     - high
     - Valid bit per list memory; panel timing locked only after the first
       VSYNC; row 0 is binned before line 0 is fetched.
     - bench run ``reset``
   * - DR-4
     - The descriptor load tears the last pixels of a frame; row 0 is binned
       from the old set; rows 16 and 0 share a memory chosen by the row's
       lowest bit; the host cannot see when a commit is taken.
     - high
     - Load when the VSYNC edge reaches the output register; row 0 binned in
       vertical blanking after the load into the memory chosen by a toggle;
       COMMIT reads pending until taken; COMMIT_TAKEN status and interrupt.
     - bench run ``commit``
   * - DR-5
     - The centre band (400 um) holds about 22,800 cells at over 110% density;
       utilization was taken from the bare netlist.
     - high
     - Centre band about 800 um; bands sized from the synthesised area per
       unit at about 65% density.
     - placement record in runs/
   * - DR-6
     - The outer bank rows have no room for their read registers, which end
       up 456 um from ``A_DOUT``.
     - high
     - Each outer row and list macro faces a channel of 110 to 120 um with
       rows for its read registers and collar.
     - placement record in runs/ (``A_DOUT`` nets)
   * - DR-7
     - North-south buses were routed over the inner banks, whose Metal4 is
       covered by supply pins while Metal5 is horizontal.
     - high
     - Channels between and beside the bank columns carry every north-south
       bus; no route over a macro.
     - global route record in runs/
   * - DR-8
     - ``vin_de`` held in both scan modes leaves ``scan_en`` constant in every
       mode and its path untimed.
     - medium
     - ``vin_de`` is free in capture and timed with the 16 ns scan budget.
     - capture-mode timing at sign-off
   * - DR-9
     - Scan capture takes the idle macros' unknown outputs into 384 read
       registers.
     - high
     - In test mode the read register takes the wrapper's registered write
       data.
     - scan capture simulation on the final netlist
   * - DR-10
     - All ten macros under MBIST at once draw about 53 mW more than the
       full-load workload.
     - medium
     - Two groups of five macros.
     - grid analysis of the MBIST workload

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The read phase follows the observed pointer change, which can differ
       by one core cycle between starts when ``vin_clk`` lies near the
       sampling edge; a relock that moves only the read phase leaves 4.3 ns
       of setup at the panel.
     - high
     - The read phase and ``vout_clk`` are set together from one pixel-phase
       flag, so data and clock never move apart; ``CTRL.PTR_NEGEDGE`` moves
       the pointer sampling by half a cycle, away from the board's fixed
       ``vin_clk`` phase, and is kept across relocks.
     - bench run ``video`` (latency equal over starts and phases)
   * - SR-2
     - ``rst_n`` resetting the TAP takes it out of step with the rest of a
       board's JTAG chain, which IEEE 1149.1 forbids.
     - high
     - ``trst_n`` alone resets the TAP; ``rst_n`` clears only the test enable
       that masks ``test_mode`` and ``mbist_mode``.
     - bench run ``tap``
   * - SR-3
     - Capture pulses ``core_clk`` and ``vin_clk`` together from separate
       tester channels, so a crossing into the core has only 50 ps of hold
       margin on the tester.
     - medium
     - The scan procedure pulses one of the two clocks per capture cycle,
       with separate pattern sets for each domain.
     - scan procedure in doc/plan.rst; capture simulation with 2 ns of skew
       (``make capture-sim``)
   * - SR-4
     - Sync polarity is undefined, and leaving the forced level of lost video
       can look like a VSYNC leading edge in mid-frame.
     - high
     - ``CTRL.VS_LOW`` and ``CTRL.HS_LOW`` set the polarity; forced levels are
       the inactive ones; an edge counts only between two samples of running
       video.
     - bench run ``video``

Slot-recovery review
====================

The fix for slot misses after an underflow (eco/slot_recovery/rtl.patch)
was reviewed before it was built into the database, against v1.2's slot and
the plan. The slot alone was simulated beside v1.2's with the same events,
commands and word timing, in directed cases with each word arriving in a
chosen cycle and in 200 random runs (146,936 needed events in each set of
100). A cycle model of the pipeline's three places and the owed count was
run from every reachable state. A word's first pixel reaches the head four
cycles after the word arrives. No case showed a fault in the fix, and it
never shows a transparent pixel where v1.2 shows content. Two faults of
v1.2 are kept by it (SL-6 and SL-8). The chip testbench and the placed
design's timing were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SL-1
     - The late line 0 frame. The first word arrives four cycles before
       x = 0's event, so x = 0 reaches the head in its own event cycle. On
       two spans v1.2 misses all 128 pixels, the fix x = 0 alone.
     - no fault
     - none needed
     - bench run ``+test=passthrough +check_recovery``;
       eco/slot_recovery/slot_unit.sh
   * - SL-2
     - Two misses in a row, each pixel at the head but not steady. The fix
       shows x = 0 and 1 transparent and content from x = 2. With an empty
       head first (x = 0 owed), x = 0 to 3 miss, because a full pipeline
       leaves stage 2 empty once, and content follows from x = 4.
     - no fault
     - none needed; every transparent pixel was not at the head in the
       cycle before its event
     - eco/slot_recovery/slot_unit.sh
   * - SL-3
     - Miss on the last pixel of a span (x = 63 reaches the head in its
       event cycle, in which the command retires). v1.2 misses the rest of
       the line, the fix x = 63 alone.
     - no fault
     - none needed
     - eco/slot_recovery/slot_unit.sh
   * - SL-4
     - Miss when the next command starts (x = 64, the next span's first
       pixel, reaches the head in its event cycle). The fix misses x = 64
       alone.
     - no fault
     - none needed
     - eco/slot_recovery/slot_unit.sh
   * - SL-5
     - A late word arriving in an event cycle and in a non-event cycle.
       First word in the event cycle four cycles before x = 0's event: x = 0
       missed. First word one cycle later: x = 0 and 1 missed, content from
       the third event after the word. Word 8 (x = 32 to 35) one event late:
       x = 32 to 41 missed; 1.5 events late: x = 32 to 42 (v1.2: the rest
       of the line). While pixels are owed the count falls by only about
       one every two events.
     - no fault
     - none needed; the recovery bound (2n + 5 events) is now stated in
       doc/plan.rst
     - bench run ``+test=passthrough +check_recovery`` for the first word;
       eco/slot_recovery/slot_unit.sh in mid-line
   * - SL-6
     - Owed count at its ceiling. With no word for two whole spans (128
       misses) the count stops at 127, the 128th miss is lost, and every
       later pixel of the slot is shown one place late until the next clear.
       v1.2 behaves the same, since a drop needs no pixel owed.
     - low
     - none in this revision: in a frame within the specification, or in
       the 204 to 511 cycle range, a slot holds each command before its span
       and gets its words within a bank turn and the read latency, so it
       cannot miss two spans (argued from the plan, not simulated on the
       chip); the limit and its outcome are stated in doc/plan.rst
     - eco/slot_recovery/slot_unit.sh
   * - SL-7
     - ``clear`` in the cycle of a miss, and in the cycle after it. Every
       place clears, the miss in the clear cycle sets no
       SLOT_UNDERFLOW as in v1.2, and a command in the next cycle gives a
       correct line.
     - no fault
     - none needed; a clear comes at the frame start, where ``ov`` is low
     - eco/slot_recovery/slot_unit.sh
   * - SL-8
     - Slot reset in mid-line, with three pixels owed and in the cycle of a
       drop. Everything resets and a command in the first cycle after the
       reset is taken. ``cmd_ready`` reads 1 while ``rst_n`` is low, in v1.2
       as well.
     - low
     - none: the fetch's command valid is reset by the same core reset, so
       no command is offered while the slot is in reset
     - eco/slot_recovery/slot_unit.sh
   * - SL-9
     - 100 random runs with the rotation free and commands released 2 to 20
       events early, and 100 with requests allowed in 35% of cycles: 1,516
       and 1,871 transparent pixels (v1.2: 9,060 and 10,673), no wrong
       pixel, SLOT_UNDERFLOW with every transparent needed pixel and with no
       other.
     - no fault
     - none needed
     - eco/slot_recovery/slot_unit.sh
   * - SL-10
     - A slot that never recovers. In the cycle model 1,026 of v1.2's 1,028
       reachable states never recover with a pixel able to enter the
       pipeline in every cycle and a need at every event. With the fix all
       1,028 recover, a slot owing n pixels from the (2n + 5)th event on.
     - no fault
     - none needed
     - eco/slot_recovery/slot_unit.sh
   * - SL-11
     - Pixels out of place or a drifting count, in every directed and random
       case below the ceiling. Every needed event takes exactly one pixel.
     - no fault
     - none needed
     - eco/slot_recovery/slot_unit.sh
   * - SL-12
     - Timing of ``head_pop``, which feeds the pipeline's moves. With the
       fix it reduces to ``head_valid & (need | owed != 0)`` (proved
       equal), about 0.1 ns shorter than v1.2's on the cone mapped and timed
       at slow without wires.
     - no fault
     - none needed
     - sign-off timing of the ECO's database (signoff/crombec_slot_eco.toml)
