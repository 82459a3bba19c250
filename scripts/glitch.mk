# glitch power of the multiply arrays on the routed netlists, and the static drop with it
# This file is included after scripts/arrays.mk, eco/eco.mk and eco/vt.mk, whose variables it reads.
include tools/glitch.mk
.PHONY: glitch-power glitch-ir glitch-bad

GLITCH_BUILD ?= build/glitch

# routed levels, their sign-off folders (typical SPEF and power) and the top's release
GLITCH_PARTITION_BUILD ?= $(FLOW_BUILD)/trk_cam
GLITCH_TOP_BUILD ?= $(VT_TOP)
GLITCH_TOP_NETLIST ?= $(GLITCH_TOP_BUILD)/6_final.v
GLITCH_SIGNOFF_trk_cam ?= build/signoff/trk_cam
GLITCH_SIGNOFF_seoul_trk ?= $(VT_SIGNOFF)
GLITCH_DESIGN_trk_cam ?= designs/seoul_trk.json
GLITCH_DESIGN_seoul_trk ?= $(ECO_DESIGN)

# The power window is sign-off's, and the bench must print the same. The multiply-accumulate units
# are idle in it, so they are also measured in the pose update after it and in the next keyframe's
# Jacobian rows.
GLITCH_WINDOW = 31252.65:31581.65
GLITCH_UNIT_WINDOWS ?= update=31722.65:31816.65 keyframe=34072.65:34401.65

# harness and inputs of each level
GLITCH_SCOPE_trk_cam = tb_seoul_trk.dut.u_cam0.u_routed
GLITCH_SCOPE_seoul_trk = tb_seoul_trk.dut
GLITCH_CONFIG_trk_cam = glitch_cam_config
GLITCH_CONFIG_seoul_trk = glitch_top_config
GLITCH_HARNESS_trk_cam = tb/glitch/glitch_cam.sv tb/glitch/glitch_dump.sv tb/glitch/glitch_cam_config.sv
GLITCH_HARNESS_seoul_trk = tb/glitch/glitch_partition.sv tb/glitch/glitch_dump.sv tb/glitch/glitch_capture.sv \
	tb/glitch/glitch_top_config.sv
GLITCH_NETLIST_trk_cam = $(GLITCH_PARTITION_BUILD)/6_final.v
GLITCH_NETLIST_seoul_trk = $(GLITCH_TOP_NETLIST)
GLITCH_DATABASE_trk_cam = $(GLITCH_PARTITION_BUILD)
GLITCH_DATABASE_seoul_trk = $(GLITCH_TOP_BUILD)
GLITCH_MACROS_seoul_trk = $(GLITCH_PARTITION_BUILD)/views/trk_cam_typical.lib
GLITCH_WINDOWS_trk_cam = $(GLITCH_WINDOW)
GLITCH_WINDOWS_seoul_trk = $(subst $(space),$(comma),$(strip $(GLITCH_WINDOW) $(foreach window,$(GLITCH_UNIT_WINDOWS),$(lastword $(subst =, ,$(window))))))
GLITCH_LIMITS_trk_cam = signoff/trk_cam.limits.toml
GLITCH_LIMITS_seoul_trk = signoff/seoul_trk.limits.toml
comma = ,
space = $(subst ,, )

glitch_design = python3 scripts/design_files.py get $(GLITCH_DESIGN_$(1)) $(2)
glitch_bench_args = $$($(call glitch_design,$(1),bench.plusargs) | grep -m1 '^+test=workload') +period_ns=$(PERIOD_NS)

