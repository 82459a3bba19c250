# run from the project root: make -f grade_1200/tb/Makefile
include tools/tools.mk
include tools/grade_1200.mk

UNIT_DIR = grade_1200/tb
UNIT_BUILD ?= build/grade_1200/unit_stream_slice
BENCH = tb_stream_slice
FILE_LIST = $(UNIT_DIR)/$(BENCH).f
WIDTHS = 1 73
TESTS = backpressure throughput reset
START_STATES = 5 13
SEED ?= 1

# every test at each width, and the reset test from random start states
RUNS = $(foreach width,$(WIDTHS),$(TESTS:%=%_width$(width)) $(START_STATES:%=random%_width$(width)))

width = $(lastword $(subst _width, ,$(1)))
test = $(if $(filter random%,$(1)),reset,$(firstword $(subst _width, ,$(1))))
start_state = $(patsubst random%,%,$(filter random%,$(firstword $(subst _width, ,$(1)))))

.PHONY: unit unit-four-state unit-verilator FORCE
unit: unit-four-state unit-verilator

unit-four-state: $(RUNS:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(RUNS:%=$(UNIT_BUILD)/%.verilator.log)

# four-state simulator, the slice alone in two states from a random start where asked
$(UNIT_BUILD)/%.four_state.log: FORCE
	@mkdir -p $(UNIT_BUILD)
	$(call simulate,$(FILE_LIST),$(BENCH),-GWIDTH=$(call width,$*) \
		$(if $(call start_state,$*),$(call random_start,$(call start_state,$*),trk_stream_slice)) \
		+test=$(call test,$*) +seed=$(SEED),$@)

# two-state, as sign-off runs benches, with random register contents where asked
$(UNIT_BUILD)/verilator/width%/V$(BENCH): FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing --assert -Wno-fatal -j 4 --x-assign unique --x-initial unique \
		--top-module $(BENCH) -GWIDTH=$* -Mdir $(UNIT_BUILD)/verilator/width$* -f $(FILE_LIST) \
		> $(UNIT_BUILD)/verilator/width$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/width$*.build.log; exit 1; }

.SECONDEXPANSION:
$(UNIT_BUILD)/%.verilator.log: $(UNIT_BUILD)/verilator/width$$(call width,$$*)/V$(BENCH) FORCE
	$< +test=$(call test,$*) +seed=$(SEED) \
		$(if $(call start_state,$*),+verilator+rand+reset+2 +verilator+seed+$(call start_state,$*)) \
		> $@ 2>&1 && grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }
