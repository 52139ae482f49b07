==================================
Bench, coverage and mutants
==================================

``make check-bench`` runs ``signoff run signoff/crombec.toml --only
lock,design,bench,coverage,mutants``. The figures below are from that
command on the commit that added the reset, pointer, underflow and MBIST
abort tests (10 min with ``-j 4``, beside a layout flow).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 187 s
   FAIL  mutants      2 of 3 items passed, 596 s
         fail pending/all: nothing fails under the pending row crombec:mutants:all: remove the row
         note: survivor 6 (all): rtl/cdu_spi_slave.v:195: 'bus_ack & ~bus_we' inverted, ...
         note: survivor 8 (all): rtl/cdu_tap.v:171: u_core.u_tap.done_sync stuck at 0 in 'mbist_sig & {160{done_sync}}', ...
         note: survivor 22 (all): rtl/cdu_sync.v:14: u_core.u_elastic_buffer.u_pointer_rise.stage2 is never reset
         note: survivor 28 (all): rtl/cdu_slot.v:493: '~(&owed)' stuck at 1 in 'miss & ~(&owed)', ...
         note: survivor 92 (control): rtl/cdu_sram_512x64.v:26: u_core.u_list1.men_q stuck at 1
   figures: bench_cycles_per_pixel=2

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage is 99.4% of lines and 99.3% of branches with no exclusion. The
eleven runs took 28 s together in that run and up to 43 s in earlier ones
under heavier load, against the 40 s that the command advises. The new
tests add 1.3 ms of simulated time, most of it in passthrough (0.88 to
1.74 ms) and video (2.12 to 2.56 ms).

Both mutant bars are met, 26 of 30 over all modules and 19 of 20 in control
logic. The check itself fails only because the pending row
``crombec:mutants:all`` no longer has anything under it.

The new tests also pass at gate level. ``signoff run signoff/crombec.toml -D
variant=run12 --only gatesim`` gave ``PASS gatesim 22 of 22 items passed,
1247 s``: every run, from three random starts and from all ones, on run 12's
synthesised and final netlists.

Tests added
===========

.. list-table::
   :header-rows: 1

   * - run
     - test
     - what it asserts
     - catches
   * - reset, video
     - ``rst_n`` in mid-frame, ``vin_clk`` started long after reset, and
       ``rst_n`` with ``vin_clk`` stopped in a DE line (the vin_clk side in
       reset alone while the core takes host frames)
     - no output pixel comes from a sample taken before the third
       ``vin_clk`` edge after the reset; registers read their reset values
       in the first host frame; no STATUS bit after the relock
     - 21
   * - video
     - ``vin_clk`` held for three more core cycles, so the pointer stays
       for four
     - VIDEO_LOST set, EB_RELOCK clear, and the relock keeps the
       pad-to-pad delay
     -
   * - video
     - one ``vin_clk`` pulse missing in a DE line (the pointer moves on the
       fourth core cycle)
     - no STATUS bit but LOCKED and VIDEO_OK, every pixel of the frame as
       the model gives it, each one after the gap 17.36 ns sooner
     - 98
   * - passthrough
     - the workload set (six slots on every tile) with its first DE 204
       ``vin_clk`` cycles after VSYNC
     - each pixel of line 0 is the model's value with some slots
       transparent, every other line is exact, and SLOT_UNDERFLOW is set
       when a pixel was missed
     - 26, 27
   * - spi
     - a read frame 4 core cycles after a write frame, to a register and to
       image words
     - the read returns the words just written
     -
   * - mbist
     - MBIST_RESULT loaded while a run is going, then ``trst_n`` and
       ``rst_n`` each alone in a run
     - all 171 result bits read 0, IDCODE in the first scan after
       ``trst_n``, image writes work in the first host frames, and the next
       run passes
     -

The outcomes that the specification did not give are now rules in
doc/interface.rst: which pixel the video input takes first after ``rst_n``,
a single missing ``vin_clk`` pulse, the vertical blanking from 204 to 511
cycles, and MBIST_RESULT after a run that ended without done.

