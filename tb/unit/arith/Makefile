# run from the project root: make -f tb/unit/arith/Makefile
include tools/tools.mk

UNIT_DIR = tb/unit/arith
UNIT_BUILD = build/unit_arith
VECTORS = $(UNIT_BUILD)/vectors
MODEL = model/trk_model.py model/scene.py $(UNIT_DIR)/make_vectors.py

# bench and vector file of each run
SCENARIOS = scene extreme small degenerate
RUNS = float inversion $(SCENARIOS)

float_BENCH = tb_solver_float
inversion_BENCH = tb_inverter
$(foreach scenario,$(SCENARIOS),$(eval $(scenario)_BENCH = tb_arith))

.PHONY: unit unit-four-state unit-verilator vectors FORCE
.PRECIOUS: $(VECTORS)/%.hex
unit: unit-four-state unit-verilator

vectors: $(RUNS:%=$(VECTORS)/%.hex)

$(VECTORS)/%.hex: $(MODEL)
	@mkdir -p $(VECTORS)
	python3 $(UNIT_DIR)/make_vectors.py $* $@

unit-four-state: $(RUNS:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(RUNS:%=$(UNIT_BUILD)/%.verilator.log)

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: $(VECTORS)/%.hex FORCE
	$(call simulate,$(UNIT_DIR)/$($*_BENCH).f,$($*_BENCH),+vectors=$<,$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/verilator/%/Vmodel: $(UNIT_DIR)/%.f $(UNIT_DIR)/%.sv FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $* -o Vmodel \
		-Mdir $(UNIT_BUILD)/verilator/$* -f $(UNIT_DIR)/$*.f \
		> $(UNIT_BUILD)/verilator/$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }

.SECONDEXPANSION:
$(UNIT_BUILD)/%.verilator.log: $(VECTORS)/%.hex $(UNIT_BUILD)/verilator/$$($$*_BENCH)/Vmodel FORCE
	$(UNIT_BUILD)/verilator/$($*_BENCH)/Vmodel +vectors=$< > $@ 2>&1 \
		&& grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }
