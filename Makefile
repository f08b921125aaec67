# Nordend-SR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Block settings: top, design file, outline
BLOCK ?= nordend_sr
include flow/blocks/$(BLOCK).mk

# The build folder follows the block, never the environment, where a make for the other block may have left it
BUILD = build/$(BLOCK)
THREADS ?= 8
TIME_LIMIT ?= 7200
PLACE_DENSITY ?= 0.60

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

VIEW = $(BUILD)/view
NETLIST = $(BUILD)/1_synth.v
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

RTL = $(sort $(wildcard rtl/*.sv))

export BLOCK TOP DESIGN BUILD THREADS PLACE_DENSITY PLATFORM_DIR VIEW NETLIST SDC_FUNC SDC_SHIFT
export CORE_SIZE MACRO_EAST_GAP SIZING_CELL_AREA SCAN_GROWTH_AREA

STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
RUN = mkdir -p $(LOGS) $(BUILD)/reports && /usr/bin/time -f "$@: %e s, %M kB peak" timeout $(TIME_LIMIT) env
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all view synth floorplan pdn ir place stitch ci-place check-floorplan image scan-shift reset-xcheck latency bench-tests clock-report scan-enable-report hold-report power-sources ci signoff FORCE
all: place

# Content stamps
# A stamp holds the checksums of a stage's inputs and its settings, and is rewritten only when they change,
# so a touched but unchanged input does not rebuild anything.
# Each make writes its own temporary file, because two makes started together in one folder collided on one name.
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)"; } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Restricted cell view
# The manifest holds the checksums of every view file, so later stamps follow the view's content.
view: $(VIEW)/manifest.sha256
$(eval $(call stamp,view,flow/cells.py,))
$(VIEW)/manifest.sha256: $(STAMPS)/view.sum
	$(RUN) $(PYTHON) flow/cells.py view $(VIEW) 2>&1 \
	  | tee $(LOGS)/0_view.log | { grep -E "ERROR|kB peak" || true; }
	cd $(VIEW) && sha256sum dont_use.txt lef/* lib/*/* > manifest.sha256

# Synthesis
synth: $(BUILD)/1_synth.v
$(eval $(call stamp,synth,flow/synth.tcl flow/adder_polarity.py flow/full_adder_map.v flow/full_adder_inverted_map.v $(DESIGN) $(RTL) $(VIEW)/manifest.sha256,))
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	$(RUN) SYNTH_OUT=$(BUILD) CELL_VIEW=$(VIEW) PYTHON=$(PYTHON) $(YOSYS) -c flow/synth.tcl 2>&1 \
	  | tee $(LOGS)/1_synth.log | { grep -E "^(synth|adders):|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage synth --out $(BUILD)/reports/1_cells.md | grep -E "^cells: (PASS|FAIL)"

# Floorplan, pins and taps
floorplan: $(BUILD)/2_1_floorplan.odb
$(eval $(call stamp,floorplan,$(NETLIST) flow/floorplan.py flow/floorplan.tcl $(VIEW)/manifest.sha256,$(TOP) $(CORE_SIZE) $(MACRO_EAST_GAP)))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(RUN) $(OPENROAD_RUN) -python flow/floorplan.py 2>&1 \
	  | tee $(LOGS)/2_1_floorplan.log | { grep -E "^floorplan:|ERROR|kB peak" || true; }

# Scan swap
$(eval $(call stamp,scan_swap,$(BUILD)/2_1_floorplan.odb flow/scan.py,))
$(BUILD)/2_2_scan.odb: $(STAMPS)/scan_swap.sum
	$(RUN) $(OPENROAD_RUN) -python flow/scan.py swap $(BUILD)/2_1_floorplan.odb $@ 2>&1 \
	  | tee $(LOGS)/2_2_scan.log | { grep -E "^scan:|ERROR|kB peak" || true; }

# Power grid
pdn: $(BUILD)/2_3_pdn.odb ir
$(eval $(call stamp,pdn,$(BUILD)/2_2_scan.odb flow/pdn.tcl,$(THREADS)))
$(BUILD)/2_3_pdn.odb: $(STAMPS)/pdn.sum
	$(RUN) INPUT_DB=$(BUILD)/2_2_scan.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/pdn.tcl 2>&1 \
	  | tee $(LOGS)/2_3_pdn.log | { grep -E "PSM-0040|ERROR|kB peak" || true; }

# Static IR estimate
ir: $(BUILD)/reports/2_3_ir.rpt
$(eval $(call stamp,ir,$(BUILD)/2_3_pdn.odb flow/ir_estimate.tcl $(VIEW)/manifest.sha256,))
$(BUILD)/reports/2_3_ir.rpt: $(STAMPS)/ir.sum
	$(RUN) INPUT_DB=$(BUILD)/2_3_pdn.odb $(OPENROAD_RUN) flow/ir_estimate.tcl 2>&1 \
	  | tee $(LOGS)/2_3_ir.log | { grep -E "^ir:|ERROR|kB peak" || true; }
	grep "^ir:" $(LOGS)/2_3_ir.log > $@

# Global placement
$(eval $(call stamp,gplace,$(BUILD)/2_3_pdn.odb flow/place.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(PLACE_DENSITY) $(THREADS)))
$(BUILD)/3_1_gplace.odb: $(STAMPS)/gplace.sum
	$(RUN) STEP=global INPUT_DB=$(BUILD)/2_3_pdn.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/place.tcl 2>&1 \
	  | tee $(LOGS)/3_1_gplace.log | { grep -E "ERROR|kB peak" || true; }

# Scan stitch
$(eval $(call stamp,stitch,$(BUILD)/3_1_gplace.odb flow/scan.py,))
$(BUILD)/3_2_stitch.odb: $(STAMPS)/stitch.sum
	$(RUN) $(OPENROAD_RUN) -python flow/scan.py stitch $(BUILD)/3_1_gplace.odb $@ 2>&1 \
	  | tee $(LOGS)/3_2_stitch.log | { grep -E "^scan:|ERROR|kB peak" || true; }

# Timing repair
$(eval $(call stamp,repair,$(BUILD)/3_2_stitch.odb flow/place.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS)))
$(BUILD)/3_3_repair.odb: $(STAMPS)/repair.sum
	$(RUN) STEP=repair INPUT_DB=$(BUILD)/3_2_stitch.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/place.tcl 2>&1 \
	  | tee $(LOGS)/3_3_repair.log | { grep -E "ERROR|RSZ-00(3|4)|kB peak" || true; }

# Detailed placement and reports
place: $(BUILD)/3_4_place.odb
$(eval $(call stamp,detail,$(BUILD)/3_3_repair.odb flow/place.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS)))
$(BUILD)/3_4_place.odb: $(STAMPS)/detail.sum
	$(RUN) STEP=detail INPUT_DB=$(BUILD)/3_3_repair.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/place.tcl 2>&1 \
	  | tee $(LOGS)/3_4_place.log | { grep -E "^(wns|tns|slvt)|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage place --out $(BUILD)/reports/3_4_cells.md | grep -E "^cells: (PASS|FAIL)"

# Layout picture
image: $(BUILD)/reports/3_4_place.png
$(BUILD)/reports/3_4_place.png: $(BUILD)/3_4_place.odb
	$(RUN) QT_QPA_PLATFORM=offscreen STEP=image INPUT_DB=$< OUTPUT_PNG=$@ $(OPENROAD) -no_init -no_splash -gui \
	  -threads $(THREADS) flow/place.tcl 2>&1 | tee $(LOGS)/3_4_image.log | { grep -E "ERROR|kB peak" || true; }

# Placement gate for CI
ci-place: $(BUILD)/3_1_gplace.odb
	$(RUN) STEP=check INPUT_DB=$< $(OPENROAD_RUN) flow/place.tcl 2>&1 \
	  | tee $(LOGS)/3_1_check.log | { grep -E "^check:|^  |ERROR|kB peak" || true; }

# Floorplan and scan targets
# CHECK_STAGE takes --floorplan or --global for a database before legal placement.
CHECK_DB ?= $(BUILD)/3_4_place.odb
CHECK_STAGE ?=
stitch: $(BUILD)/3_2_stitch.odb
check-floorplan: $(CHECK_DB)
	$(RUN) $(OPENROAD_RUN) -python scripts/check_floorplan.py $(CHECK_STAGE) $(CHECK_DB) 2>&1 \
	  | tee $(LOGS)/check_floorplan.log | { grep -vE "^(OpenROAD|Features|This program|Components|\[)" || true; }

# Own checks
scan-shift: $(CHECK_DB)
	$(RUN) $(PYTHON) scripts/scan_shift.py --top $(TOP) --odb $(CHECK_DB) --chains $(BUILD)/reports/3_2_scan_chains.rpt \
	  --work $(BUILD)/scan_shift 2>&1 | tee $(LOGS)/scan_shift.log

# The script locks its work folder and writes its own log once it holds it, so two runs take turns and neither
# empties the other's files. timeout --foreground keeps it in make's process group, so that stopping make stops it,
# and the script then ends its simulator and prints why it stopped.
reset-xcheck: $(BUILD)/1_synth.v
	mkdir -p $(LOGS) && /usr/bin/time -f "$@: %e s, %M kB peak" timeout --foreground $(TIME_LIMIT) $(PYTHON) \
	  scripts/reset_xcheck.py --top $(TOP) --netlist $< --work $(BUILD)/reset_xcheck --log $(LOGS)/reset_xcheck.log 2>&1

latency:
	$(RUN) $(PYTHON) scripts/latency.py --design $(DESIGN) --work $(BUILD)/latency 2>&1 \
	  | tee $(LOGS)/latency.log

# Defect tests of the testbench, on both blocks whatever BLOCK is
bench-tests:
	$(RUN) $(PYTHON) scripts/bench_tests.py 2>&1 | tee $(LOGS)/bench_tests.log

# Clock tree figures on the final layout, one corner a session
clock-report: $(BUILD)/6_final.odb
	@rm -f $(BUILD)/reports/6_clocks.rpt $(LOGS)/clock_report.log
	for corner in SS FF; do \
	  $(RUN) CORNER=$$corner INPUT_DB=$< INPUT_SPEF=$(BUILD)/6_final.spef $(OPENROAD_RUN) flow/clock_report.tcl 2>&1 \
	    | tee -a $(LOGS)/clock_report.log | grep -E "^clocks:|ERROR|kB peak" | tee -a $(BUILD)/reports/6_clocks.rpt; \
	done

# Hold buffer causes on the final layout, one corner and mode a session, then merged
HOLD_RUNS = SS_func TT_func FF_func SS_shift TT_shift FF_shift
hold-report: $(BUILD)/6_final.odb
	@rm -f $(BUILD)/reports/6_hold.rpt $(BUILD)/reports/6_hold_*.tsv $(LOGS)/hold_report.log
	for run in $(HOLD_RUNS); do \
	  $(RUN) CORNER=$${run%_*} MODE=$${run#*_} INPUT_DB=$< INPUT_SPEF=$(BUILD)/6_final.spef \
	    HOLD_TABLE=$(BUILD)/reports/6_hold_$$run.tsv $(OPENROAD_RUN) flow/hold_report.tcl 2>&1 \
	    | tee -a $(LOGS)/hold_report.log | grep -E "^hold:|Error|ERROR|kB peak" | tee -a $(BUILD)/reports/6_hold.rpt; \
	done
	$(PYTHON) flow/hold_merge.py $(foreach run,$(HOLD_RUNS),$(BUILD)/reports/6_hold_$(run).tsv) \
	  | tee -a $(BUILD)/reports/6_hold.rpt

# Scan enable slack in shift on the final layout, one corner a session
scan-enable-report: $(BUILD)/6_final.odb
	@rm -f $(BUILD)/reports/6_scan_enable.rpt $(LOGS)/scan_enable_report.log
	for corner in SS FF; do \
	  $(RUN) CORNER=$$corner INPUT_DB=$< INPUT_SPEF=$(BUILD)/6_final.spef $(OPENROAD_RUN) flow/scan_enable_report.tcl 2>&1 \
	    | tee -a $(LOGS)/scan_enable_report.log | grep -E "^scan_en:|ERROR|Error|kB peak" | tee -a $(BUILD)/reports/6_scan_enable.rpt; \
	done

# Bump feed points for the sign-off drop check
power-sources: $(BUILD)/6_final.odb
	$(RUN) $(OPENROAD_RUN) -python flow/power_sources.py $< $(POWER_SOURCES) 2>&1 \
	  | tee $(LOGS)/power_sources.log | { grep -E "^power_sources:|kB peak" || true; }

# Continuous integration
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Rebuild each block to GDS, then run the sign-off command and the own checks, blocks side by side
# SIGNOFF_BLOCKS selects the blocks. Each block's lines carry its name, and its whole log is in its build folder.
SIGNOFF_BLOCKS ?= nordend_sr nordend_sr_c7
signoff:
	pids=(); \
	for block in $(SIGNOFF_BLOCKS); do \
	  mkdir -p build/$$block; \
	  BLOCK=$$block BUILD=build/$$block THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff.sh 2>&1 \
	    | tee build/$$block/signoff.log | sed -u "s/^/$$block: /" & pids+=($$!); \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	exit $$status

# Print a setting of the block
print-%:
	@echo $($*)

FORCE:
include flow/backend.mk
include flow/handoff.mk

include tests/formal/proof.mk
