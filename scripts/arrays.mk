# power, glitches and registering of the multiply arrays
# This file is included at the end of the Makefile, because its prerequisites take the RTL lists from there.
.PHONY: array-power array-registering array-glitch

ARRAYS_BUILD = build/arrays
SIGNOFF_DIRS ?= build/signoff/trk_cam build/signoff/seoul_trk

# power of the arrays, from the sign-off folder of each level (named after the level, or the level and its release's suffix)
array-power:
	@mkdir -p $(ARRAYS_BUILD)
	@for folder in $(SIGNOFF_DIRS); do \
		run=$$(basename $$folder); level=$${run%_eco}; level=$${level%_vt}; \
		test -d $$folder || { echo "array-power: $$folder is missing, run make signoff"; exit 1; }; \
		python3 scripts/array_power.py --level $$level $$folder > $(ARRAYS_BUILD)/power_$$run.txt 2>&1 \
			|| { cat $(ARRAYS_BUILD)/power_$$run.txt; rm -f $(ARRAYS_BUILD)/power_$$run.txt; exit 1; }; \
		cat $(ARRAYS_BUILD)/power_$$run.txt; \
	done

# Registering, from the final netlists, which are read as they stand and never rebuilt from here.
# REGISTERING_BUILD can name the build folder of an earlier run.
REGISTERING_BUILD ?= build
KIT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGISTERING_MACROS_trk_cam = $(KIT_NLDM)/fakeram_256x128.lib
REGISTERING_MACROS_seoul_trk = $(KIT_NLDM)/fakeram7_2048x39.lib $(REGISTERING_BUILD)/trk_cam/views/trk_cam_typical.lib

array-registering:
	@mkdir -p $(ARRAYS_BUILD)
	@$(foreach level,$(LEVELS),for file in $(REGISTERING_BUILD)/$(level)/6_final.v $(REGISTERING_MACROS_$(level)); do \
		test -s $$file || { echo "array-registering: $$file is missing, run make flow"; exit 1; }; done && \
		python3 scripts/array_registering.py --level $(level) $(addprefix --macro ,$(REGISTERING_MACROS_$(level))) \
			$(REGISTERING_BUILD)/$(level)/6_final.v > $(ARRAYS_BUILD)/registering_$(level).txt 2>&1 \
		|| { cat $(ARRAYS_BUILD)/registering_$(level).txt; rm -f $(ARRAYS_BUILD)/registering_$(level).txt; exit 1; } && \
		cat $(ARRAYS_BUILD)/registering_$(level).txt &&) true

# glitches of one warp multiplier (u_warp.rotate[0].u_first of lane 0 in u_cam0)
GLITCH_TOP = first_array
GLITCH_BENCH = tb_array_glitch
GLITCH_SDC = constraints/array_first.sdc
GLITCH_RTL = $(call rtl,trk_cam) tb/glitch/first_array.sv
# The count starts at the fourth rising edge of the bench clock, so the start from unknown values
# and the first two cycles of the window are left out. An earlier start moves the share by less
# than 0.1 point.
GLITCH_FROM_PS = 3290
CAPTURE = $(ARRAYS_BUILD)/capture
ARRAY_NETLIST = $(ARRAYS_BUILD)/$(GLITCH_TOP)/netlist.v
ARRAY_SDF = $(ARRAYS_BUILD)/$(GLITCH_TOP)/netlist.sdf

