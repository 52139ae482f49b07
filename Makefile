NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME ?= $(CURDIR)/build/flow
# Python with the klayout module, for the pad ring checks and pictures
PYTHON_EXE ?= python3

ORFS_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(FLOW_VARIANT)
ORFS_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(FLOW_VARIANT)
ORFS_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(FLOW_VARIANT)

# Yosys-abc hangs on a long TMPDIR.
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final gds cell-count place-report route-trial clean-flow

# FLOW STAGES

synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory cell-count

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Seal ring and fill go into the final GDS's top cell; the result is what
# sign-off reads.
CHIP_GDS = $(ORFS_RESULTS)/6_final_filled.gds

# It is made again when the content of the routed GDS or of
# flow/seal_fill.py changes, not their dates, since a new checkout dates
# every file anew: the stamp holds their SHA-256 sums and is written only
# when they differ from it.
CHIP_GDS_INPUTS = $(ORFS_RESULTS)/6_final_filled.inputs

gds: $(CHIP_GDS)

.PHONY: FORCE
FORCE:

$(CHIP_GDS_INPUTS): FORCE
	{ sha256sum < $(ORFS_RESULTS)/6_final.gds; sha256sum < flow/seal_fill.py; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_GDS): $(CHIP_GDS_INPUTS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$@ \
		> $(ORFS_LOGS)/6_seal_fill.log 2>&1 || (tail -20 $(ORFS_LOGS)/6_seal_fill.log; exit 1)
	grep -E "seal ring|fill|%" $(ORFS_LOGS)/6_seal_fill.log

# ECO ON THE ROUTED DATABASE

# flow/eco.tcl repairs the routed base chip with sign-off's extracted
# parasitics and routes the changed nets again; the finish, GDS and sign-off
# then run on the ECO variant (signoff run ... -D variant=BASE_eco).
ECO_BASE ?= base
ECO_VARIANT ?= $(ECO_BASE)_eco
ECO_SOURCE = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(ECO_BASE)
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(ECO_VARIANT)
ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(NUM_CORES)

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ECO_VARIANT)
	cp $(ECO_SOURCE)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_in.odb
	cp $(ECO_SOURCE)/6_1_fill.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(ECO_RESULTS)/
	cp $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ECO_BASE)/scan_chains.rpt \
		$(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ECO_VARIANT)/
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ECO_BASE) --only parasitics -j $(NUM_CORES) \
		--out build/signoff/$(ECO_BASE)_parasitics > $(ECO_LOGS)/6_0_parasitics.log 2>&1 \
		|| (tail -5 $(ECO_LOGS)/6_0_parasitics.log; exit 1)
	ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(ECO_BASE)_parasitics/parasitics \
		$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep "^eco" $(ECO_LOGS)/6_0_eco.log
	$(ECO) do-6_report do-gds
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(ECO_VARIANT)

# The ECO's last antenna and load misses, read from sign-off's extraction of
# its database: diodes under the gates' columns and the next cell size for
# drivers over their limits (flow/eco_antenna.tcl), on a variant of its own.
ANTENNA_BASE ?= $(FLOW_VARIANT)_eco
ANTENNA_VARIANT ?= $(ANTENNA_BASE)_ant
ANTENNA_SOURCE = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(ANTENNA_BASE)
ANTENNA_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(ANTENNA_VARIANT)
ANTENNA_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ANTENNA_VARIANT)
ANTENNA_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(ANTENNA_VARIANT)

.PHONY: eco-antenna
eco-antenna:
	mkdir -p $(ANTENNA_RESULTS) $(ANTENNA_LOGS) $(ANTENNA_REPORTS)
	cp $(ANTENNA_SOURCE)/6_1_fill.odb $(ANTENNA_RESULTS)/6_0_eco_in.odb
	cp $(ANTENNA_SOURCE)/6_1_fill.sdc $(ANTENNA_RESULTS)/6_0_eco_in.sdc
	cp $(ANTENNA_SOURCE)/1_2_yosys.v $(ANTENNA_SOURCE)/1_synth.sdc $(ANTENNA_RESULTS)/
	cp $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ANTENNA_BASE)/scan_chains.rpt $(ANTENNA_REPORTS)/
	signoff run $(SIGNOFF_CONFIG) -D variant=$(ANTENNA_BASE) --only parasitics -j $(NUM_CORES) \
		--out build/signoff/$(ANTENNA_BASE)_parasitics > $(ANTENNA_LOGS)/6_0_parasitics.log 2>&1 \
		|| (tail -5 $(ANTENNA_LOGS)/6_0_parasitics.log; exit 1)
	ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(ANTENNA_BASE)_parasitics/parasitics \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ANTENNA_VARIANT) NUM_CORES=$(NUM_CORES) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna > /dev/null
	grep "^eco antenna" $(ANTENNA_LOGS)/6_0_eco_antenna.log
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ANTENNA_VARIANT) NUM_CORES=$(NUM_CORES) do-6_report do-gds
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(ANTENNA_VARIANT)

# PAD AND RING SPACING ECO

