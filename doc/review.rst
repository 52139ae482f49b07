==================
Review state
==================

Each finding of doc/design_review.rst, with the test or run that covers it
and what that test or run shows now. A bench run is one run of
``tb/crombec_tb.sv`` under ``signoff run signoff/crombec.toml --only bench``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - finding
     - covered by
     - state
   * - DR-1
     - bench run ``tap``; ``flow/xcheck.sh``
     - passes: power-up with ``trst_n`` high leaves ``test_mode`` and
       ``mbist_mode`` off after ``rst_n`` and video passes; the four-state
       check finds no unknown control output after ``rst_n`` alone
   * - DR-2
     - bench run ``video``
     - the latency is equal over late starts and restarts at both core-cycle
       phases (22.15 core cycles, 21.15 with PTR_NEGEDGE); the run
       passes since the load point fix (SR-4)
   * - DR-3
     - bench run ``reset``
     - passes: reset mid-frame, during an SPI frame and in vertical blanking;
       video unchanged until the first full frame, then overlays
   * - DR-4
     - bench run ``commit``
     - passes: a move into tile row 0 shows in the first frame; commits just
       before and after the last pixel; shadow writes around the load
   * - DR-5
     - runs/first_placement.rst
     - centre band 52.7% dense at the first placement of six slots
   * - DR-6
     - runs/first_placement.rst
     - longest read net 88 um against about 370 um
   * - DR-7
     - runs/first_placement.rst (trial global route)
     - no overflow in a global route before the clock tree
   * - DR-8
     - sign-off timing in capture mode
     - timed in capture since run 12, with ``vin_de`` free: run 12 missed by
       3.37 ns on the scan enable into the falling-edge ``vout_clk`` flop;
       the falling-edge registers now have their own branch and bound
       (runs/third_signoff.rst gives the figure of run 13b)
   * - DR-9
     - ``flow/capture_sim.sh`` (``make capture-sim``) on the final netlist
     - passes (doc/test_procedures.rst, "What has been run"): 384 read
       registers have a macro output in their capture logic and none
       captures an unknown
   * - DR-10
     - ``flow/mbist_drop.tcl`` (``make mbist-drop``) on the routed database
     - passes on run16_eco_ant: at 1.25 times the MBIST power (131.5 mW)
       group 1 drops VSS by 1.02% and VDD by 0.89% (group 0 0.98% and
       0.88%); the workload reads 0.86% on VSS; group 0 at eight times core
       speed fails (3.16%) as it must (run 14 gave the same to 0.01%, run15_eco_ant2 the same figures). Run 12's 2.02% counted the power
       twice, since the grid solver adds each cell's Liberty power to the
       power set per instance; the grid is now solved in a session without
       Liberty
   * - SR-1
     - bench run ``video``
     - latency equal over restarts at both phases, with and without
       PTR_NEGEDGE
   * - SR-2
     - bench run ``tap``
     - passes: ``trst_n`` alone resets the TAP; with SCAN loaded ``rst_n``
       ends test mode and keeps the instruction
   * - SR-3
     - ``flow/capture_sim.sh`` with 2 ns of skew between the clock pins
     - passes with one clock pulsed per capture cycle as the procedure
       states (doc/test_procedures.rst, "What has been run"); pulsing both
       with ``vin_clk`` 2 ns early fails at the elastic buffer's pointer
       synchroniser, which is the case the procedure forbids
   * - SR-4
     - bench run ``video``
     - passes: the run found a commit taken when video returned inside the
       VSYNC pulse; the load point now comes from panel timing's edge, which
       counts only edges of running video
