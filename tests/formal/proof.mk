# Mutant equivalence proofs

PROVE = BUILD=$(BUILD) bash tests/formal/prove.sh

.PHONY: prove-mutants prove-mutant-22 prove-mutant-23 prove-line-control-change prove-window-unit-change

# Surviving mutants, then one output change per miter that must give a counterexample
.NOTPARALLEL: prove-mutants
prove-mutants: prove-mutant-22 prove-mutant-23 prove-line-control-change prove-window-unit-change
	@echo "prove-mutants: PASS"

prove-mutant-22:
	$(PROVE) mutant_22 tests/formal/line_control.sby tests/cases/mutant_22.patch pass

prove-mutant-23:
	$(PROVE) mutant_23 tests/formal/window_unit.sby tests/cases/mutant_23.patch pass

prove-line-control-change:
	$(PROVE) line_control_frame_start tests/formal/line_control.sby tests/cases/line_control_frame_start.patch output_frame_start

prove-window-unit-change:
	$(PROVE) window_unit_emit_stage tests/formal/window_unit.sby tests/cases/window_unit_emit_stage.patch emit_stage