# The last antenna ECO's database with a 1 um I/O filler on each side of
# every sg13g2_IOPadIOVdd that abutted a pad (flow/pad_spacing.py): the
# kit's IOVdd pad breaks Cnt.b and TV2.b against its neighbours, which
# sign-off's drc does not read inside pads (make pad-drc does). Then the
# core ring's TopMetal2 sides, 10 um wide and 2 um apart as flow/pdn.tcl
# draws them, are narrowed to 8.5 um and 5.0 um apart with their TopVia2
# arrays (flow/ring_spacing.py), as the kit's recommended rule TM2.bR asks
# (make top-metal-drc). Only I/O supply pads, their bond pads, I/O fillers
# and the core ring's TopMetal2 sides and TopVia2 arrays change, on a
# variant of its own; the finish, GDS and seal ring and fill follow.
PAD_BASE ?= $(FLOW_VARIANT)_eco_ant
PAD_VARIANT ?= $(PAD_BASE)_pad
PAD_SOURCE = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(PAD_BASE)
PAD_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(PAD_VARIANT)
PAD_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(PAD_VARIANT)
PAD_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(PAD_VARIANT)

.PHONY: pad-space
pad-space:
	rm -rf $(PAD_RESULTS) $(PAD_REPORTS) $(PAD_LOGS)
	mkdir -p $(PAD_RESULTS) $(PAD_LOGS) $(PAD_REPORTS)
	cp $(PAD_SOURCE)/6_1_fill.odb $(PAD_RESULTS)/6_0_pad_in.odb
	cp $(PAD_SOURCE)/6_1_fill.sdc $(PAD_RESULTS)/6_1_fill.sdc
	cp $(PAD_SOURCE)/1_2_yosys.v $(PAD_SOURCE)/1_synth.sdc $(PAD_RESULTS)/
	cp $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(PAD_BASE)/scan_chains.rpt $(PAD_REPORTS)/
	PAD_IN=$(PAD_RESULTS)/6_0_pad_in.odb PAD_OUT=$(PAD_RESULTS)/6_0_pad_spaced.odb \
		openroad -python -exit flow/pad_spacing.py > $(PAD_LOGS)/6_0_pad_spacing.log 2>&1 \
		|| { grep "^pad spacing" $(PAD_LOGS)/6_0_pad_spacing.log; tail -5 $(PAD_LOGS)/6_0_pad_spacing.log; exit 1; }
	grep "^pad spacing" $(PAD_LOGS)/6_0_pad_spacing.log
	RING_IN=$(PAD_RESULTS)/6_0_pad_spaced.odb RING_OUT=$(PAD_RESULTS)/6_1_fill.odb \
		openroad -python -exit flow/ring_spacing.py > $(PAD_LOGS)/6_0_ring_spacing.log 2>&1 \
		|| { grep "^ring spacing" $(PAD_LOGS)/6_0_ring_spacing.log; tail -5 $(PAD_LOGS)/6_0_ring_spacing.log; exit 1; }
	grep -E "^ring spacing: .*(segment|narrowed)" $(PAD_LOGS)/6_0_ring_spacing.log
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(PAD_VARIANT) NUM_CORES=$(NUM_CORES) do-6_report do-gds
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(PAD_VARIANT)

# The kit's ihp-sg13g2.drc and run_drc.py (with the extra rules of
# sg13g2_maximal.drc) on the pad ring cut out of the chip's GDS
# (flow/pad_drc.py); check-pad-pairs shows it failing on abutting pads.
PAD_DRC_JOBS ?= 4

.PHONY: pad-drc
pad-drc:
	$(PYTHON_EXE) flow/pad_drc.py $(CHIP_GDS) --top crombec_top --out $(ORFS_REPORTS)/pad_drc \
		--jobs $(PAD_DRC_JOBS) > $(ORFS_LOGS)/pad_drc.log 2>&1; status=$$?; \
		grep "^pad drc" $(ORFS_LOGS)/pad_drc.log; exit $$status

# The kit's run_drc.py tables topmetal1, topvia2 and topmetal2 with its
# recommended rules, and TM2.bR measured by flow/top_metal_drc.py, on the
# chip's GDS: sign-off's drc reports no recommended rule, and the kit's
# deck does not find TM2.bR (check-ring shows both).
TOP_METAL_DRC_JOBS ?= 3

.PHONY: top-metal-drc
top-metal-drc:
	$(PYTHON_EXE) flow/top_metal_drc.py $(CHIP_GDS) --top crombec_top --out $(ORFS_REPORTS)/top_metal_drc \
		--jobs $(TOP_METAL_DRC_JOBS) > $(ORFS_LOGS)/top_metal_drc.log 2>&1; status=$$?; \
		grep "^top metal drc" $(ORFS_LOGS)/top_metal_drc.log | grep -v "drew"; exit $$status

# HAND-OFF VIEWS

# GDS with seal ring and fill, netlist, SPEF and Liberty per corner, SDC per
# mode, and the chip's abstract LEF. The SPEF files are sign-off's own
# extraction of the database (signoff run --only parasitics). Each corner's
# Liberty is written in a session of its own from its SPEF and the
# functional mode's SDC as resolved for the hand-off, since with several
# corners loaded the fast view takes the slow corner's delays; no arc may
# join vin_de or vin_vsync to core_clk, as in functional operation.
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SPEF_DIR = $(CURDIR)/build/signoff/$(FLOW_VARIANT)_handoff_parasitics/parasitics

