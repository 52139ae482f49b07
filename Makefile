NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK_HOME ?= $(CURDIR)/build/flow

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

.PHONY: synth floorplan place cts route final gds cell-count place-report clean-flow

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

gds: $(CHIP_GDS)

$(CHIP_GDS): $(ORFS_RESULTS)/6_final.gds flow/seal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input=$< -rd output=$@ \
		> $(ORFS_LOGS)/6_seal_fill.log 2>&1 || (tail -20 $(ORFS_LOGS)/6_seal_fill.log; exit 1)
	grep -E "seal ring|fill|%" $(ORFS_LOGS)/6_seal_fill.log

# REPORTS

# routed chip: (standard cells + macros) / core area, and scan-data wire
.PHONY: utilization scan-wire
utilization:
	UTIL_DB=$(ORFS_RESULTS)/6_final.odb openroad -no_init -python flow/utilization.py \
		> $(ORFS_REPORTS)/utilization.rpt 2>&1; status=$$?; \
		grep "^utilization\|UTILIZATION" $(ORFS_REPORTS)/utilization.rpt; exit $$status

scan-wire:
	SCAN_DB=$(ORFS_RESULTS)/6_final.odb openroad -no_init -python flow/scan_wire.py \
		> $(ORFS_REPORTS)/scan_wire.rpt 2>&1; status=$$?; \
		grep -i "scan wire" $(ORFS_REPORTS)/scan_wire.rpt; exit $$status

cell-count:
	python3 flow/cell_count.py $(ORFS_RESULTS)/1_2_yosys.v \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(ORFS_REPORTS)/cell_count.txt
	cat $(ORFS_REPORTS)/cell_count.txt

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

.PHONY: check check-model check-bench check-place check-early check-floorplan check-scan xcheck mbist-sim

check: check-model check-bench check-place check-early check-floorplan check-scan xcheck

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

mbist-sim:
	flow/mbist_sim.sh