Survivors
=========

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test of the pins catches it
   * - 6
     - SPI read-hold enable inverted
     - the hold register then loads one cycle after each read
       acknowledge and follows ``bus_rdata`` otherwise. ``bus_rdata``
       changes only at an acknowledge, and a word goes to the shift
       register at least eight SCK periods after its own, so a read frame
       straight after a write still returns the right words
   * - 8
     - TAP result bit 142 (bit 3 of u_bank6's signature) stuck at 0
     - a passing macro ends at 0xCF50, where that bit is 0, and before
       done every result bit reads 0; only a failing macro shows it, and
       the bench cannot corrupt one from the pins (``make mbist-sim`` does)
   * - 22
     - rising-edge pointer synchroniser's second stage not reset
     - after ``rst_n`` the core sees the stale pointer for one cycle, at
       least four core cycles before the vin_clk side moves the pointer, and
       the lock needs four regular moves either way. Only test mode, where
       ``vin_vsync`` releases both domains together, would show it, and the
       video path is not specified there
   * - 28
     - the slot's ``owed`` count no longer saturates at 127
     - after a miss each arriving pixel is discarded, so ``owed`` stays at
       1 in every underflow that the bench could make; 127 misses in a row need a slot
       without any word for 127 pixel events
   * - 92 (control)
     - list memory 1's registered enable stuck at 1
     - the macro then reads at the fetch's address in every idle cycle and
       its read register follows, but the fetch takes a list word four
       cycles after its own read and the binner writes the other memory,
       so only power changes

Slot misses after an underflow (v1.2)
=====================================

Release v1.2 keeps this as a listed miss. After one miss a slot misses every
later pixel of the line while pixel events come every second core cycle,
because each late pixel is discarded in the cycle before the next event and
the pixel behind it then reaches the head too late for that event. The
slot-recovery revision fixes it (see `Slot recovery ECO`_). The strict run
on v1.2's RTL and bench, as recorded for the release:

.. code-block:: text

   $ build/signoff/crombec/bench/obj/bench +test=passthrough +check_recovery +period_ns=8.6806
   ERROR at 1532835.920 ns [late words on line 0] pixel (64, 0): out 13c49, model 1ad0f (set 1, input 00440)
   ...
   ERROR at 1736260.400 ns [late words on line 0] frame 7: 96 pixels differ from set 1
   ERROR at 1736260.400 ns [late words on line 0] frame 7 (short vertical blanking): showed set -1, expected set 1
   64 pixels of line 0 showed a slot transparent
   BENCH FAIL

Below 202 ``vin_clk`` cycles from VSYNC to the first DE, row 0 is not binned
in time, the fetch then runs behind the video and the frame's overlays are
wrong over many lines (5,011 pixels at 201 cycles, all 10,560 at 197). The
specification leaves those frames undefined.

Slot recovery ECO
=================

The slot-recovery revision drops a missed pixel that already stands at the
head in its event cycle (eco/slot_recovery/rtl.patch). Its bench, model and
unit testbench are the patches tb.patch, model.patch and tb_unit.patch
beside it, which ``make slot-eco-sources`` applies to a copy under
build/eco/slot_recovery. The figures below are from that copy.

Strict recovery run
-------------------

The twelfth bench run, ``+test=passthrough +check_recovery``, now locks to
the video and goes straight to ten frames of the case slot_recovery, whose
first DE comes 204, 205, 206, 207, 208, 209, 210, 211, 260 and 511
``vin_clk`` cycles after VSYNC, in that order. The passthrough checks and
the single workload frame at 204 cycles stay in the run without
``+check_recovery``. In every frame line 0 must match the model from x = 64
on, each pixel below x = 64 must be the model's value with some set of
slots transparent, and every other line must be exact. SLOT_UNDERFLOW is
read after line 0, must be set exactly in a frame with a pixel that
differed, and is cleared before the next frame.

The case slot_recovery has the workload's six layers, so the same words
come late, but its pixels are drawn so that every set of missed slots
changes every pixel of line 0's first span (model/make_cases.py of the
revision, output in tests/cases/slot_recovery; run in the copy, it gives the
same files). With the workload's own
pixels, a tenth of them at alpha 0, a miss can leave the pixel as it is.
At 208 cycles one such miss set SLOT_UNDERFLOW with no pixel changed, so
the exact check needs this case.

