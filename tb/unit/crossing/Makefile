# run from the project root: make -f tb/unit/crossing/Makefile
include tools/tools.mk
include tools/grade_1200.mk

UNIT_DIR = tb/unit/crossing
UNIT_BUILD = build/unit_crossing
BENCH = tb_bist_status
RTL_FILES = trk_sync.sv trk_clock_gate.sv trk_march_bist.sv trk_bist_control.sv trk_status_sync.sv
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# any RTL folder and core period: make -f tb/unit/crossing/Makefile chosen RTL_DIR=DIR PERIOD_NS=0.94
RTL_DIR = rtl
PERIOD_NS = 0.94

# RTL before the crossing was mended, on which unit-bad expects the bench to fail
FAULTY_PATCH = $(UNIT_DIR)/before_mend.patch

rtl_release = rtl
rtl_grade = grade_1200/rtl
rtl_chosen = $(RTL_DIR)
rtl_faulty_release = $(UNIT_BUILD)/faulty/rtl
rtl_faulty_grade = $(UNIT_BUILD)/faulty/grade_1200/rtl

period_release = 0.94
period_grade = 0.833
period_chosen = $(PERIOD_NS)
period_faulty_release = 0.94
period_faulty_grade = 0.833

# the sweep of BIST ends, and the core resets alone after a single unsteered BIST
arguments_sweep =
arguments_reset = +tests=1
expected_sweep = shows bist_done with bist_fail
expected_reset = shows bist_done with bist_fail 0, the BIST gave 1

VARIANTS = release grade
FAULTY_VARIANTS = faulty_release faulty_grade
CASES = sweep reset

.PHONY: unit unit-four-state unit-verilator chosen unit-bad FORCE
.SECONDARY:
unit: unit-four-state unit-verilator

unit-four-state: $(VARIANTS:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(VARIANTS:%=$(UNIT_BUILD)/%.verilator.log)

chosen: $(UNIT_BUILD)/chosen.four_state.log $(UNIT_BUILD)/chosen.verilator.log

unit-bad: $(foreach case,$(CASES),$(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.four_state.$(case).bad) \
	$(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.verilator.$(case).bad))

# file lists
$(UNIT_BUILD)/%.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '--timescale 1ns/1ps' $(CELL_MODELS) $(addprefix $(rtl_$*)/,$(RTL_FILES)) $(UNIT_DIR)/$(BENCH).sv > $@

$(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.f): $(UNIT_BUILD)/faulty/ready

$(UNIT_BUILD)/faulty/ready: $(FAULTY_PATCH) $(addprefix rtl/,$(RTL_FILES)) $(addprefix grade_1200/rtl/,$(RTL_FILES))
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/grade_1200/rtl
	cp $(addprefix rtl/,$(RTL_FILES)) $(@D)/rtl/
	cp $(addprefix grade_1200/rtl/,$(RTL_FILES)) $(@D)/grade_1200/rtl/
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(FAULTY_PATCH)
	@touch $@

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: $(UNIT_BUILD)/%.f FORCE
	$(call simulate,$<,$(BENCH),+period_ns=$(period_$*),$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/verilator/%/V$(BENCH): $(UNIT_BUILD)/%.f FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH) -Mdir $(@D) -f $< \
		> $(UNIT_BUILD)/verilator/$*.build.log 2>&1 || { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }

$(UNIT_BUILD)/%.verilator.log: $(UNIT_BUILD)/verilator/%/V$(BENCH) FORCE
	$< +period_ns=$(period_$*) > $@ 2>&1 && grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }

# The faulty RTL must fail with the expected message, never pass or stop for another reason.
expect_failure = test $$? -ne 0 && ! grep -q 'BENCH PASS' $(1) && grep -q '$(2)' $(1) \
	|| { echo 'the faulty RTL was not caught'; tail -20 $(1); exit 1; }

$(UNIT_BUILD)/%.four_state.sweep.bad: $(UNIT_BUILD)/%.f FORCE
	$(call simulate_probe,$<,$(BENCH),+period_ns=$(period_$*) $(arguments_sweep),$@.log); \
		$(call expect_failure,$@.log,$(expected_sweep))
	@grep -m 3 '^ERROR' $@.log > $@

$(UNIT_BUILD)/%.four_state.reset.bad: $(UNIT_BUILD)/%.f FORCE
	$(call simulate_probe,$<,$(BENCH),+period_ns=$(period_$*) $(arguments_reset),$@.log); \
		$(call expect_failure,$@.log,$(expected_reset))
	@grep -m 3 '^ERROR' $@.log > $@

$(UNIT_BUILD)/%.verilator.sweep.bad: $(UNIT_BUILD)/verilator/%/V$(BENCH) FORCE
	$< +period_ns=$(period_$*) $(arguments_sweep) > $@.log 2>&1; $(call expect_failure,$@.log,$(expected_sweep))
	@grep -m 3 '^ERROR' $@.log > $@

$(UNIT_BUILD)/%.verilator.reset.bad: $(UNIT_BUILD)/verilator/%/V$(BENCH) FORCE
	$< +period_ns=$(period_$*) $(arguments_reset) > $@.log 2>&1; $(call expect_failure,$@.log,$(expected_reset))
	@grep -m 3 '^ERROR' $@.log > $@
