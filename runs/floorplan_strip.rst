=======================================
Runs 8 and 9: closing the control strip
=======================================

Run 7 built the clock tree, but global routing kept about 10,000 overflow
in the west north bank row and its channel (runs/first_route.rst). Run 8
repeated the placement of that floorplan on a new machine (commit 469f7de)
and measured where each unit's cells lie, by band, with a short OpenROAD
query on ``3_1_place_gp_skip_io.odb``:

.. list-table::
   :header-rows: 1

   * - unit, cell area (um2)
     - centre
     - north banks
     - lists
   * - ``u_regfile``, run 8
     - 194,876
     - 37,313
     - 60,650
   * - ``u_regfile``, run 9
     - 306,173
     - 0
     - 0

The register file was split across the north bank rows. Its two descriptor
read multiplexers and the host read multiplexer join all of its 3,900 flops,
so every flop in the strip beside the list macros had wires to the other
two thirds in the centre band, and they could cross the bank rows only in
the west side channel and the middle channel. The strip (650 x 600 um)
could not take the whole unit either: with scan it is 0.31 mm2, 79% of
the strip.

Fix
===

flow/macro_place.tcl now puts a hard placement blockage over the strip,
from the north bank row's halo to the top of ``u_list0`` and from the west
core edge to ``u_list1``'s halo. The list channels in front of the list
pins stay open for their read registers and collars. The register file,
binner and TAP are then placed in the centre band next to fetch and the
crossbar.

A first attempt held the register file in the centre band with a placement
region (odb group) instead. The timing-driven global placement stopped in
the resizer (``RequiredCmp::requiredsSave``, an assertion), and without
timing-driven mode the register file took the whole centre band and the
six slots were placed in the list band. It was dropped.

Result
======

``make route-trial`` (flow/route_trial.tcl: global route of
``3_place.odb`` with the routing stage's layer adjustments) in run 9:

.. code-block:: text

   extra iterations: 11
   Metal2   488231   136246   27.91%   0 /  0 /  0
   Metal3   899516   195238   21.70%   0 /  0 /  0
   Metal4   983557   117338   11.93%   0 /  0 /  0
   Metal5  1259805    49841    3.96%   0 /  0 /  0
   Total   3631109   498663   13.73%   0 /  0 /  0
   Global routing runtime = 00:00:32

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 9
   * - global route overflow
     - 9,904 after 10 rounds, not converged
     - 0 after 11 rounds
   * - centre band density at placement
     - 49.8% (run 6)
     - 55.1%
   * - utilization at placement
     - 48.6%
     - 48.6%

The placement congestion picture is runs/run9_place_congestion.png; the
north channel is no longer hot, and the hottest area is now the crossbar in
the centre band. Excerpts are in runs/excerpts/run9_route_trial.txt and
runs/excerpts/run9_placement_bands.txt.

The strip's 0.39 mm2 now holds no cells. Shrinking the core would need the
list macros to move, since their width fixes the strip, so the core stays
as it was and the utilization target is judged on the routed chip.