# inputs of the arrays in the workload run of the RTL testbench
$(CAPTURE)/array_inputs.txt: $(call rtl,seoul_trk) $(shell $(call design,seoul_trk,bench.files)) tb/glitch/tb_array_capture.sv
	@mkdir -p $(CAPTURE)
	@{ $(call design,seoul_trk,files); ls tb/models/*.v $(KIT_CELL_MODELS); $(call design,seoul_trk,bench.files); \
		echo tb/glitch/tb_array_capture.sv; } > $(CAPTURE)/files.f
	$(call simulate,$(CAPTURE)/files.f,$(BENCH_TOP),+test=workload +period_ns=$(PERIOD_NS) \
		+array_inputs=$@ +unit_inputs=$(CAPTURE)/unit_inputs.txt,$(CAPTURE)/run.log)
	@grep -q '^FIGURE power_from_ns' $(CAPTURE)/run.log && grep -q '^FIGURE power_to_ns' $(CAPTURE)/run.log \
		|| { echo "array-glitch: the workload run printed no power window"; rm -f $@; exit 1; }

# the array alone, synthesized as in the partition, and its SDF at TT
$(ARRAY_NETLIST): SYNTH_THREADS = 4
$(ARRAY_NETLIST): $(GLITCH_RTL) $(GLITCH_SDC) tools/synth_array.tcl tools/tools.mk flow/kit.tcl
	@mkdir -p $(@D)
	$(call synthesize_array,$(GLITCH_TOP),$(@D),$(GLITCH_SDC),$(GLITCH_RTL))

$(ARRAY_SDF): PNR_THREADS = 1
$(ARRAY_SDF): $(ARRAY_NETLIST) $(GLITCH_SDC) tools/array_sdf.tcl
	$(call array_sdf,$(GLITCH_TOP),$<,$(GLITCH_SDC),$@)

# The kit gives cell models for RVT only. The LVT cells behave alike, so their models are the
# RVT models under the LVT names.
GATE_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(ARRAYS_BUILD)/gates.f: $(ARRAY_NETLIST)
	@test -n "$(GATE_MODELS)" || { echo "array-glitch: no RVT cell models in the kit"; exit 1; }
	@mkdir -p $(ARRAYS_BUILD)/models
	@for model in $(GATE_MODELS); do \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(ARRAYS_BUILD)/models/$$(basename $$model | sed 's/_RVT_/_LVT_/'); \
	done
	@{ echo $(ARRAY_NETLIST); ls $(GATE_MODELS) $(ARRAYS_BUILD)/models/*.v; echo tb/glitch/$(GLITCH_BENCH).sv; } > $@

# both runs over the power window of the workload
glitch_window = +inputs=$(CAPTURE)/array_inputs.txt \
	+from_ns=$$(sed -n 's/^FIGURE power_from_ns //p' $(CAPTURE)/run.log) \
	+to_ns=$$(sed -n 's/^FIGURE power_to_ns //p' $(CAPTURE)/run.log)

$(ARRAYS_BUILD)/delayed.vcd: $(ARRAYS_BUILD)/gates.f $(ARRAY_SDF) $(CAPTURE)/array_inputs.txt tb/glitch/$(GLITCH_BENCH).sv
	$(call simulate_gates,$<,$(GLITCH_BENCH),$(ARRAY_SDF),$(glitch_window) +dump=$@,$(@:.vcd=.log))

$(ARRAYS_BUILD)/zero.vcd: $(ARRAYS_BUILD)/gates.f $(CAPTURE)/array_inputs.txt tb/glitch/$(GLITCH_BENCH).sv
	$(call simulate_gates,$<,$(GLITCH_BENCH),,$(glitch_window) +dump=$@,$(@:.vcd=.log))

$(ARRAYS_BUILD)/glitch.txt: $(ARRAYS_BUILD)/delayed.vcd $(ARRAYS_BUILD)/zero.vcd scripts/count_toggles.py
	@{ grep -E '^(cells|registers) ' $(ARRAYS_BUILD)/$(GLITCH_TOP)/results.txt; \
		grep -h '^CYCLES' $(ARRAYS_BUILD)/delayed.log $(ARRAYS_BUILD)/zero.log; \
		python3 scripts/count_toggles.py --delayed $(ARRAYS_BUILD)/delayed.vcd --zero $(ARRAYS_BUILD)/zero.vcd \
			--from-ps $(GLITCH_FROM_PS) --clock clk --ports a,b,negate,addend,sum,carry \
			--units $(CAPTURE)/unit_inputs.txt --window-ns \
			$$(sed -n 's/^FIGURE power_from_ns //p' $(CAPTURE)/run.log) \
			$$(sed -n 's/^FIGURE power_to_ns //p' $(CAPTURE)/run.log); } > $@.part \
		|| { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@

array-glitch: $(ARRAYS_BUILD)/glitch.txt
	@cat $<