.. list-table::
   :header-rows: 1

   * - first DE (``vin_clk`` cycles)
     - pixels of line 0 with a slot transparent
     - slot misses
     - v1.2
   * - 204
     - 13
     - 29
     - fails, 96 pixels differ from x = 64 on
   * - 205
     - 10
     - 18
     - fails, 96
   * - 206
     - 4
     - 8
     - fails, 96
   * - 207
     - 1
     - 2
     - fails, 96
   * - 208
     - 1
     - 1
     - fails, 93
   * - 209, 210, 211, 260, 511
     - 0
     - 0
     - passes

SLOT_UNDERFLOW read as expected in all ten frames, on both revisions. The
slot misses were counted in a build of the same bench with a monitor bound
into each slot, which is not kept. All 58 fall on x = 0 to 12 of line 0.
21 of them stood at the head in their event cycle and were dropped there,
the path that the revision adds, and 6 fell in the cycle in which the slot
took a command. A slot owed up to 4 pixels and missed up to 13 in a row,
and 49 words arrived while a slot was behind, 29 of them in event cycles
and 20 between events. No miss falls on the last pixel of a span or in the
cycle in which the unpacker takes the next command, since every miss ends
by x = 12 and the first span's last pixel is x = 63. One frame at each
count from 204 to 511, with the workload's pixels, showed misses only from
204 to 208.

The run simulates 2.748 ms, against 1.742 ms before. Run one at a time at
a load of about 3, the twelve runs took 32.4 s together, the strict run
4.0 s of it. The sign-off's own runs, four at a time, took 51 s and 52 s in
all in the two checks below, which the command notes as over its advice of
40 s. The check before this change gave 30.3 s, with 2.5 s for the strict
run, and the eleven other runs are now 1.1 to 2.1 times slower as well, so
most of the rise comes from the machine's load.

``make check-slot-eco``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 69 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

The same bench built against v1.2's rtl/ (the sign-off's command lines for
the patched copy, with rtl/ in place of its rtl folder) fails the strict
run:

.. code-block:: text

   $ obj/bench +verilator+seed+1 +test=passthrough +check_recovery +period_ns=8.6806
   ERROR at 665113.680 ns [late words on line 0] pixel (64, 0): out 08641, model 22991 (set 1, input 00440)
   ERROR at 665131.040 ns [late words on line 0] pixel (65, 0): out 15353, model 2762b (set 1, input 01501)
   ERROR at 868538.160 ns [late words on line 0] frame 3: 96 pixels differ from set 1
   ERROR at 1076632.480 ns [late words on line 0] frame 4: 96 pixels differ from set 1
   ERROR at 1284744.160 ns [late words on line 0] frame 5: 96 pixels differ from set 1
   ERROR at 1492873.200 ns [late words on line 0] frame 6: 96 pixels differ from set 1
   ERROR at 1701019.600 ns [late words on line 0] frame 7: 93 pixels differ from set 1
   ERROR at 2747810.240 ns [late words on line 0] frame 3 (first DE 204 vin_clk cycles after VSYNC): showed set -1, expected set 1
   first DE 204 cycles after VSYNC: 64 pixels of line 0 showed a slot transparent
   first DE 209 cycles after VSYNC: 0 pixels of line 0 showed a slot transparent
   55 errors
   BENCH FAIL

Unit testbench of the slot
--------------------------

The cases that the pins cannot reach are run on cdu_slot alone by
tb/cdu_slot_tb.sv (tb_unit.patch) with Icarus::

   make slot-eco-sources
   eco/slot_recovery/slot_unit.sh                  # the revision's cdu_slot.v
   eco/slot_recovery/slot_unit.sh --expect-fail    # v1.2's rtl/cdu_slot.v, which must fail

The testbench acts as fetch, crossbar and panel timing. It offers span
commands, grants each word request in the cycles that a case allows and
returns the word four cycles later, and gives a pixel event every second
cycle. Its reference applies the rule of doc/plan.rst ("Fetch and slots")
cycle by cycle. From when each pixel could stand at the head, it predicts
when the pixel reaches the head and when it leaves, which events show which
pixel and which are transparent, and when ``underflow_set`` pulses. It
checks every event's ``pr``, ``pg``, ``pb`` and ``inv`` and every cycle's
``underflow_set``, and reads three signals inside the slot (``stage2_valid``,
``stage2_move``, ``head_pop``) to place each fault. Every case also asserts
that it reached the situation that it was written for. The image bytes are
alphas of 1 to 255, so a shown pixel never looks transparent. SL-1 to SL-9
below are the items of the slot-recovery review in doc/design_review.rst.

