# run from the project root: make -f tb/unit/infra/Makefile
include tools/tools.mk

UNIT_DIR = tb/unit/infra
UNIT_BUILD = build/unit_infra
UNIT_BENCHES = tb_sram tb_clock_gate tb_sync tb_reset_sync tb_ring_node tb_march_bist

.PHONY: unit unit-four-state unit-verilator FORCE
unit: unit-four-state unit-verilator

unit-four-state: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.verilator.log)

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: FORCE
	@mkdir -p $(UNIT_BUILD)
	$(call simulate,$(UNIT_DIR)/$*.f,$*,,$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/%.verilator.log: FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $* -Mdir $(UNIT_BUILD)/verilator/$* \
		-f $(UNIT_DIR)/$*.f > $(UNIT_BUILD)/verilator/$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }
	$(UNIT_BUILD)/verilator/$*/V$* > $@ 2>&1 && grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }
