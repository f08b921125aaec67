# Nordend-SR back end

.PHONY: cts route global-route eco final picture

# The reg_clk offset that the tree stage aims at, at FF with placement parasitics, and the hold margin of the
# repair after the tree (see the comments in flow/cts.tcl)
CTS_OFFSET_TARGET ?= 50
CTS_HOLD_MARGIN ?= 5
CTS_BRANCH_SLEW ?=
# The hold margin of the ECO covers the change in the wires when every signal net is routed again
ECO_HOLD_MARGIN ?= 10
# The setup margin covers the same change for the paths that the ECO repairs at SS
ECO_SETUP_MARGIN ?= 5
# After its last route the ECO mends, in up to ECO_MEND_ROUNDS rounds on the extracted wires, every hold endpoint
# under ECO_MEND_HOLD ps of slack that has ECO_MEND_SETUP ps of setup slack for one more buffer, and every pin over
# ECO_MEND_SLEW ps of transition at SS (the limit is 320 ps), see flow/eco.tcl
ECO_MEND_ROUNDS ?= 3
ECO_MEND_HOLD ?= 1.5
ECO_MEND_SETUP ?= 40
ECO_MEND_SLEW ?= 316

CELL_REPORT = $(PYTHON) flow/cells.py report --view $(VIEW)

# Clock trees, then the scan chains regrouped along them
$(eval $(call stamp,tree,$(BUILD)/3_4_place.odb flow/cts.tcl flow/scan.py $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS) $(CTS_OFFSET_TARGET) $(CTS_BRANCH_SLEW)))
$(BUILD)/4_1_tree.odb: $(STAMPS)/tree.sum
	$(RUN) STEP=tree CTS_OFFSET_TARGET=$(CTS_OFFSET_TARGET) CTS_BRANCH_SLEW=$(CTS_BRANCH_SLEW) INPUT_DB=$(BUILD)/3_4_place.odb OUTPUT_DB=$(BUILD)/4_1_tree_built.odb $(OPENROAD_RUN) flow/cts.tcl 2>&1 \
	  | tee $(LOGS)/4_1_tree.log | { grep -E "^cts:|ERROR|kB peak" || true; }
	$(RUN) $(OPENROAD_RUN) -python flow/scan.py regroup $(BUILD)/4_1_tree_built.odb $@ 2>&1 \
	  | tee $(LOGS)/4_1_regroup.log | { grep -E "^scan:|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage tree --out $(BUILD)/reports/4_1_cells.md | grep -E "^cells: (PASS|FAIL)"

# Timing repair after the tree
cts: $(BUILD)/4_2_cts.odb
$(eval $(call stamp,cts,$(BUILD)/4_1_tree.odb flow/cts.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS) $(CTS_HOLD_MARGIN)))
$(BUILD)/4_2_cts.odb: $(STAMPS)/cts.sum
	$(RUN) STEP=repair CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) INPUT_DB=$(BUILD)/4_1_tree.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/cts.tcl 2>&1 \
	  | tee $(LOGS)/4_2_cts.log | { grep -E "^cts:|^(wns|tns|insertion|reg_clk|line store|clock pin|hold)|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage cts --out $(BUILD)/reports/4_2_cells.md | grep -E "^cells: (PASS|FAIL)"

# Global routing and repair
global-route: $(BUILD)/5_1_grt.odb
$(eval $(call stamp,grt,$(BUILD)/4_2_cts.odb flow/route.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS)))
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(RUN) STEP=global INPUT_DB=$(BUILD)/4_2_cts.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/route.tcl 2>&1 \
	  | tee $(LOGS)/5_1_grt.log | { grep -E "^route:|^(wns|tns)|GRT-0096|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage grt --out $(BUILD)/reports/5_1_cells.md | grep -E "^cells: (PASS|FAIL)"

# Detailed routing
route: $(BUILD)/5_2_route.odb
$(eval $(call stamp,route,$(BUILD)/5_1_grt.odb flow/route.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS)))
$(BUILD)/5_2_route.odb: $(STAMPS)/route.sum
	$(RUN) STEP=detail INPUT_DB=$(BUILD)/5_1_grt.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/route.tcl 2>&1 \
	  | tee $(LOGS)/5_2_route.log | { grep -E "^route:|^(wns|tns)|DRT-0199|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage route --out $(BUILD)/reports/5_2_cells.md | grep -E "^cells: (PASS|FAIL)"

# Timing ECO on the routed database
eco: $(BUILD)/5_3_eco.odb
$(eval $(call stamp,eco,$(BUILD)/5_2_route.odb flow/eco.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_MEND_ROUNDS) $(ECO_MEND_HOLD) $(ECO_MEND_SETUP) $(ECO_MEND_SLEW)))
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sum
	$(RUN) INPUT_DB=$(BUILD)/5_2_route.odb OUTPUT_DB=$@ ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_MEND_ROUNDS=$(ECO_MEND_ROUNDS) ECO_MEND_HOLD=$(ECO_MEND_HOLD) ECO_MEND_SETUP=$(ECO_MEND_SETUP) ECO_MEND_SLEW=$(ECO_MEND_SLEW) \
	  $(OPENROAD_RUN) flow/eco.tcl 2>&1 \
	  | tee $(LOGS)/5_3_eco.log | { grep -E "^eco:|^(wns|tns)|RSZ-0032|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage eco --out $(BUILD)/reports/5_3_cells.md | grep -E "^cells: (PASS|FAIL)"

# Fill, final database, DEF and GDS
final: $(BUILD)/6_final.gds
$(eval $(call stamp,final,$(BUILD)/5_3_eco.odb flow/finish.tcl $(SDC_FUNC) $(VIEW)/manifest.sha256,$(THREADS)))
$(BUILD)/6_final.odb: $(STAMPS)/final.sum
	$(RUN) STEP=final INPUT_DB=$(BUILD)/5_3_eco.odb OUTPUT_DB=$@ $(OPENROAD_RUN) flow/finish.tcl 2>&1 \
	  | tee $(LOGS)/6_final.log | { grep -E "^final:|^(wns|tns)|ERROR|kB peak" || true; }
	$(CELL_REPORT) $@ --stage final --out $(BUILD)/reports/6_cells.md | grep -E "^cells: (PASS|FAIL)"
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(RUN) STEP=gds INPUT_DB=$< OUTPUT_GDS=$@ $(OPENROAD_RUN) flow/finish.tcl 2>&1 \
	  | tee $(LOGS)/6_gds.log | { grep -E "^final:|ERROR|kB peak" || true; }

# Layout picture
picture: $(PICTURE)
$(PICTURE): $(BUILD)/6_final.odb
	$(RUN) QT_QPA_PLATFORM=offscreen STEP=picture INPUT_DB=$< OUTPUT_PNG=$@ $(OPENROAD) -no_init -no_splash -gui \
	  -threads $(THREADS) flow/finish.tcl 2>&1 | tee $(LOGS)/6_picture.log | { grep -E "^final:|ERROR|kB peak" || true; }