.. list-table::
   :header-rows: 1

   * - case
     - what it sets up
     - outcome on the revision
     - v1.2
   * - in_time
     - two lines of 192 pixels with words in time and an inactive span
     - all 256 pixels shown
     - passes
   * - first_word_event
     - the first word in the event cycle four cycles before x = 0's event
       (SL-1, SL-5)
     - x = 0 dropped at the head, the rest shown
     - fails
   * - first_word_between
     - the first word one cycle later, between two events (SL-5)
     - x = 0 owed, x = 1 dropped at the head, shown from x = 2
     - fails
   * - two_drops
     - x = 0 and 1 in two words, each at the head in its own event cycle
       (SL-2)
     - both dropped at the head, shown from x = 2
     - fails
   * - miss_at_push
     - as first_word_between, with the next command pushed in the cycle of
       the first miss
     - two misses, then shown
     - fails
   * - span_end_at_head
     - x = 63 at the head in its event cycle, as its span retires (SL-3)
     - x = 63 alone missed
     - fails
   * - span_end_owed
     - x = 56 to 63 late, so the span retires with pixels owed
     - 37 misses up to 12 owed, including x = 63 and the next command's
       first pixel, then shown
     - fails
   * - next_command_at_head
     - x = 64, the next command's first pixel, at the head in its event
       cycle (SL-4)
     - x = 64 alone missed
     - fails
   * - next_command_owed
     - the next command's words late
     - 17 misses, then shown
     - fails
   * - late_word_event, late_word_between
     - in mid-line, word 8 (x = 32 to 35) one event late, arriving in an
       event cycle, or one and a half, arriving between events (SL-5)
     - 4 and 5 misses, then shown
     - fails
   * - ceiling
     - no word for 127 events (SL-6)
     - owed reaches 127, every late pixel is dropped, the next line is
       shown
     - passes
   * - beyond_ceiling
     - no word for 128 events (SL-6)
     - the 128th miss is not counted and the next line shows each pixel one
       place late, as doc/plan.rst states
     - passes
   * - clear_at_miss, clear_after_miss
     - ``clear`` in the cycle of a miss or the cycle after, and a command in
       the next cycle (SL-7)
     - no ``underflow_set`` for the miss in the clear cycle, the next line
       shown
     - passes
   * - reset_owing, reset_at_drop
     - ``rst_n`` in mid-line with 3 pixels owed, or in the cycle of a drop
       at the head, and a command in the first cycle after it (SL-8)
     - outputs at their reset values in reset, the command taken, the next
       line shown
     - passes
   * - random_rotation, random_sparse
     - 100 runs each of three random lines of 64 to 192 pixels, with random
       commands offered 2 to 20 events before their span, and words granted
       by the chip's rotation or in 35% of the cycles (SL-9)
     - 16,088 needed pixels, 1,582 missed, 252 recoveries, no error
     - 132 of 200 runs fail

The testbench prints each line's outcome at the outputs, and the script
passes it, with when each pixel could stand at the head and the events, to
the revision's reference model (``slot_line`` in model/crombec_model.py),
which must give the same pixel at every event.

.. code-block:: text

   $ eco/slot_recovery/slot_unit.sh
   random cases: 200 runs, 0 failed, 14506 pixels shown, 1582 missed, 252 recoveries
   SLOT BENCH PASS
   model: 220 of 220 segments as the outputs showed
   SLOT UNIT PASS

   $ eco/slot_recovery/slot_unit.sh --expect-fail
   ERROR [first_word_event] cycle 40: pixel 0 did not leave the head
   ERROR [first_word_event] cycle 40: pixel 1 did not reach the head
   ...
   ERROR [first_word_event] cycle 43: output 0 0 0 inv ff, expected 3870 1978 5246 inv a9
   ERROR [first_word_event] cycle 43: underflow_set 1, expected 0
   ...
   random cases: 200 runs, 132 failed, 14506 pixels shown, 1582 missed, 252 recoveries
   24373 errors in 142 cases
   SLOT BENCH FAIL
   model: 87 of 220 segments as the outputs showed
   the unit bench fails on /work/main/rtl/cdu_slot.v, as it must
   SLOT UNIT PASS

The ten directed cases that fail on v1.2 are those in which a missed pixel
stands at the head in its event cycle. In the others every miss finds the
head empty, or ``rst_n`` comes first.