# The kit gives cell models for RVT only, at a precision of 10 ps. The copies take 1 ps, so that the
# SDF delays are not rounded, and serve the LVT and SLVT names too. Several of the kit's files define the
# same primitives: the LVT and SLVT copies of the sequential cells go without them, and the simulator was
# seen to refuse the copies when all of them went without.
$(GLITCH_BUILD)/models/ready: $(GATE_MODELS)
	@test -n "$(GATE_MODELS)" || { echo "glitch: no RVT cell models in the kit"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(GATE_MODELS); do \
		name=$$(basename $$model); \
		sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' $$model > $(@D)/$$name; \
		for flavour in L:LVT SL:SLVT; do \
			sed -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%%:*}/g" $$model \
				| awk -v sequential=$$(case $$name in *_SEQ_*) echo 1;; *) echo 0;; esac) \
					'sequential && /^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
				> $(@D)/$$(echo $$name | sed "s/_RVT_/_$${flavour#*:}_/"); \
		done; \
	done
	@test $$(grep -c '^`timescale 1ns/1ps' $(@D)/*.v | awk -F: '{ total += $$2 } END { print total }') -gt 0
	@touch $@

# Per level: the routed netlist without its fill and tap cells, its SDF and the two runs. The routed
# results and sign-off files are read, never made from here, so their content is stamped instead.
define glitch_level
$(GLITCH_BUILD)/$(1)/inputs.sig: FORCE
	@for file in $(GLITCH_NETLIST_$(1)) $(GLITCH_SIGNOFF_$(1))/parasitics/TT.spef $(GLITCH_DESIGN_$(1)) $(GLITCH_MACROS_$(1)); do \
		test -s $$$$file || { echo "glitch: $$$$file is missing"; exit 1; }; done
	@scripts/stamp $$@ $(GLITCH_NETLIST_$(1)) $(GLITCH_SIGNOFF_$(1))/parasitics/TT.spef $(GLITCH_DESIGN_$(1)) $(GLITCH_MACROS_$(1))

$(GLITCH_BUILD)/$(1)/netlist.v: $(GLITCH_BUILD)/$(1)/inputs.sig
	grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$$$' $(GLITCH_NETLIST_$(1)) > $$@

$(GLITCH_BUILD)/$(1)/delays.sdf: PNR_THREADS = 1
$(GLITCH_BUILD)/$(1)/delays.sdf: $(GLITCH_BUILD)/$(1)/netlist.v constraints/$(1)_func.sdc tools/glitch_sdf.tcl
	$$(call glitch_sdf,$(1),$$<,constraints/$(1)_func.sdc,$(GLITCH_SIGNOFF_$(1))/parasitics/TT.spef,$(GLITCH_MACROS_$(1)),$$@)

$(GLITCH_BUILD)/$(1)/delayed.sdf: $(GLITCH_BUILD)/$(1)/delays.sdf scripts/glitch_sdf.py
	python3 scripts/glitch_sdf.py $(if $(filter seoul_trk,$(1)),--drop-celltype trk_cam) $$< $$@

$(GLITCH_BUILD)/$(1)/zero.sdf: $(GLITCH_BUILD)/$(1)/delays.sdf scripts/glitch_sdf.py
	python3 scripts/glitch_sdf.py --zero $(if $(filter seoul_trk,$(1)),--drop-celltype trk_cam) $$< $$@

$(GLITCH_BUILD)/$(1)/files.f: $(GLITCH_BUILD)/$(1)/netlist.v $(GLITCH_BUILD)/models/ready $(GLITCH_HARNESS_$(1))
	@{ $(call glitch_design,$(1),files); ls tb/models/*.v $(GLITCH_BUILD)/models/*.v; $(call glitch_design,$(1),bench.files); \
		echo $(GLITCH_HARNESS_$(1)); echo -work gates; echo $(GLITCH_BUILD)/$(1)/netlist.v; } > $$@

# the zero-delay run is the bench's, and it writes the inputs of the level for a replay
$(GLITCH_BUILD)/$(1)/zero.vcd: SIM_THREADS = 2
$(GLITCH_BUILD)/$(1)/zero.vcd: $(GLITCH_BUILD)/$(1)/files.f $(GLITCH_BUILD)/$(1)/zero.sdf
	$$(call simulate_glitch,$$<,$(GLITCH_CONFIG_$(1)),$(GLITCH_SCOPE_$(1)),$(GLITCH_BUILD)/$(1)/zero.sdf,\
		$$(call glitch_bench_args,$(1)) +glitch_windows=$$(GLITCH_WINDOWS_$(1)) +glitch_dump=$$@ \
		+glitch_capture=$(GLITCH_BUILD)/$(1)/inputs.txt,$$(@:.vcd=.log))
	@window=$$$$(sed -n 's/^FIGURE power_from_ns //p' $$(@:.vcd=.log)):$$$$(sed -n 's/^FIGURE power_to_ns //p' $$(@:.vcd=.log)); \
		test "$$$$window" = "$(GLITCH_WINDOW)" \
		|| { echo "glitch: the bench's power window is $$$$window, not $(GLITCH_WINDOW)"; rm -f $$@; exit 1; }
endef
$(foreach level,trk_cam seoul_trk,$(eval $(call glitch_level,$(level))))

# The partition's run with delays is a second bench run. The bench reacts to the top's ring port, whose
# crossings into the core clock land in other cycles once delays are in, and that moves its random record
# gaps, so the top's run with delays replays the inputs of its zero-delay run instead.
$(GLITCH_BUILD)/trk_cam/delayed.vcd: SIM_THREADS = 2
$(GLITCH_BUILD)/trk_cam/delayed.vcd: $(GLITCH_BUILD)/trk_cam/files.f $(GLITCH_BUILD)/trk_cam/delayed.sdf
	$(call simulate_glitch,$<,$(GLITCH_CONFIG_trk_cam),$(GLITCH_SCOPE_trk_cam),$(GLITCH_BUILD)/trk_cam/delayed.sdf,\
		$(call glitch_bench_args,trk_cam) +glitch_windows=$(GLITCH_WINDOWS_trk_cam) +glitch_dump=$@,$(@:.vcd=.log))

$(GLITCH_BUILD)/seoul_trk/replay.f: $(GLITCH_BUILD)/seoul_trk/files.f tb/glitch/glitch_replay.sv tb/glitch/glitch_replay_config.sv
	@{ $(call glitch_design,seoul_trk,files); ls tb/models/*.v $(GLITCH_BUILD)/models/*.v; \
		echo tb/glitch/glitch_partition.sv tb/glitch/glitch_dump.sv tb/glitch/glitch_replay.sv tb/glitch/glitch_replay_config.sv; \
		echo -work gates; echo $(GLITCH_BUILD)/seoul_trk/netlist.v; } > $@

$(GLITCH_BUILD)/seoul_trk/delayed.vcd: SIM_THREADS = 2
$(GLITCH_BUILD)/seoul_trk/delayed.vcd: $(GLITCH_BUILD)/seoul_trk/replay.f $(GLITCH_BUILD)/seoul_trk/delayed.sdf $(GLITCH_BUILD)/seoul_trk/zero.vcd
	$(call simulate_glitch,$<,glitch_replay_config,glitch_replay.dut,$(GLITCH_BUILD)/seoul_trk/delayed.sdf,\
		+define+GLITCH_REPLAY +glitch_replay=$(GLITCH_BUILD)/seoul_trk/inputs.txt \
		+glitch_windows=$(GLITCH_WINDOWS_seoul_trk) +glitch_dump=$@,$(@:.vcd=.log))

# activity and power of each window, with delays and at zero delay
# $(call glitch_window,LEVEL,NAME,FROM:TO)
define glitch_window
$(GLITCH_BUILD)/$(1)/$(2)/activity.txt: $(GLITCH_BUILD)/$(1)/delayed.vcd $(GLITCH_BUILD)/$(1)/zero.vcd scripts/glitch_activity.py
	@mkdir -p $$(@D)
	python3 scripts/glitch_activity.py --delayed $(GLITCH_BUILD)/$(1)/delayed.vcd --zero $(GLITCH_BUILD)/$(1)/zero.vcd \
		--windows $(3) --clock core_clk --period-ns $(PERIOD_NS) --out $$(@D) > $$@.part || { cat $$@.part; exit 1; }
	@mv $$@.part $$@

$(GLITCH_BUILD)/$(1)/$(2)/power_%.tsv: PNR_THREADS = 1
$(GLITCH_BUILD)/$(1)/$(2)/power_%.tsv: $(GLITCH_BUILD)/$(1)/$(2)/activity.txt tools/glitch_power.tcl
	$$(call glitch_power,$(1),$(GLITCH_BUILD)/$(1)/netlist.v,constraints/$(1)_func.sdc,$(GLITCH_SIGNOFF_$(1))/parasitics/TT.spef,\
		$(GLITCH_MACROS_$(1)),$$(@D)/activity_$$*.txt,$$@)
endef
$(eval $(call glitch_window,trk_cam,workload,$(GLITCH_WINDOW)))
$(eval $(call glitch_window,seoul_trk,workload,$(GLITCH_WINDOW)))
$(foreach window,$(GLITCH_UNIT_WINDOWS),$(eval $(call glitch_window,seoul_trk,$(firstword $(subst =, ,$(window))),$(lastword $(subst =, ,$(window))))))

# the runs and power tables stay for the checks and the record
.SECONDARY: $(foreach level,trk_cam seoul_trk,$(addprefix $(GLITCH_BUILD)/$(level)/,delayed.vcd zero.vcd)) \
	$(foreach run,trk_cam/workload seoul_trk/workload $(foreach window,$(GLITCH_UNIT_WINDOWS),seoul_trk/$(firstword $(subst =, ,$(window)))),\
		$(addprefix $(GLITCH_BUILD)/$(run)/,power_delayed.tsv power_zero.tsv))

# array tables; the partition's figures go into the top's IR power
glitch_table = python3 scripts/glitch_power.py --level $(1) --netlist $(GLITCH_BUILD)/$(1)/netlist.v \
	--delayed $(GLITCH_BUILD)/$(1)/$(2)/power_delayed.tsv --zero $(GLITCH_BUILD)/$(1)/$(2)/power_zero.tsv \
	--signoff $(GLITCH_SIGNOFF_$(1)) --limits $(GLITCH_LIMITS_$(1)) --window "$(2) $(3)" --toggles $(GLITCH_BUILD)/$(1)/$(2)/toggles.tsv

$(GLITCH_BUILD)/power_trk_cam.txt: $(addprefix $(GLITCH_BUILD)/trk_cam/workload/,power_delayed.tsv power_zero.tsv) scripts/glitch_power.py scripts/array_power.py
	{ cat $(GLITCH_BUILD)/trk_cam/workload/activity.txt && $(call glitch_table,trk_cam,workload,$(GLITCH_WINDOW)) \
		--ir-power $(GLITCH_BUILD)/trk_cam/ir_power.tsv --ir-power-signoff $(GLITCH_BUILD)/trk_cam/ir_power_signoff.tsv \
		--summary $(GLITCH_BUILD)/trk_cam/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

$(GLITCH_BUILD)/power_seoul_trk.txt: $(addprefix $(GLITCH_BUILD)/seoul_trk/workload/,power_delayed.tsv power_zero.tsv) \
  $(GLITCH_BUILD)/power_trk_cam.txt scripts/glitch_power.py scripts/array_power.py
	{ cat $(GLITCH_BUILD)/seoul_trk/workload/activity.txt && $(call glitch_table,seoul_trk,workload,$(GLITCH_WINDOW)) \
		--partition $(GLITCH_BUILD)/trk_cam/summary.json \
		--ir-power $(GLITCH_BUILD)/seoul_trk/ir_power.tsv --ir-power-signoff $(GLITCH_BUILD)/seoul_trk/ir_power_signoff.tsv \
		--summary $(GLITCH_BUILD)/seoul_trk/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

# the IR power of each instance comes with the level's table
$(GLITCH_BUILD)/trk_cam/ir_power.tsv $(GLITCH_BUILD)/trk_cam/ir_power_signoff.tsv: $(GLITCH_BUILD)/power_trk_cam.txt ;
$(GLITCH_BUILD)/seoul_trk/ir_power.tsv $(GLITCH_BUILD)/seoul_trk/ir_power_signoff.tsv: $(GLITCH_BUILD)/power_seoul_trk.txt ;

$(GLITCH_BUILD)/units_%.txt: $(addprefix $(GLITCH_BUILD)/seoul_trk/%/,power_delayed.tsv power_zero.tsv) scripts/glitch_power.py scripts/array_power.py
	{ cat $(GLITCH_BUILD)/seoul_trk/$*/activity.txt && $(call glitch_table,seoul_trk,$*,$(lastword $(subst =, ,$(filter $*=%,$(GLITCH_UNIT_WINDOWS))))) \
		--partition $(GLITCH_BUILD)/trk_cam/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

# the units' inputs in the RTL run of the top's release, to show where they work
$(GLITCH_BUILD)/units/unit_inputs.txt: SIM_THREADS = 2
$(GLITCH_BUILD)/units/unit_inputs.txt: $(GLITCH_BUILD)/seoul_trk/inputs.sig tb/glitch/tb_array_capture.sv
	@mkdir -p $(@D)
	@{ $(call glitch_design,seoul_trk,files); ls tb/models/*.v $(KIT_CELL_MODELS); $(call glitch_design,seoul_trk,bench.files); \
		echo tb/glitch/tb_array_capture.sv; } > $(@D)/files.f
	$(call simulate,$(@D)/files.f,$(BENCH_TOP),$(call glitch_bench_args,seoul_trk) \
		+array_inputs=$(@D)/array_inputs.txt +unit_inputs=$@,$(@D)/run.log)

$(GLITCH_BUILD)/units.txt: $(GLITCH_BUILD)/units/unit_inputs.txt scripts/glitch_units.py
	python3 scripts/glitch_units.py $< --windows workload=$(GLITCH_WINDOW) $(GLITCH_UNIT_WINDOWS) > $@.part \
		|| { cat $@.part; exit 1; }
	@mv $@.part $@

GLITCH_TABLES = $(addprefix $(GLITCH_BUILD)/,units.txt power_trk_cam.txt power_seoul_trk.txt \
	$(foreach window,$(GLITCH_UNIT_WINDOWS),units_$(firstword $(subst =, ,$(window))).txt))

glitch-power: $(GLITCH_TABLES)
	@cat $^

# IR at sign-off's power and with the glitch increase, drawn and judged by the IR maps script
# $(call glitch_ir_run,RUN,LEVEL,POWER)
define glitch_ir_run
$(GLITCH_BUILD)/ir/$(1)/ir/VSS.voltage.csv: PNR_THREADS = 1
$(GLITCH_BUILD)/ir/$(1)/ir/VSS.voltage.csv: $(3) tools/glitch_ir.tcl
	@mkdir -p $$(@D) $(GLITCH_BUILD)/ir/$(1)/layout
	@ln -sfn $(abspath $(GLITCH_DATABASE_$(2)))/6_final.def $(GLITCH_BUILD)/ir/$(1)/layout/final.def
	$$(call glitch_ir,$(2),$(GLITCH_DATABASE_$(2)),$(GLITCH_DATABASE_$(2))/6_final.odb,$(3),$$(@D))
endef
$(eval $(call glitch_ir_run,trk_cam,trk_cam,$(GLITCH_BUILD)/trk_cam/ir_power.tsv))
$(eval $(call glitch_ir_run,seoul_trk,seoul_trk,$(GLITCH_BUILD)/seoul_trk/ir_power.tsv))
$(eval $(call glitch_ir_run,trk_cam_signoff,trk_cam,$(GLITCH_BUILD)/trk_cam/ir_power_signoff.tsv))
$(eval $(call glitch_ir_run,seoul_trk_signoff,seoul_trk,$(GLITCH_BUILD)/seoul_trk/ir_power_signoff.tsv))

# The method reads other drops than sign-off's solver at the same power, so sign-off's own voltage files
# are also taken with the drop of each pin scaled by the method's increase at that pin.
$(GLITCH_BUILD)/ir/%_anchored/ir/VSS.voltage.csv: $(GLITCH_BUILD)/ir/%/ir/VSS.voltage.csv $(GLITCH_BUILD)/ir/%_signoff/ir/VSS.voltage.csv \
  scripts/glitch_ir_scale.py
	@mkdir -p $(@D)
	python3 scripts/glitch_ir_scale.py --signoff $(GLITCH_SIGNOFF_$*) --base $(GLITCH_BUILD)/ir/$*_signoff \
		--glitch $(GLITCH_BUILD)/ir/$* --out $(GLITCH_BUILD)/ir/$*_anchored > $(@D)/scale.log || { cat $(@D)/scale.log; exit 1; }

# $(call glitch_maps,SUFFIX)
glitch_maps = $(call ir_maps,--run $(GLITCH_BUILD)/ir/seoul_trk$(1) --level seoul_trk \
	--partition-run $(GLITCH_BUILD)/ir/trk_cam$(1) --partition-level trk_cam --out $(GLITCH_BUILD)/ir/maps$(1))

# The table is kept only when the maps pass, and the log holds the figures either way.
define glitch_ir_table
$(GLITCH_BUILD)/ir$(1).txt: $(GLITCH_BUILD)/ir/seoul_trk$(1)/ir/VSS.voltage.csv $(GLITCH_BUILD)/ir/trk_cam$(1)/ir/VSS.voltage.csv scripts/ir_maps.py
	@{ grep -h -E '^POWER|^V[DS][DS]: ' $(GLITCH_BUILD)/ir/trk_cam$(1)/ir/*.log $(GLITCH_BUILD)/ir/seoul_trk$(1)/ir/*.log; \
		$$(call glitch_maps,$(1)); } > $$(@:.txt=.log) 2>&1; status=$$$$?; cat $$(@:.txt=.log); \
		test $$$$status = 0 && cp $$(@:.txt=.log) $$@
endef
$(eval $(call glitch_ir_table,))
$(eval $(call glitch_ir_table,_signoff))
$(eval $(call glitch_ir_table,_anchored))

# The solve at sign-off's power sets the method beside sign-off, and both glitch solves are judged.
glitch-ir: $(GLITCH_BUILD)/ir_signoff.txt $(GLITCH_BUILD)/ir.txt $(GLITCH_BUILD)/ir_anchored.txt
	@grep -h -E '^(seoul_trk|trk_cam|stacked) .*(pass|FAIL)' $^

# Each check must fail on a doctored copy of its input, for its own reason.
GLITCH_BAD = $(GLITCH_BUILD)/bad
GLITCH_RUN = $(GLITCH_BUILD)/trk_cam
GLITCH_SPEF_trk_cam = $(GLITCH_SIGNOFF_trk_cam)/parasitics/TT.spef
GLITCH_TOP_ACTIVITY = $(GLITCH_BUILD)/seoul_trk/workload/activity_delayed.txt

glitch-bad: PNR_THREADS = 1
glitch-bad: $(GLITCH_TABLES) $(GLITCH_BUILD)/ir/trk_cam/ir/VSS.voltage.csv $(GLITCH_BUILD)/ir/trk_cam_signoff/ir/VSS.voltage.csv
	@rm -rf $(GLITCH_BAD) && mkdir -p $(GLITCH_BAD)
	@expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(GLITCH_BAD)/$$name.log 2>&1; then echo "glitch-bad: the $$name copy passed"; exit 1; fi; \
		line=$$(grep -m1 -E "$$pattern" $(GLITCH_BAD)/$$name.log) \
			|| { echo "glitch-bad: the $$name copy failed for another reason"; tail -3 $(GLITCH_BAD)/$$name.log; exit 1; }; \
		echo "$$name: $$line"; }; \
	activity() { python3 scripts/glitch_activity.py --delayed $$1 --zero $$2 --windows $(GLITCH_WINDOW) --clock core_clk \
		--period-ns $(PERIOD_NS) --out $(GLITCH_BAD)/activity; }; \
	table() { python3 scripts/glitch_power.py --level trk_cam --netlist $(GLITCH_RUN)/netlist.v --delayed $$1 \
		--zero $(GLITCH_RUN)/workload/power_zero.tsv --signoff $(GLITCH_SIGNOFF_trk_cam) --limits $(GLITCH_LIMITS_trk_cam) --window bad; }; \
	awk 'NR == 2000 { print "broken line" } { print }' $(GLITCH_RUN)/delayed.vcd > $(GLITCH_BAD)/unparsed.vcd; \
	expect vcd-unparsed 'FAIL .*unparsed line' activity $(GLITCH_BAD)/unparsed.vcd $(GLITCH_RUN)/zero.vcd; \
	head -n 3000000 $(GLITCH_RUN)/delayed.vcd > $(GLITCH_BAD)/cut.vcd; \
	expect vcd-cut 'FAIL .*before the last window ends' activity $(GLITCH_BAD)/cut.vcd $(GLITCH_RUN)/zero.vcd; \
	expect vcd-missing 'FAIL .*No such file' activity $(GLITCH_BAD)/none.vcd $(GLITCH_RUN)/zero.vcd; \
	code=$$(awk '$$1 == "$$var" && $$5 == "scan_en" { print $$4; exit }' $(GLITCH_RUN)/delayed.vcd); \
	awk -v code="$$code" '/^#/ && substr($$0, 2) + 0 > 31400000 && !done { print; print "1" code; done = 1; next } { print }' \
		$(GLITCH_RUN)/delayed.vcd > $(GLITCH_BAD)/late.vcd; \
	expect vcd-late 'FAIL .*nets differ between the runs' activity $(GLITCH_BAD)/late.vcd $(GLITCH_RUN)/zero.vcd; \
	head -n 1 $(GLITCH_RUN)/workload/power_delayed.tsv > $(GLITCH_BAD)/empty.tsv; \
	expect power-empty 'FAIL .*holds no instance' table $(GLITCH_BAD)/empty.tsv; \
	awk 'NR == 500 { print "broken\tline" } { print }' $(GLITCH_RUN)/workload/power_delayed.tsv > $(GLITCH_BAD)/unparsed.tsv; \
	expect power-unparsed 'FAIL .*unparsed line' table $(GLITCH_BAD)/unparsed.tsv; \
	head -c 50000000 $(GLITCH_RUN)/delays.sdf > $(GLITCH_BAD)/cut.sdf; \
	expect sdf-cut 'FAIL .*(not closed|cut short)' python3 scripts/glitch_sdf.py --zero $(GLITCH_BAD)/cut.sdf $(GLITCH_BAD)/zero.sdf; \
	expect units-idle 'FAIL .*never issue' python3 scripts/glitch_units.py $(GLITCH_BUILD)/units/unit_inputs.txt \
		--windows workload=$(GLITCH_WINDOW) idle=28500:28600; \
	timer() ( $(call glitch_power,trk_cam,$(GLITCH_RUN)/netlist.v,constraints/trk_cam_func.sdc,$(GLITCH_SPEF_trk_cam),,$(GLITCH_TOP_ACTIVITY),$(GLITCH_BAD)/timer.tsv) ); \
	expect timer-other-netlist 'nets of the activity are not in the netlist' timer; \
	mkdir -p $(GLITCH_BAD)/ir_cut/ir; \
	head -c 1000000 $(GLITCH_BUILD)/ir/trk_cam_signoff/ir/VDD.voltage.csv > $(GLITCH_BAD)/ir_cut/ir/VDD.voltage.csv; \
	cp $(GLITCH_BUILD)/ir/trk_cam_signoff/ir/VSS.voltage.csv $(GLITCH_BAD)/ir_cut/ir/; \
	expect ir-cut 'FAIL .*cut short' python3 scripts/glitch_ir_scale.py --signoff $(GLITCH_SIGNOFF_trk_cam) \
		--base $(GLITCH_BAD)/ir_cut --glitch $(GLITCH_BUILD)/ir/trk_cam --out $(GLITCH_BAD)/ir_scaled; \
	echo "glitch checks: every doctored copy failed for its own reason"

