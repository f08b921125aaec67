# Nordend-SR hand-off views

.PHONY: handoff

# Stop here without the block's top module, which names every view and the model's cell
ifeq ($(TOP),)
handoff:
	@echo "handoff: ERROR TOP is not set, so the views have no name; give BLOCK or TOP"
	@exit 1
else

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = SS TT FF
HANDOFF_RUN = $(RUN) TOP=$(TOP) INPUT_DB=$(BUILD)/6_final.odb INPUT_SPEF=$(BUILD)/6_final.spef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TOP),.lef .v _physical.v .spef .gds _func.sdc _shift.sdc _pins.csv) \
  $(HANDOFF_LIBS)

# Read back the abstract, the pin order view and each model, then require the clock to output to fall from SS to TT
# to FF, and hand off the cell list reports of every stage with their generator
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "check: $$view is missing or empty"; exit 1; }; echo "check: $$(basename $$view) $$(stat -L -c %s $$view) bytes"; done
	$(RUN) STEP=check_lef TOP=$(TOP) CHECK_LEF=$(HANDOFF)/$(TOP).lef $(OPENROAD_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(LOGS)/handoff_check_lef.log | { grep -E "^check:|ERROR|kB peak" || true; }
	$(PYTHON) flow/check_handoff.py pins $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_pins.csv 2>&1 \
	  | tee $(LOGS)/handoff_check_pins.log
	@rm -f $(LOGS)/handoff_check_lib.log
	for lib in $(HANDOFF_LIBS); do \
	  $(RUN) STEP=check_lib TOP=$(TOP) CHECK_LEF=$(HANDOFF)/$(TOP).lef CHECK_LIB=$$lib WORK=$(HANDOFF_WORK) \
	    $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee -a $(LOGS)/handoff_check_lib.log | { grep -E "^check:|ERROR|kB peak" || true; }; \
	done
	grep "clock to output" $(LOGS)/handoff_check_lib.log | awk '{ for (i = 1; i < NF; i++) if ($$i == "output") delay = $$(i + 1); \
	  if (count++ && delay >= last) slower = 1; last = delay } \
	  END { if (count != 3 || slower) { print "check: FAIL, clock to output does not fall from SS to TT to FF"; exit 1 } \
	  print "check: clock to output falls from SS to TT to FF" }'
	@rm -rf $(HANDOFF)/cells && mkdir -p $(HANDOFF)/cells
	cp flow/cells.py $(wildcard $(BUILD)/reports/*_cells.md) $(HANDOFF)/cells/
	$(PYTHON) flow/check_handoff.py cells $(HANDOFF)/cells 2>&1 | tee $(LOGS)/handoff_check_cells.log

# Abstract, logical netlist and netlist with the physical cells
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v &: $(BUILD)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) STEP=views OUTPUT_LEF=$(HANDOFF)/$(TOP).lef OUTPUT_NETLIST=$(HANDOFF)/$(TOP).v \
	  OUTPUT_PHYSICAL=$(HANDOFF)/$(TOP)_physical.v $(OPENROAD_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(LOGS)/handoff_views.log | { grep -E "^handoff:|ERROR|kB peak" || true; }

# Pin order view, each pin with its clock domain in the mode constraints
$(HANDOFF)/$(TOP)_pins.csv: $(BUILD)/6_final.odb flow/pin_order.py $(SDC_FUNC) constraints/shift.sdc
	@mkdir -p $(@D)
	$(RUN) $(OPENROAD) -no_init -no_splash -threads 1 -exit -python flow/pin_order.py $(BUILD)/6_final.odb $@ \
	  func=$(SDC_FUNC) shift=constraints/shift.sdc 2>&1 \
	  | tee $(LOGS)/handoff_pins.log | { grep -E "^pin_order:|ERROR|kB peak" || true; }

# Model constraints without port drivers and loads
# write_timing_model counts the clock port's driving cell into every arc, so exactly these two lines are dropped.
$(HANDOFF_WORK)/func_model.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -vE "^set_(driving_cell|load) " $< > $@
	test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2

# Timing model, one corner per session
$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/6_final.odb $(HANDOFF_WORK)/func_model.sdc flow/handoff.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) STEP=model CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/func_model.sdc OUTPUT_LIB=$@ \
	  $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$*.log | { grep -E "^handoff:|^wns|ERROR|kB peak" || true; }

# Mode constraints as write_sdc gives them after the final layout is read, not copies of constraints/
# The written file names the reference register of each port budget and no longer sources the sign-off helpers.
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(BUILD)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) STEP=sdc MODE_SDC=$< OUTPUT_SDC=$@ $(OPENROAD_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(LOGS)/handoff_$*_sdc.log | { grep -E "^handoff:|ERROR|kB peak" || true; }

# Parasitics and layout of the final database
$(HANDOFF)/$(TOP).spef: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.spef $@
$(HANDOFF)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
endif