Reference model
---------------

``slot_line(ready, events)`` in the revision's model/crombec_model.py gives
one slot's outcome over one line. Its inputs are, for each pixel, the first
cycle in which it could stand at the head, and the cycles of the events that
need a pixel, and it returns the pixel shown at each event (or none), with
the cycles at which each pixel reached and left the head. Its tests in
model/test_model.py (``cd build/eco/slot_recovery && python3
model/test_model.py``, 22 tests passed) take the unit testbench's cases at
the level of the rule: pixels in time, two misses in a row, a late word
arriving in an event cycle and between events, a miss on a span's last
pixel and on the next command's first, the ceiling and one miss past it,
and a new line after ``clear`` or ``rst_n``. One more test holds the bound
of doc/plan.rst. A slot owing n pixels whose pipeline can take a pixel in
every cycle gets them at the head three, four and five cycles after the
event and then in three cycles of every four, and it shows every needed
pixel from the (2n + 5)th event on, for every n up to 126. With v1.2's
drop (a missed pixel at the head counted as owed) the bound test and the
two-misses test fail. The model does not write the unit testbench's
expected outcome, because when a pixel can reach the head depends on the
slot's own pipeline. The script gives the model each line that the
testbench ran instead.

Coverage and mutants
--------------------

``signoff run signoff/crombec_slot_eco.toml --only
lock,design,bench,coverage,mutants -j 3`` (14 minutes, beside a layout
run):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 225 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 826 s

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage is 99.4% of lines (1,358 of 1,366) and 99.3% of branches (576 of
580), as on v1.2, and no line or branch of cdu_slot.v is left. Two drawn
mutants lie in the lines that the revision changes, and both are caught:
27 (``&owed`` inverted in the owed count) by passthrough, and 103 in
control (``take | drop`` stuck at 1 in ``head_pop``) by workload. Mutant
26, beside them in the discard (``head_valid`` stuck at 0), is caught by
the strict recovery run. No survivor lies in cdu_slot.v. v1.2's survivor
28, the owed count that no longer saturates, is not drawn again, since the
text of its expression changed. The unit testbench catches it in
beyond_ceiling, and it fails with each of three more changes made by hand
to the new lines (``~drop`` left out of the owed count, ``drop`` left out
of ``head_pop``, and ``drop`` without the owed condition).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test of the pins catches it
   * - 6, 8, 22, 92 (control)
     - as on v1.2 (`Survivors`_)
     - as on v1.2
   * - 31
     - bit 9 of fetch's rounded width (``width + 63``) stuck at 0 when the
       span count is loaded
     - the bit is set only for frames 449 to 960 or 1,473 to 1,984 pixels
       wide. The bench's frames are 100 and 160 pixels wide to keep the runs
       short, and the panel's 1440 leaves the bit clear too (1440 + 63 =
       0x5DF), so only a frame of such a width would show it, at more than
       twice the bench's run time per frame

What was not run
----------------

- The gate-level runs of the revision's bench (gatesim), and the rest of
  its sign-off, on the ECO's database.
- ``make check`` runs v1.2's model tests, not the revision's, and no make
  target runs eco/slot_recovery/slot_unit.sh; both were run by hand here.
- The counts of slot misses, drops and late words in the strict run come
  from an instrumented build that is not kept; the bench itself sees only
  the pixels at the pins.
- The unit testbench reads three signals inside cdu_slot, so it serves the
  slot's own revision and is not a sign-off bench.

Slot command order (slot-order revision)
========================================

At ``NUM_SLOTS`` = 8 the fetch sent a span's commands from slot 0 up to
slot 7, while slot 7 blends first and meets each pixel event seven cycles
before slot 0. After a 1-pixel last span and 16 pixels of horizontal
blanking, slot 7's command for the next line's first span came too late,
and its first pixel of the line missed. eco/slot_order/rtl.patch sends the
commands from slot ``NUM_SLOTS``-1 down to slot 0, so every slot gets its
command equally far ahead of its first event (doc/plan.rst, "Fetch and
slots").

The bench run ``slot_order`` (eco/slot_order/tb.patch) drives five cases
with full-frame layers on every slot, exactly 16 pixels of horizontal
blanking in every line and exactly 512 ``vin_clk`` cycles from the VSYNC
leading edge to the first DE in the two frames it checks:

.. list-table::
   :header-rows: 1

   * - case
     - width
     - last span
     - layers
   * - a8_65
     - 65
     - 1 pixel
     - A8 at byte 0x400 x n, stride 65, GALPHA 200
   * - argb_65
     - 65
     - 1 pixel
     - ARGB4444 at random addresses
   * - mixed_66
     - 66
     - 2 pixels
     - A8 and ARGB4444
   * - a8_129
     - 129
     - 1 pixel
     - A8 at 0x100 x n, stride 1 (the same byte offsets and banks as
       0x400 x n with stride 129)
   * - mixed_129
     - 129
     - 1 pixel
     - A8 and ARGB4444

Every pixel is compared with the model, and STATUS must read as the model
gives it, with SLOT_UNDERFLOW clear. The images are drawn so that one slot
shown transparent changes every pixel at x mod 64 in 0, 1, 62 and 63 and
the last two of a line, and a pixel that differs is reported with the slot
whose transparency gives it. The expected pixels depend on ``NUM_SLOTS``,
which the pins do not show, so the cases are generated for 6, 7 and 8 slots
(tests/cases/slot_order) and ``+slots=N`` selects them.

eco/slot_order/order_bench.sh builds the revision's bench with Verilator
against a copy of the RTL in which ``NUM_SLOTS`` is 6, 7 or 8, since the
sign-off bench cannot set a parameter. ``make check-slot-order`` runs it in
both modes; on 2026-12-26 beside the layout flow it gave:

.. code-block:: text

   NUM_SLOTS = 6: BENCH PASS, 10 frames checked, exit 0
   NUM_SLOTS = 7: BENCH PASS, 10 frames checked, exit 0
   NUM_SLOTS = 8: BENCH PASS, 10 frames checked, exit 0
   the slot_order run passes at NUM_SLOTS = 6, 7 and 8 on .../build/eco/slot_order/rtl
   ...
   ERROR at 4406488.800 ns [slot_order/8_slots/a8_129] pixel (1, 1): out 1c996, model 24957 (set 3, input 03641), as with slot 7 transparent
   ERROR at 4453211.203 ns [slot_order/8_slots/a8_129] SLOT_UNDERFLOW after two frames of slot_order/8_slots/a8_129: address 0002 reads 000000e1, expected 00000000 under mask 00000020
   12 pixel errors, 4 SLOT_UNDERFLOW errors, 0 others
   the slot_order run fails at NUM_SLOTS = 8 on .../build/eco/slot_recovery/rtl, as it must

Without the patch (the slot-recovery revision's RTL) four of the five
cases fail at eight slots, each only with pixels that slot 7 alone being
transparent explains and with SLOT_UNDERFLOW set; mixed_66, with its
2-pixel last span, passes there too. The script's failing mode passes only
when every error is of these kinds. With the patch every case passes at 6,
7 and 8 slots. The whole target took 6 min 34 s, most of it in four
Verilator builds.

The other twelve runs pass on the revision's sources with this bench patch
(``signoff run signoff/crombec_slot_order.toml --only lock,design,bench``:
17 of 17 items, the runs taking 61 s under load). Coverage and mutants on
the revision's RTL (``--only coverage,mutants -j 3``, 2026-12-26): 99.4% of
lines (1,358 of 1,366) and 99.3% of branches (576 of 580), 26 of 30
mutants caught and 19 of 20 in control logic, with the same survivors as
before (6, 8, 22, 31 and 92).

Weaknesses of the run:

- At 6 and 7 slots the cases pass without the patch as well, so there,
  and in the chip's own configuration, the run guards against a
  regression only.
- The fault shows at one to three pixels per case on this bench, at
  x = 0 or 1 of a line, not on every line; a change in the bench's timing
  could hide it from the pixels, and SLOT_UNDERFLOW is then the second
  detector.
- A miss away from the span edges changes a pixel only where the image
  makes it visible, so it may show in SLOT_UNDERFLOW alone.
- The run is not among the sign-off bench's twelve runs, which are the
  most it takes; at six slots it would not tell the revisions apart.
- The run simulates 5.16 ms against the bench's 6 ms watchdog.
- Only this run is correct at 7 and 8 slots: the cull, overflow,
  workload, slot_recovery and edges cases are generated for six slots,
  and MISSED_SETS covers six.
