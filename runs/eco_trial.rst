=====================================
ECO on the routed database: run 12
=====================================

``make eco ECO_BASE=run12 ECO_VARIANT=run12_eco NUM_CORES=4`` applied
flow/eco.tcl to run 12's routed database (commit 3f32f96), the first time the
stage ran to a GDS. Its one earlier trial, on run 9, had stopped after 70
minutes of incremental global routing with GRT-0183. Sign-off then ran as
``signoff run signoff/crombec.toml -D variant=run12_eco --only
slack,electrical,clocks -j 6`` on the result. This trial ran flow/eco.tcl
and the flow SDC of commit 1622e42 with the ORFS extraction (6_final.spef);
the changes it led to are listed at the end.

Three faults stopped the stage on the way, each fixed in flow/eco.tcl:

- GRT-0183 on run 9 came from the clock nets' non-default rules, which the
  router dropped under congestion. The rules are now taken off before the
  incremental global route starts, and it took 2 minutes.
- Decap cells, taken out to free the rows and put back after repair, came
  back on top of resized cells (DPL-0033 in the final check). A decap cell
  now comes back only where no new, resized or moved cell stands, and the
  nets of moved cells are routed again.
- The fillers were then placed over the decap cells, since the placer's grid
  predated their return. The grid is read again, with every cell held,
  before the fillers go in.

The third attempt repaired 164 new cells and 37 resizes, routed 306 nets
again in 18 minutes on 4 threads to 0 violations, and wrote the GDS.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 12
     - run 12 with the ECO
   * - setup, func, slow
     - -0.230 ns, 4 endpoints
     - -0.176 ns, 4 endpoints (the same rotation paths)
   * - recovery, func and mbist, slow
     - met
     - -0.517 ns, 21 endpoints (u_core_reset/stage2 to u_regfile RESET_B)
   * - removal, shift and capture
     - -2.35 ns slow, 1,139 endpoints
     - met
   * - hold, shift and capture
     - -2.81 ns slow, 27 endpoints (scan inputs)
     - -0.90 ns slow, 11 endpoints (vin_hsync into u_vin_capture)
   * - hold, func and mbist, fast
     - -0.03 ns, 2 endpoints
     - met
   * - slew, slow
     - 16 pins
     - 31 pins, worst unchanged (u_list0/men_q D, 3.05 ns)
   * - clock slew, typical
     - 65 pins, 559 ps
     - 65 pins, 559 ps

What the table shows:

- The stage works end to end, and hold repair against the flow SDC of this
  session, which times the test reset's removal and the scan inputs' hold
  once the tree is built, cleared removal and the scan inputs.
- The ECO's repair saw 3 slew and 10 capacitance violations where sign-off
  finds 16 to 31 and 19 to 25: the ORFS extraction has nominal capacitance,
  while sign-off's slow corner carries 1.12 times as much. Hold buffers on
  the shared reset tree then cost func recovery.
- Setup repair stopped on the video outputs, which the flow reads up to
  0.61 ns short with both corners loaded and which sign-off passes, and left
  the rotation paths behind.
- ``vin_hsync`` and ``vin_rgb[17:8]`` have a 0 ns minimum budget against
  ``vin_clk`` in shift and capture, 1 ns less than in func, which the flow
  SDC did not yet repeat.

Changes that followed (commit dce94c8 and the flow SDC after run 13): the
ECO reads sign-off's extraction per corner (``signoff run --only
parasitics`` on the base variant), repairs slew and capacitance with the
margins of the repair at global route, leaves the video outputs' setup to
sign-off, and the flow SDC gives every video input a 0 ns minimum against
``vin_clk`` once the tree is built.
