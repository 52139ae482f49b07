========================================
Run 7: clock tree and first global route
========================================

Run 7 took the committed flow (commit of this record's parent) from
synthesis through the clock tree to global routing, at ``NUM_CORES=14``.
Global routing did not converge, so detailed routing, the finish, the GDS
and the sign-off run were not reached in this run.

Clock tree
==========

The tree was built with the gated branches delayed and ``vin_clk`` balanced
against ``core_clk`` (runs/excerpts/run7_clock_tree_4_cts.txt, from
flow/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - mean latency, slow / fast (ns)
     - skew, slow / fast (ns)
   * - core_clk
     - 10,012
     - 3.276 / 1.583
     - 0.926 / 0.467
   * - vin_clk
     - 198
     - 3.401 / 1.469
     - 0.885 / 0.354
   * - tck
     - 191
     - 2.333 / 1.198
     - 0.814 / 0.347

The macros' clock pins lie 0.05 to 0.39 ns ahead of their clock's mean.
Setup repair after the tree left -4.023 ns on the scan input of chain 4
(``vin_rgb`` into ``gen_desc[5].active[106]/SCD``), a test path that the
flow SDC times at the functional period; the sign-off shift mode times it at
25 MHz. Hold repair inserted 3,116 buffers (2.3% area) for a 0.1 ns margin,
most of them on scan shift paths (runs/excerpts/run7_cts_repair.txt).

Global route
============

Global routing ran three rounds of 30 overflow iterations over 1.5 hours
without converging. The overflow stayed near 10,000 in every round
(runs/excerpts/run7_congestion.txt, from flow/congestion_summary.py):

.. code-block:: text

   congestion-10.rpt
     4799 congested edges (2437 horizontal, 2362 vertical), total overflow 9904
       600-  900 x  2100- 2400 um: overflow 2977
       600-  900 x  2400- 2700 um: overflow 2753

Three quarters of the overflow lies in one area of 600 x 600 um, x 600 to
1200 um and y 2100 to 2700 um. That is the west bank column's north bank row
and its channel, where the register file's cells spread (runs/
run7_place_congestion.png shows the same area hot at placement). Many of
the congested edges have a capacity of 0, so nets are being pushed over the
macros' blockages. The router also dropped the clock nets' non-default rule
there (GRT-0273).

Next run
========

- Give the register file rows of its own instead of the north channels, or
  pad its cells, so that its 9,200 cells stop crowding the north bank
  channel.
- Review the Metal2 derating (60% of its tracks are taken out before
  routing).
- The scan stitch now orders each synchroniser's first stage before its own
  second stage (116 pairs in this run), and the flow SDC drops the video
  outputs' hold checks that only its two-corner session misses.

Not run: detailed routing, antenna repair, fill, GDS, DRC, LVS, the
utilization and scan-wire measurements of the routed chip, and the sign-off
run.
