=====================================
Run 9: routed chip and first sign-off
=====================================

Run 9 took the floorplan with the closed control strip (runs/floorplan_strip.rst)
through the clock tree, routing, the finish and the GDS with seal ring and fill,
at ``NUM_CORES=14`` from commit cd9a632, and then ran the whole sign-off,
``signoff run signoff/crombec.toml -j 14 --record``. The verdict is SIGNOFF FAIL.
The layout picture is runs/run9_layout.png.

Flow
====

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 6 minutes; 2,010 hold buffers at a 0.1 ns margin, hold repair left
       -0.165 ns (margin included) on ``u_list1`` A_DIN; setup repair left
       -0.663 ns on the flow SDC
   * - global route
     - converged after 22 rounds with 0.3 on Metal3 (0.4 left 46 edges one
       track over, runs/excerpts/run9_grt_metal3_0.4.txt); 576 antenna diodes
   * - detailed route
     - 23 minutes, 0 violations after 18 rounds in two passes (the second
       after 79 more antenna diodes)
   * - finish
     - the flow's own report: setup WNS -7.96 ns, TNS -972 ns, slew slack
       -3.54 ns
   * - GDS
     - seal ring and fill; Activ 36.1%, GatPoly 15.4%, Metal1 to Metal5 near
       43% after fill
   * - utilization (``make utilization``)
     - 53.1% against 53%: 1.302 mm2 of cells and 0.938 mm2 of macros in a
       1444.3 x 2918.2 um core; die 2157 x 3631 um, aspect 1.68
   * - scan wire (``make scan-wire``)
     - 2.51% of 4.93 m of routed signal wire, limit 8%

Sign-off
========

Passed: lock, design, size, structure, placement, antenna, crossings, bench,
coverage, parasitics, corners, grid, exceptions, constrained, power (115 mW),
macros, ir, routing, lvs and goals. Failed: slack, electrical, clocks, sdc,
drc and gatesim; rtl and equiv could not run; mutants stays open. The summary
and every failing item are in runs/excerpts/run9_signoff_summary.txt, the
worst paths per mode, corner and check in runs/excerpts/run9_worst_paths.txt,
and the figures in runs/signoff.csv.

.. code-block:: text

   setup/func/slow      -9.58 ns  u_core/u_regfile/addr_q[1] -> bus_rdata[9]
   setup/func/slow      -8.24 ns  u_core/u_fetch/desc_sel[1] -> stage1_x0[0]
   recovery/func/slow   -4.53 ns  u_core_reset/stage2 -> u_regfile RESET_B, 1,327 endpoints
   setup/capture/slow  -18.72 ns  vin_de -> u_video_out/vout_clk SCE
   hold/func/slow       -0.39 ns  u_list0/wdata_q[6] -> u_list0 A_DIN[6]
   electrical slew      699 pins over at slow, worst 6.76 ns
   clocks slew          217 clock pins over 150 ps at typical, worst 971 ps

Causes
======

- The register file's two read multiplexers (the host read into
  ``bus_rdata`` and fetch's descriptor read) each gather 16 descriptors of
  116 bits in one core cycle. With the whole unit in the centre band they
  span up to 1,400 um, and the routed nets came out far slower than the
  placement estimate that the clock tree stage repaired against. This needs
  a pipeline stage in the RTL.
- The flow SDC cuts vin_de to core_clk, so the scan enable's tree to 10,000
  SE pins was never repaired; capture times it at 25 MHz.
- Placement buffers of drive 1 carry the routed loads of the reset tree and
  the read multiplexers (up to 684 fF), which gives the slew, capacitance and
  recovery misses. The repair at global route is off, since a repair_design
  after the antenna diodes stopped on EST-0104.
- The port budgets were counted from the registers' mean clock arrival; a
  pad chip is judged at its pins. The mode files now time the ports from
  each clock's pad (commit 5749d61), and ``signoff run --only
  sdc,constrained,exceptions`` on this routed chip passes all three.
- The ``[[inserted]]`` hold named ``u_test_mode_buf/X``, which matched no pin
  of the final netlist, so rtl and equiv did not run. With the buffer's
  input A, ``signoff run --only rtl`` passed on this chip (7 of 7); equiv
  has not run since.
- DRC: the metal fill was stepped by an unrounded space, so 2.76 million
  fill squares lie off the 5 nm grid. flow/seal_fill.py now rounds the
  step; run again on run 9's GDS it drew 692,673 fill shapes on Metal1 to
  Metal5, Activ and GatPoly with none off the grid (a KLayout count of
  their corners, not the DRC deck). 34 filler spacings are under 0.42 um,
  and up to seven 800 um windows in the centre band have under 25% metal
  coverage; Metal2 reaches 32.1% over the die after fill, against 35%.

Every failing item has a row in signoff/pending.

``make handoff`` then wrote the hand-off views of this chip under
build/handoff: the GDS (with the fill rounded to the grid), the netlist, the
SPEF, an SDC for each of the four modes, the abstract LEF, and Liberty for
the slow and fast corners, each corner in a session of its own.

ECO trial
=========

``make eco`` (flow/eco.tcl) was run on this chip with its extracted SPEF and
the flow SDC of the run. repair_design inserted 102 buffers in 214 nets,
setup repair resized 293 cells and stopped at -3.36 ns on the host read
path (RSZ-0062; it started at -7.93 ns on the flow's extraction), and hold
repair inserted 403 buffers. 505 new cells and 1,459 nets were to be routed
again, and 105,656 of the 106,326 decap cells went back in place. The
incremental global route then ran 70 minutes, dropping the non-default rule
of many register file clock nets, and stopped on GRT-0183 (heap underflow in
the maze router). No routed ECO database came out. The script now takes the
clock nets' non-default rules off before routing, which has not been run.
The setup figure confirms that sizing alone cannot close the read paths.

Run 10
======

Run 10 took run 9's placement through the clock tree and routing again with
the port budgets at the pins (commit 5749d61): 2,115 hold buffers after the
tree, global route converged after 18 rounds, and detailed routing ended
with 0 violations. The finish did not run, because the flow SDC changed
while it was routing (commit bef136b) and make rebuilt the variant from
synthesis; that rebuild was stopped. Run 10 has no sign-off figures.
