# run from the project root: make -f tb/unit/cam_reset/Makefile
include tools/tools.mk
include tools/grade_1200.mk

UNIT_DIR = tb/unit/cam_reset
UNIT_BUILD = build/unit_cam_reset
BENCH = tb_cam_reset
RTL_FILES = $(notdir $(shell cat tb/unit/sampler/rtl.f)) trk_sync.sv trk_ring_node.sv trk_march_bist.sv trk_sram_mux.sv \
	trk_sram_256x128.sv trk_cam_stream_input.sv trk_cam_stream_writer.sv trk_cam_frame_control.sv trk_cam_downlink.sv \
	trk_cam_bank_mux.sv trk_cam_uplink.sv trk_cam_counters.sv trk_cam_registers.sv trk_cam.sv
MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeram_256x128.v
FAULT = +bank_sram_fault=u_row_bank1

# any RTL folder and core period: make -f tb/unit/cam_reset/Makefile chosen RTL_DIR=DIR PERIOD_NS=0.94
RTL_DIR = rtl
PERIOD_NS = 0.94

# RTL before the partition's held values were mended, on which unit-bad expects the bench to fail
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

VARIANTS = release grade
FAULTY_VARIANTS = faulty_release faulty_grade

.PHONY: unit unit-four-state unit-verilator chosen unit-bad FORCE
.SECONDARY:
unit: unit-four-state unit-verilator

unit-four-state: $(VARIANTS:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(VARIANTS:%=$(UNIT_BUILD)/%.verilator.log)

chosen: $(UNIT_BUILD)/chosen.four_state.log $(UNIT_BUILD)/chosen.verilator.log

unit-bad: $(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.four_state.bad) $(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.verilator.bad)

# file lists
$(UNIT_BUILD)/%.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '--timescale 1ns/1ps' $(MODELS) $(addprefix $(rtl_$*)/,$(RTL_FILES)) $(UNIT_DIR)/$(BENCH).sv > $@

$(FAULTY_VARIANTS:%=$(UNIT_BUILD)/%.f): $(UNIT_BUILD)/faulty/ready

$(UNIT_BUILD)/faulty/ready: $(FAULTY_PATCH) $(addprefix rtl/,$(RTL_FILES)) $(addprefix grade_1200/rtl/,$(RTL_FILES))
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/grade_1200/rtl
	cp $(addprefix rtl/,$(RTL_FILES)) $(@D)/rtl/
	cp $(addprefix grade_1200/rtl/,$(RTL_FILES)) $(@D)/grade_1200/rtl/
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(FAULTY_PATCH)
	@touch $@

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: $(UNIT_BUILD)/%.f FORCE
	$(call simulate,$<,$(BENCH),+period_ns=$(period_$*) $(FAULT),$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/verilator/%/V$(BENCH): $(UNIT_BUILD)/%.f FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH) -Mdir $(@D) -f $< \
		> $(UNIT_BUILD)/verilator/$*.build.log 2>&1 || { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }

$(UNIT_BUILD)/%.verilator.log: $(UNIT_BUILD)/verilator/%/V$(BENCH) FORCE
	$< +period_ns=$(period_$*) $(FAULT) > $@ 2>&1 && grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }

# The faulty RTL must fail both the read after the reset and the capture check, and nothing else may end the run.
expect_failure = test $$? -ne 0 && ! grep -q 'BENCH PASS' $(1) && grep -q 'register 02 reads 00000000, expected 00000080' $(1) \
	&& grep -q 'BIST_FAIL captured' $(1) && grep -q 'counters captured' $(1) \
	|| { echo 'the faulty RTL was not caught'; tail -20 $(1); exit 1; }

$(UNIT_BUILD)/%.four_state.bad: $(UNIT_BUILD)/%.f FORCE
	$(call simulate_probe,$<,$(BENCH),+period_ns=$(period_$*) $(FAULT),$@.log); $(call expect_failure,$@.log)
	@grep '^ERROR' $@.log > $@

$(UNIT_BUILD)/%.verilator.bad: $(UNIT_BUILD)/verilator/%/V$(BENCH) FORCE
	$< +period_ns=$(period_$*) $(FAULT) > $@.log 2>&1; $(call expect_failure,$@.log)
	@grep '^ERROR' $@.log > $@