.PHONY: handoff
handoff: $(CHIP_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) PROJECT_DIR=$(CURDIR) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode > /dev/null || exit 1; \
		test -s $(HANDOFF_DIR)/crombec_top_$$mode.sdc || exit 1; \
	done
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) $(SIGNOFF_DEFINES) --only parasitics -j $(NUM_CORES) \
		--out build/signoff/$(FLOW_VARIANT)_handoff_parasitics > $(ORFS_LOGS)/handoff_parasitics.log 2>&1 \
		|| (tail -5 $(ORFS_LOGS)/handoff_parasitics.log; exit 1)
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; name=$${pair##*:}; \
		test -s $(HANDOFF_SPEF_DIR)/$$name.spef || { echo "handoff: no SPEF for $$name"; exit 1; }; \
		cp $(HANDOFF_SPEF_DIR)/$$name.spef $(HANDOFF_DIR)/crombec_top_$$corner.spef || exit 1; \
		HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$$name.spef HANDOFF_DIR=$(HANDOFF_DIR) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_lib.tcl RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null || exit 1; \
		test -s $(HANDOFF_DIR)/crombec_top_$$corner.lib || { echo "handoff: no Liberty for $$corner"; exit 1; }; \
		python3 flow/liberty_arcs.py $(HANDOFF_DIR)/crombec_top_$$corner.lib --pin vin_de --pin vin_vsync \
			--clock core_clk > $(ORFS_LOGS)/handoff_arcs_$$corner.log || { cat $(ORFS_LOGS)/handoff_arcs_$$corner.log; exit 1; }; \
		grep -v "related to" $(ORFS_LOGS)/handoff_arcs_$$corner.log; \
	done
	test -s $(HANDOFF_DIR)/crombec_top.lef
	cp $(CHIP_GDS) $(HANDOFF_DIR)/crombec_top.gds
	cp $(ORFS_RESULTS)/6_final.v $(HANDOFF_DIR)/crombec_top.v
	ls -l $(HANDOFF_DIR)

# NETLIST SIMULATIONS ON THE ROUTED CHIP

.PHONY: scan-sim capture-sim mbist-sim mbist-drop

scan-sim:
	flow/scan_sim.sh $(ORFS_RESULTS) $(ORFS_REPORTS)/scan_chains.rpt
	flow/scan_sim.sh --expect-fail $(ORFS_RESULTS)

capture-sim:
	flow/capture_sim.sh $(ORFS_RESULTS)
	flow/capture_sim.sh --expect-fail $(ORFS_RESULTS)

mbist-sim:
	flow/mbist_sim.sh
	flow/mbist_sim.sh $(ORFS_RESULTS)/6_final.v
	flow/mbist_sim.sh --expect-fail

# Static IR drop of each MBIST group at 1.25 times its power, the bench's
# workload the same way for reference, and group 0 at eight times core speed,
# which must fail. The four solves run side by side.
MBIST_ACTIVITY = $(or $(BUILD_DIR),build/sim)/mbist/$(FLOW_VARIANT)
MBIST_DROP_LOG = $(ORFS_LOGS)/mbist_drop

mbist-drop:
	flow/mbist_sim.sh --activity $(ORFS_RESULTS)/6_final.v
	for run in mbist_group0:mbist mbist_group1:mbist workload:func mbist_fast:mbist; do \
		label=$${run%%:*}; mode=$${run##*:}; scope=mbist_tb/dut; reference=0; \
		if [ $$label = workload ]; then scope=workload_activity/bench/dut; reference=1; fi; \
		DROP_RESULTS=$(ORFS_RESULTS) DROP_WORK=$(ORFS_REPORTS)/mbist_drop DROP_LABEL=$$label \
		DROP_VCD=$(MBIST_ACTIVITY)/$$label.vcd DROP_SCOPE=$$scope DROP_REFERENCE=$$reference \
		DROP_SDC=flow/sdc/$$mode.sdc openroad -no_init -threads 1 -exit flow/mbist_drop.tcl \
		> $(MBIST_DROP_LOG)_$$label.log 2>&1 & \
	done; wait
	grep -h "^mbist drop" $(MBIST_DROP_LOG)_mbist_group0.log $(MBIST_DROP_LOG)_mbist_group1.log \
		$(MBIST_DROP_LOG)_workload.log $(MBIST_DROP_LOG)_mbist_fast.log
	grep -q "^mbist drop: FAIL mbist_fast" $(MBIST_DROP_LOG)_mbist_fast.log
	grep -q "^mbist drop: workload reported for reference" $(MBIST_DROP_LOG)_workload.log
	grep -q "^mbist drop: PASS mbist_group0" $(MBIST_DROP_LOG)_mbist_group0.log
	grep -q "^mbist drop: PASS mbist_group1" $(MBIST_DROP_LOG)_mbist_group1.log

# SIGN-OFF RUN

# make signoff builds release v1.2's chip to GDS from this checkout, applies
# the ECO, the last antenna and load ECO and then the pad spacing ECO on the
# routed database. Then v1.2's sign-off with --record and the project's own checks on the last
# ECO's database run beside the slot-order revision's ECO on that database;
# once both have ended, the revision's routed repair (slot-order-repair, with
# its own extraction, alone so that the two never share the memory) and then
# the revision's sign-off and the same own checks on its repaired database
# follow. It fails when any of them fails; every check that
# can run runs, so that one run reports them all. Thread counts are fixed,
# so that a run repeats the last one.
# The two sign-off runs never overlap: run side by side on 2026-12-25 (clone
# of 16b210c) they took 48 GB with their layout decks (12.2 and 9.0 GB in
# the two signoff processes, 24 GB in seven klayout processes), and the
# kernel stopped the ECO's sign-off for want of memory (runs/slot_eco.rst).
SIGNOFF_CORES ?= 11
BASE_SIGNOFF_CORES = 8
SLOT_SIGNOFF_CORES = 11
SIGNOFF_VARIANT = $(FLOW_VARIANT)_eco_ant_pad
OWN_CHECKS = utilization scan-wire scan-check-routed scan-sim capture-sim xcheck-netlist mbist-sim mbist-drop pad-drc top-metal-drc

.PHONY: signoff signoff-checks scan-check-routed xcheck-netlist
signoff:
	$(MAKE) --no-print-directory synth floorplan place cts route final gds
	$(MAKE) --no-print-directory eco ECO_BASE=$(FLOW_VARIANT) ECO_VARIANT=$(FLOW_VARIANT)_eco
	$(MAKE) --no-print-directory eco-antenna ANTENNA_BASE=$(FLOW_VARIANT)_eco ANTENNA_VARIANT=$(FLOW_VARIANT)_eco_ant
	$(MAKE) --no-print-directory pad-space PAD_BASE=$(FLOW_VARIANT)_eco_ant PAD_VARIANT=$(SIGNOFF_VARIANT)
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=$(SIGNOFF_VARIANT) SIGNOFF_CORES=$(BASE_SIGNOFF_CORES) \
		> build/signoff/$(SIGNOFF_VARIANT)_checks.log 2>&1 & \
	base_pid=$$!; \
	$(MAKE) --no-print-directory slot-order SLOT_ORDER_BASE=$(SIGNOFF_VARIANT); order_status=$$?; \
	wait $$base_pid || status=1; \
	if [ $$order_status -eq 0 ]; then \
		$(MAKE) --no-print-directory slot-order-repair SLOT_ORDER_BASE=$(SIGNOFF_VARIANT); order_status=$$?; \
	fi; \
	if [ $$order_status -eq 0 ]; then \
		$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=$(SIGNOFF_VARIANT)_order_fix \
			SIGNOFF_CONFIG=$(SLOT_ORDER_CONFIG) SIGNOFF_DEFINES="-D base=$(SIGNOFF_VARIANT)" \
			SIGNOFF_CORES=$(SLOT_SIGNOFF_CORES) || status=1; \
	else echo "slot-order: FAIL"; status=1; fi; \
	echo "release v1.2, $(SIGNOFF_VARIANT):"; \
	grep -E ": (PASS|FAIL)$$|^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff/$(SIGNOFF_VARIANT)_checks.log; \
	exit $$status

signoff-checks:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) $(SIGNOFF_DEFINES) -j $(SIGNOFF_CORES) --record \
		--out build/signoff/$(FLOW_VARIANT) > build/signoff/$(FLOW_VARIANT).log 2>&1 & \
	signoff_pid=$$!; status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check FLOW_VARIANT=$(FLOW_VARIANT) \
			&& echo "$$check: PASS" || { echo "$$check: FAIL"; status=1; }; \
	done; \
	wait $$signoff_pid || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff/$(FLOW_VARIANT).log; \
	exit $$status

# chains traced on the routed database
scan-check-routed:
	SCAN_DB=$(ORFS_RESULTS)/6_final.odb openroad -no_init -exit flow/scan_check.tcl \
		> $(ORFS_REPORTS)/scan_check_routed.rpt 2>&1; status=$$?; \
		grep "scan check" $(ORFS_REPORTS)/scan_check_routed.rpt | tail -3; exit $$status

# four-state reset check on the routed netlist
xcheck-netlist:
	BUILD_DIR=build/sim/$(FLOW_VARIANT) flow/xcheck.sh $(ORFS_RESULTS)/6_final.v

# REPORTS

# routed chip: (standard cells + macros) / core area, and scan-data wire
.PHONY: utilization scan-wire layout-picture spi-timing
utilization:
	UTIL_DB=$(ORFS_RESULTS)/6_final.odb openroad -no_init -python flow/utilization.py \
		> $(ORFS_REPORTS)/utilization.rpt 2>&1; status=$$?; \
		grep "^utilization\|UTILIZATION" $(ORFS_REPORTS)/utilization.rpt; exit $$status

scan-wire:
	SCAN_DB=$(ORFS_RESULTS)/6_final.odb openroad -no_init -python flow/scan_wire.py \
		> $(ORFS_REPORTS)/scan_wire.rpt 2>&1; status=$$?; \
		grep -i "scan wire" $(ORFS_REPORTS)/scan_wire.rpt; exit $$status

# the picture for runs/ and the README, from the routed GDS without fill
layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(ORFS_RESULTS)/6_final.gds runs/$(FLOW_VARIANT)_layout.png 600

# spi_miso at the pins after SCK falls and after CS_N rises, at the slow
# corner on sign-off's extraction (doc/interface.rst, "SPI frame")
SPI_SPEF ?= build/signoff/$(FLOW_VARIANT)/parasitics/slow_1p08V_125C.spef

spi-timing:
	test -s $(SPI_SPEF)
	SPI_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
		SPI_ODB=$(ORFS_RESULTS)/6_final.odb SPI_SPEF=$(SPI_SPEF) SPI_SDC=flow/sdc/func.sdc \
		openroad -no_init -exit flow/spi_pin_timing.tcl > $(ORFS_REPORTS)/spi_timing.rpt 2>&1; status=$$?; \
		grep "^spi timing" $(ORFS_REPORTS)/spi_timing.rpt; exit $$status

cell-count:
	python3 flow/cell_count.py $(ORFS_RESULTS)/1_2_yosys.v \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(ORFS_REPORTS)/cell_count.txt
	cat $(ORFS_REPORTS)/cell_count.txt

route-trial:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial > /dev/null
	grep -A9 "Final congestion report" $(ORFS_LOGS)/3_route_trial.log

place-report:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

clean-flow:
	$(ORFS) clean_all

# Any other target of the flow, such as orfs-clean_floorplan or orfs-gui_place
orfs-%:
	$(ORFS) $*

# CHECKS
# make check is the test command of the README and of continuous integration.

SIGNOFF_CONFIG = signoff/crombec.toml

.PHONY: check check-model check-bench check-place check-early check-floorplan check-scan xcheck check-handoff check-pad-pairs

check: check-model check-bench check-slot-order check-place check-early check-floorplan check-scan xcheck check-handoff check-pad-pairs check-ring

check-model:
	python3 model/test_model.py

check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

check-place: place

check-early:
	signoff run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_PLAN=doc/plan.rst CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init flow/floorplan_check.tcl
	CHECK_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_PLAN=tests/cases/floorplan_bad/plan.rst CHECK_CONFIG=flow/config.mk \
		openroad -exit -no_init flow/floorplan_check.tcl > build/floorplan_bad.log 2>&1; \
		status=$$?; grep "FLOORPLAN FAIL" build/floorplan_bad.log && test $$status -ne 0
	UTIL_DEF=tests/cases/utilization/dense.def openroad -no_init -python flow/utilization.py \
		> build/utilization_bad.log 2>&1; \
		status=$$?; grep "UTILIZATION FAIL: 70.0%" build/utilization_bad.log && test $$status -ne 0

check-scan:
	flow/scan_check_cases.sh
	SCAN_DB=$(ORFS_RESULTS)/3_place.odb openroad -no_init -exit flow/scan_check.tcl

xcheck:
	flow/xcheck.sh
	flow/xcheck.sh --expect-fail

# the hand-off Liberty's arc check on a model with a vin_de arc to core_clk
check-handoff:
	python3 flow/liberty_arcs.py tests/cases/handoff_lib_bad/crombec_top_slow.lib --pin vin_de --pin vin_vsync \
		--clock core_clk > build/handoff_arcs_bad.log 2>&1; \
		status=$$?; grep "FAIL, vin_de has 1 arcs related to core_clk" build/handoff_arcs_bad.log && test $$status -ne 0


# The pad ring check on rows of the kit's I/O cells (tests/cases/pad_rows.txt):
# the chip's east runs with their pads abutting must fail with Cnt.b and
# TV2.b, and the same runs with the pad spacing ECO's 1 um fillers must pass.
PAD_ROWS_DIR = build/pad_rows

.PHONY: check-pad-pairs
check-pad-pairs:
	rm -rf $(PAD_ROWS_DIR)
	mkdir -p $(PAD_ROWS_DIR)
	$(PYTHON_EXE) flow/pad_rows.py tests/cases/pad_rows.txt $(PAD_ROWS_DIR) > $(PAD_ROWS_DIR)/rows.txt
	while read name expect gds; do \
		if [ "$$expect" = "-" ]; then \
			$(PYTHON_EXE) flow/pad_drc.py $$gds --out $(PAD_ROWS_DIR)/$$name --jobs $(PAD_DRC_JOBS) || exit 1; \
		else \
			$(PYTHON_EXE) flow/pad_drc.py $$gds --out $(PAD_ROWS_DIR)/$$name --jobs $(PAD_DRC_JOBS) \
				--expect-fail $$expect || exit 1; \
		fi; \
	done < $(PAD_ROWS_DIR)/rows.txt

# The ring spacing ECO on the placed database's core ring, which the
# floorplan draws as the routed chip has it: the ring's TopMetal1, TopVia2
# and TopMetal2 shapes as drawn must fail top_metal_drc.py with TM2.bR, and
# as the ECO leaves them must pass it.
RING_CHECK_DIR = build/ring_check

.PHONY: check-ring
check-ring:
	rm -rf $(RING_CHECK_DIR)
	mkdir -p $(RING_CHECK_DIR)
	RING_IN=$(ORFS_RESULTS)/3_place.odb RING_OUT=$(RING_CHECK_DIR)/ring.odb \
		openroad -python -exit flow/ring_spacing.py > $(RING_CHECK_DIR)/ring_spacing.log 2>&1 \
		|| { grep "^ring spacing" $(RING_CHECK_DIR)/ring_spacing.log; tail -5 $(RING_CHECK_DIR)/ring_spacing.log; exit 1; }
	grep -E "^ring spacing: .*(segment|narrowed)" $(RING_CHECK_DIR)/ring_spacing.log
	for case in drawn:$(ORFS_RESULTS)/3_place.odb spaced:$(RING_CHECK_DIR)/ring.odb; do \
		SHAPES_DB=$${case#*:} SHAPES_OUT=$(RING_CHECK_DIR)/$${case%%:*}.txt \
			openroad -python -exit flow/ring_shapes.py > $(RING_CHECK_DIR)/$${case%%:*}_shapes.log 2>&1 \
			|| { tail -5 $(RING_CHECK_DIR)/$${case%%:*}_shapes.log; exit 1; }; \
		grep "^ring shapes" $(RING_CHECK_DIR)/$${case%%:*}_shapes.log; \
	done
	$(PYTHON_EXE) flow/top_metal_drc.py --boxes $(RING_CHECK_DIR)/drawn.txt --out $(RING_CHECK_DIR)/drawn \
		--jobs $(TOP_METAL_DRC_JOBS) --expect-fail TM2.bR
	$(PYTHON_EXE) flow/top_metal_drc.py --boxes $(RING_CHECK_DIR)/spaced.txt --out $(RING_CHECK_DIR)/spaced \
		--jobs $(TOP_METAL_DRC_JOBS)

# SLOT RECOVERY ECO (revision v1.3)

# The released RTL, bench and model stay as they are; the ECO's changes are
# patches applied to a copy under build/eco/slot_recovery. The slot-order
# revision applies these patches too and reuses the ECO's scripts through
# slot-eco. v1.3's own database, sign-off configuration and check-slot-eco
# are outside make signoff and make check since the slot-order revision;
# at commit 7a86575 make signoff builds and signs off v1.3.
SLOT_ECO_DIR = eco/slot_recovery
SLOT_ECO_SOURCES = build/eco/slot_recovery
SLOT_ECO_CONFIG = signoff/crombec_slot_eco.toml

.PHONY: slot-eco-sources check-slot-eco
slot-eco-sources:
	rm -rf $(SLOT_ECO_SOURCES)
	mkdir -p $(SLOT_ECO_SOURCES)
	cp -r rtl tb model $(SLOT_ECO_SOURCES)/
	for patch in $(sort $(wildcard $(SLOT_ECO_DIR)/*.patch)); do \
		patch -p1 --no-backup-if-mismatch -d $(SLOT_ECO_SOURCES) < $$patch || exit 1; \
	done

# The revision's model tests, its slot unit bench (which must fail on
# v1.2's cdu_slot.v) and the sign-off's lock, design and bench on the copy.
check-slot-eco: slot-eco-sources
	cd $(SLOT_ECO_SOURCES) && python3 model/test_model.py
	$(SLOT_ECO_DIR)/slot_unit.sh
	$(SLOT_ECO_DIR)/slot_unit.sh --expect-fail
	signoff run $(SLOT_ECO_CONFIG) --only lock,design,bench --out build/signoff/slot_eco_bench

# The ECO resynthesises the patched RTL with v1.2's settings, finds the
# registers whose next state changed and copies their new logic into v1.2's
# final database (eco/slot_recovery/netlist_patch.py), then places, routes
# and fills it (eco/slot_recovery/slot_eco.tcl) as a variant of its own.
SLOT_ECO_BASE ?= $(FLOW_VARIANT)_eco_ant
SLOT_ECO_VARIANT ?= $(SLOT_ECO_BASE)_slot
SLOT_ECO_SOURCE = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(SLOT_ECO_BASE)
SLOT_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(SLOT_ECO_VARIANT)
SLOT_ECO_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(SLOT_ECO_VARIANT)
SLOT_ECO_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(SLOT_ECO_VARIANT)
SLOT_ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SLOT_ECO_CORES = 12
SLOT_ECO_PREPARE ?= slot-eco-sources
SLOT_ECO_SCOPE ?= ^u_core/g_stage\[[0-9]\]\.u_slot/
SLOT_ECO_LIMIT ?= 1200
SLOT_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(SLOT_ECO_VARIANT) \
	NUM_CORES=$(SLOT_ECO_CORES)

.PHONY: slot-eco slot-eco-synth
slot-eco-synth: $(SLOT_ECO_PREPARE)
	rm -rf $(SLOT_ECO_RESULTS) $(SLOT_ECO_REPORTS) $(SLOT_ECO_LOGS)
	$(SLOT_ECO_FLOW) synth VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(SLOT_ECO_SOURCES)/rtl/*.v))"
	$(MAKE) --no-print-directory cell-count FLOW_VARIANT=$(SLOT_ECO_VARIANT)

slot-eco: slot-eco-synth
	cp $(SLOT_ECO_SOURCE)/6_1_fill.odb $(SLOT_ECO_RESULTS)/6_0_eco_in.odb
	cp $(SLOT_ECO_SOURCE)/6_1_fill.sdc $(SLOT_ECO_RESULTS)/6_0_eco_in.sdc
	cp $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(SLOT_ECO_BASE)/scan_chains.rpt $(SLOT_ECO_REPORTS)/
	FLATTEN_LIBERTY="$(SLOT_ECO_LIBERTY)" FLATTEN_NETLIST=$(SLOT_ECO_RESULTS)/1_2_yosys.v \
		FLATTEN_JSON=$(SLOT_ECO_RESULTS)/slot_eco_new.json \
		yosys -q -c $(SLOT_ECO_DIR)/flatten.tcl > $(SLOT_ECO_LOGS)/6_0_flatten.log 2>&1
	EXPORT_ODB=$(SLOT_ECO_RESULTS)/6_0_eco_in.odb EXPORT_JSON=$(SLOT_ECO_RESULTS)/slot_eco_database.json \
		openroad -python -exit $(SLOT_ECO_DIR)/export_db.py > $(SLOT_ECO_LOGS)/6_0_export.log 2>&1
	python3 $(SLOT_ECO_DIR)/netlist_patch.py --liberty $(word 1,$(SLOT_ECO_LIBERTY)) \
		--new $(SLOT_ECO_RESULTS)/slot_eco_new.json --database $(SLOT_ECO_RESULTS)/slot_eco_database.json \
		--scope '$(SLOT_ECO_SCOPE)' --jobs $(SLOT_ECO_CORES) --limit $(SLOT_ECO_LIMIT) \
		--out $(SLOT_ECO_RESULTS)/slot_eco_patch.json > $(SLOT_ECO_REPORTS)/slot_eco_patch.txt
	grep -v "^patch: u_core" $(SLOT_ECO_REPORTS)/slot_eco_patch.txt
	SLOT_ECO_PATCH=$(SLOT_ECO_RESULTS)/slot_eco_patch.json \
		$(SLOT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(SLOT_ECO_DIR)/slot_eco.tcl RUN_LOG_NAME_STEM=6_0_slot_eco > /dev/null
	grep "^slot eco" $(SLOT_ECO_LOGS)/6_0_slot_eco.log
	SLOT_ECO_START=$(SLOT_ECO_RESULTS)/slot_eco_database.json \
		$(SLOT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(SLOT_ECO_DIR)/slot_eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_slot_eco_antenna > /dev/null
	grep "^slot eco" $(SLOT_ECO_LOGS)/6_0_slot_eco_antenna.log
	$(SLOT_ECO_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(SLOT_ECO_VARIANT)

# the ECO revision's picture, with the cells that the ECO added in red
.PHONY: slot-eco-picture
slot-eco-picture:
	$(PYTHON_EXE) $(SLOT_ECO_DIR)/layout_marks.py $(SLOT_ECO_RESULTS)/6_final.gds \
		$(SLOT_ECO_REPORTS)/slot_eco_added.txt runs/$(SLOT_ECO_VARIANT)_layout.png 600

# The [frozen] table of the ECO's sign-off, from exports of v1.2's final
# database and the ECO's; written by hand after an ECO run whose cells
# changed, and committed.
.PHONY: slot-eco-frozen
slot-eco-frozen:
	EXPORT_ODB=$(SLOT_ECO_RESULTS)/6_final.odb EXPORT_JSON=$(SLOT_ECO_RESULTS)/slot_eco_final.json \
		openroad -python -exit $(SLOT_ECO_DIR)/export_db.py > $(SLOT_ECO_LOGS)/6_export_final.log 2>&1
	python3 $(SLOT_ECO_DIR)/frozen_except.py $(SLOT_ECO_BASE) $(SLOT_ECO_RESULTS)/slot_eco_database.json \
		$(SLOT_ECO_RESULTS)/slot_eco_final.json signoff/crombec_slot_eco_frozen.toml


# SLOT-ORDER REVISION (after v1.3)

# The slot-recovery patches and then the slot-order patches (eco/slot_order:
# the fetch sends the span commands from the last slot down to slot 0)
# applied to a copy of the released RTL, bench and model under
# build/eco/slot_order.
SLOT_ORDER_DIR = eco/slot_order
SLOT_ORDER_SOURCES = build/eco/slot_order

.PHONY: slot-order-sources
slot-order-sources:
	rm -rf $(SLOT_ORDER_SOURCES)
	mkdir -p $(SLOT_ORDER_SOURCES)
	cp -r rtl tb model $(SLOT_ORDER_SOURCES)/
	for patch in $(sort $(wildcard $(SLOT_ECO_DIR)/*.patch)) $(sort $(wildcard $(SLOT_ORDER_DIR)/*.patch)); do \
		patch -p1 --no-backup-if-mismatch -d $(SLOT_ORDER_SOURCES) < $$patch || exit 1; \
	done

# The revision's model tests, the slot unit bench on its cdu_slot.v (which
# must fail on v1.2's), the slot-order bench at six, seven and eight slots
# (which must fail at eight slots without eco/slot_order) and the sign-off's
# lock, design and bench on the copy.
SLOT_ORDER_CONFIG = signoff/crombec_slot_order.toml

.PHONY: check-slot-order
check-slot-order: slot-order-sources slot-eco-sources
	cd $(SLOT_ORDER_SOURCES) && python3 model/test_model.py
	$(SLOT_ECO_DIR)/slot_unit.sh $(CURDIR)/$(SLOT_ORDER_SOURCES)/rtl
	$(SLOT_ECO_DIR)/slot_unit.sh --expect-fail
	$(SLOT_ORDER_DIR)/order_bench.sh
	$(SLOT_ORDER_DIR)/order_bench.sh --expect-fail
	signoff run $(SLOT_ORDER_CONFIG) --only lock,design,bench --out build/signoff/slot_order_bench

# The ECO of the slot-recovery revision (slot-eco) on v1.2's final database,
# with both sets of patches. In the fetch only slot and state are assigned
# anew, so the scope takes those registers alone. With the whole fetch in
# it, a trial on run20's final database had one proof still running after
# eight minutes; the sign-off's equivalence check compares the whole
# database with the new netlist.
SLOT_ORDER_BASE ?= $(FLOW_VARIANT)_eco_ant_pad
SLOT_ORDER_VARIANT ?= $(SLOT_ORDER_BASE)_order
SLOT_ORDER_SCOPE = ^u_core/(g_stage\[[0-9]\]\.u_slot/|u_fetch/(slot|state)\[)
SLOT_ORDER_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(SLOT_ORDER_VARIANT)
SLOT_ORDER_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(SLOT_ORDER_VARIANT)
SLOT_ORDER_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(SLOT_ORDER_VARIANT)
SLOT_ORDER_ECO = SLOT_ECO_PREPARE=slot-order-sources SLOT_ECO_SOURCES=$(SLOT_ORDER_SOURCES) \
	SLOT_ECO_BASE=$(SLOT_ORDER_BASE) SLOT_ECO_VARIANT=$(SLOT_ORDER_VARIANT)

.PHONY: slot-order slot-order-frozen slot-order-picture
slot-order:
	$(MAKE) --no-print-directory slot-eco $(SLOT_ORDER_ECO) SLOT_ECO_SCOPE='$(SLOT_ORDER_SCOPE)' SLOT_ECO_LIMIT=1400

# the [frozen] table and the picture are of the repaired database
# (slot-order-repair below), the revision's last
slot-order-frozen:
	EXPORT_ODB=$(ORDER_REPAIR_RESULTS)/6_final.odb EXPORT_JSON=$(ORDER_REPAIR_RESULTS)/slot_eco_final.json \
		openroad -python -exit $(SLOT_ECO_DIR)/export_db.py > $(ORDER_REPAIR_LOGS)/6_export_final.log 2>&1
	python3 $(SLOT_ECO_DIR)/frozen_except.py $(SLOT_ORDER_BASE) $(ORDER_REPAIR_RESULTS)/slot_eco_database.json \
		$(ORDER_REPAIR_RESULTS)/slot_eco_final.json signoff/crombec_slot_order_frozen.toml \
		slot-order-frozen "eco/slot_recovery and eco/slot_order"

slot-order-picture:
	$(PYTHON_EXE) $(SLOT_ECO_DIR)/layout_marks.py $(ORDER_REPAIR_RESULTS)/6_final.gds \
		$(ORDER_REPAIR_REPORTS)/slot_eco_added.txt runs/$(ORDER_REPAIR_VARIANT)_layout.png 600

# Repair of the ECO's new logic on its routed database with sign-off's
# extraction of that database (eco/slot_order/order_repair.tcl), into
# BASE_order_fix: on run20_eco_ant_order sign-off found the fetch's new
# paths 2.77 ns short of setup at slow, where the ECO's placement estimate
# had given +1.6 ns. The nets that it routes again get column diodes from
# the ECO's antenna session (slot_eco_antenna.tcl), which fills the rows
# again and lists every cell added since v1.2 for the picture; the repair
# alone left three nets over the antenna rule on run20. ORDER_SPEF_DIR may
# name an extraction of BASE_order that sign-off has already made.
ORDER_REPAIR_VARIANT ?= $(SLOT_ORDER_VARIANT)_fix
ORDER_REPAIR_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/crombec/$(ORDER_REPAIR_VARIANT)
ORDER_REPAIR_REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/crombec/$(ORDER_REPAIR_VARIANT)
ORDER_REPAIR_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/crombec/$(ORDER_REPAIR_VARIANT)
ORDER_SPEF_DIR ?=
ORDER_REPAIR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(ORDER_REPAIR_VARIANT) \
	NUM_CORES=$(SLOT_ECO_CORES)

.PHONY: slot-order-repair
slot-order-repair:
	rm -rf $(ORDER_REPAIR_RESULTS) $(ORDER_REPAIR_REPORTS) $(ORDER_REPAIR_LOGS)
	mkdir -p $(ORDER_REPAIR_RESULTS) $(ORDER_REPAIR_REPORTS) $(ORDER_REPAIR_LOGS)
	cp $(SLOT_ORDER_RESULTS)/6_1_fill.odb $(ORDER_REPAIR_RESULTS)/6_0_repair_in.odb
	cp $(SLOT_ORDER_RESULTS)/6_1_fill.sdc $(ORDER_REPAIR_RESULTS)/6_0_repair_in.sdc
	cp $(SLOT_ORDER_RESULTS)/1_2_yosys.v $(SLOT_ORDER_RESULTS)/1_synth.sdc \
		$(SLOT_ORDER_RESULTS)/slot_eco_database.json $(ORDER_REPAIR_RESULTS)/
	cp $(SLOT_ORDER_REPORTS)/scan_chains.rpt $(SLOT_ORDER_REPORTS)/slot_eco_added.txt $(ORDER_REPAIR_REPORTS)/
	if [ -z "$(ORDER_SPEF_DIR)" ]; then \
		signoff run $(SLOT_ORDER_CONFIG) -D variant=$(SLOT_ORDER_VARIANT) -D base=$(SLOT_ORDER_BASE) \
			--only parasitics -j $(SLOT_ECO_CORES) --out build/signoff/$(SLOT_ORDER_VARIANT)_parasitics \
			> $(ORDER_REPAIR_LOGS)/6_0_parasitics.log 2>&1 || { tail -5 $(ORDER_REPAIR_LOGS)/6_0_parasitics.log; exit 1; }; \
	fi
	ORDER_SPEF_DIR=$(or $(ORDER_SPEF_DIR),$(CURDIR)/build/signoff/$(SLOT_ORDER_VARIANT)_parasitics/parasitics) \
	ORDER_START=$(ORDER_REPAIR_RESULTS)/slot_eco_database.json \
		$(ORDER_REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/$(SLOT_ORDER_DIR)/order_repair.tcl RUN_LOG_NAME_STEM=6_0_order_repair > /dev/null
	grep "^order repair" $(ORDER_REPAIR_LOGS)/6_0_order_repair.log
	cp $(ORDER_REPAIR_RESULTS)/6_1_fill.odb $(ORDER_REPAIR_RESULTS)/6_0_slot_routed.odb
	cp $(ORDER_REPAIR_RESULTS)/6_1_fill.sdc $(ORDER_REPAIR_RESULTS)/6_0_slot_routed.sdc
	SLOT_ECO_START=$(ORDER_REPAIR_RESULTS)/slot_eco_database.json \
		$(ORDER_REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/$(SLOT_ECO_DIR)/slot_eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_slot_eco_antenna > /dev/null
	grep "^slot eco" $(ORDER_REPAIR_LOGS)/6_0_slot_eco_antenna.log | grep -v "^slot eco: eco_slot_diode_"
	$(ORDER_REPAIR_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(ORDER_REPAIR_VARIANT)
