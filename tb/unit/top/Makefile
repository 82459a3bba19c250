# run from the project root: make -f tb/unit/top/Makefile
include tools/tools.mk

UNIT_DIR = tb/unit/top
UNIT_BUILD = build/unit_top
UNIT_BENCHES = tb_record_store tb_registers tb_frame_control tb_top_smoke

.PHONY: unit unit-four-state unit-verilator FORCE
unit: unit-four-state unit-verilator

unit-four-state: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.verilator.log)

# the smoke bench takes the whole design, listed from the module hierarchy
$(UNIT_BUILD)/tb_top_smoke.files.f: FORCE
	@mkdir -p $(UNIT_BUILD)
	{ python3 scripts/design_files.py list seoul_trk; cat $(UNIT_DIR)/tb_top_smoke.f; } > $@

files = $(if $(filter tb_top_smoke,$(1)),$(UNIT_BUILD)/tb_top_smoke.files.f,$(UNIT_DIR)/$(1).f)

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: FORCE $(UNIT_BUILD)/tb_top_smoke.files.f
	@mkdir -p $(UNIT_BUILD)
	$(call simulate,$(call files,$*),$*,,$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/%.verilator.log: FORCE $(UNIT_BUILD)/tb_top_smoke.files.f
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $* -Mdir $(UNIT_BUILD)/verilator/$* \
		-f $(call files,$*) > $(UNIT_BUILD)/verilator/$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }
	$(UNIT_BUILD)/verilator/$*/V$* > $@ 2>&1 && grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }
