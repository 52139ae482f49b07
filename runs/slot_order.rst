===========================================================
Run 20: v1.2 rebuilt for the slot-order revision (v1.4)
===========================================================

The slot-order revision is one functional ECO on v1.2's final database that
carries both the slot-recovery change of v1.3 (eco/slot_recovery/rtl.patch)
and the slot-order change (eco/slot_order/rtl.patch): the fetch sends a
span's commands from slot ``NUM_SLOTS``-1 down to slot 0, so the slot that
blends first gets its command first (doc/plan.rst, "Fetch and slots"). The
hand-off Liberty is now written from the functional mode's constraints.
The bench run that tells the revisions apart at eight slots is described
in runs/bench.rst ("Slot command order").

Run 20 rebuilt v1.2 from a clean build folder as the ECO's base. It had not
reached the end of v1.2's last ECO when the work was landed, so the revision's
ECO, sign-off and hand-off views have not run; this record holds what did
run.

v1.2 rebuilt
============

The flow stages ran as ``make synth floorplan place cts route final gds
FLOW_VARIANT=run20 NUM_CORES=12`` from 00:14 to 03:56 UTC on 2026-12-26
(commits 7a86575 to 6a85dd7, which change no file that the flow reads),
followed by ``make eco ECO_BASE=run20 ECO_VARIANT=run20_eco`` from 03:56,
whose ECO session ended at about 05:57 (four rounds of antenna repair);
the seal ring and fill of its GDS, and then ``make eco-antenna``, were
running at the landing. Beside the flow ran a CI
check of 41 minutes, the revision's coverage and mutants (25 minutes) and
the netlist patch trials, and the detailed route took 2 h 28 min (8,905 s);
run 19 did the whole of v1.2's flow and ECOs in 3 h 28 min.

The figures printed so far equal run 16's, 17's and 19's
(runs/slot_eco.rst, "v1.2 rebuilt"):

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

For a later comparison, the first 16 hex digits of the SHA-256 of run20's
6_final.def and 6_final.v (before the ECOs) are 75edf48366b9b863 and
1ddcc55679c2f501.

Netlist patch
=============

The patched RTL (both patch sets) is synthesised with v1.2's settings:
54,309 logic cells without buffers, against 54,199 for v1.3's and 54,156
for v1.2's. eco/slot_recovery/netlist_patch.py compares every register,
macro and pad input by name with v1.2's final database and copies the new
logic of those that changed, as for v1.3 (runs/slot_eco.rst, "Netlist
patch"). Its scope is the six slots and, in the fetch, the registers
``slot`` and ``state``, the only ones that the patch assigns anew. A trial
with the whole fetch in the scope, on run20's final database before its
ECOs, had one SAT proof still running after eight minutes and was stopped;
with the narrow scope the same trial ended in two minutes:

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
cells. Outside the scope only the eight scan-out pads differ
from the new netlist, as for v1.3, and are left as they are. The fetch's
other registers are not proved here; the sign-off's equivalence check
compares the whole database with the new netlist.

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

Both scripts were run for the slow corner on run20's routed database (before
its ECOs, with the flow's SPEF), the old one from commit 7a86575:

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
   handoff: 31 set_driving_cell lines left out of the model's SDC (.../crombec_top_func.sdc)
   liberty arcs: vin_de hold_rising related to vin_clk
   liberty arcs: vin_de setup_rising related to vin_clk
   liberty arcs: vin_de: 2 arcs, none related to core_clk
   liberty arcs: vin_vsync hold_rising related to vin_clk
   liberty arcs: vin_vsync setup_rising related to vin_clk
   liberty arcs: vin_vsync: 2 arcs, none related to core_clk
   liberty arcs: PASS .../crombec_top_slow.lib

``make check`` runs the arc check on a small model with a ``vin_de`` arc
to ``core_clk`` (tests/cases/handoff_lib_bad), which must fail. No view
has been written with this change from a signed-off database yet; v1.3's
views of 2026-12-25 came from the flow SDC.

SPI timing at the pins
======================

``make spi-timing FLOW_VARIANT=run20`` (flow/spi_pin_timing.tcl) times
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
disable arcs. The database is v1.2's before its two ECOs, which change
buffers and diodes elsewhere; the figure has not been taken on a
signed-off database.

What was not run
================

- v1.2's last ECO on run 20 (``make eco-antenna``), so there is no
  run20_eco_ant and no signed-off base.
- ``make slot-order``, ``make slot-order-frozen`` and the revision's
  sign-off with signoff/crombec_slot_order.toml; the [frozen] table has
  no except list yet.
- ``make handoff`` for the revision, and ``make spi-timing`` on its
  database.
- ``make signoff`` in one piece with the slot-order step.
