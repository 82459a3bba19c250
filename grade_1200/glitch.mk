# glitch power of the speed grade's multiply arrays on its routed levels, and the static drop with it
# The netlists, SDF, simulations and activity of each window come from the rules of scripts/glitch.mk in a
# sub-make with the grade's inputs. Its SDF rule reads the release's constraints, which give the same file
# as the grade's, since the period does not enter a delay. Its power rule would count the activity against
# the release's period, its tables know release 1.2's operand registers of a unit and its IR takes the
# release's bumps, so power, tables and IR are made here.
include tools/glitch_grade_1200.mk
.PHONY: grade-glitch-power grade-glitch-ir grade-glitch-bad

GRADE_GLITCH_BUILD ?= $(GRADE_BUILD)/glitch
GRADE_GLITCH_RUNS = $(GRADE_GLITCH_BUILD)/runs
GRADE_GLITCH_POWER = $(GRADE_GLITCH_BUILD)/power
GRADE_GLITCH_SIGNOFF_trk_cam ?= build/signoff/trk_cam_1200
GRADE_GLITCH_SIGNOFF_seoul_trk ?= build/signoff/seoul_trk_1200
GRADE_GLITCH_DESIGN_seoul_trk = $(GRADE_BUILD)/seoul_trk_1200.json
GRADE_GLITCH_SPEF_trk_cam = $(GRADE_GLITCH_SIGNOFF_trk_cam)/parasitics/TT.spef
GRADE_GLITCH_SPEF_seoul_trk = $(GRADE_GLITCH_SIGNOFF_seoul_trk)/parasitics/TT.spef
GRADE_GLITCH_MACROS_seoul_trk = $(GRADE_VIEWS)/trk_cam_typical.lib

# Sign-off's power window at 833 ps, which the bench prints. The units are idle in it, and are measured
# in the pose update 500 cycles after its start and in the next keyframe's Jacobian rows 3,000 cycles after.
GRADE_GLITCH_WINDOW ?= 28836.70:29128.25
GRADE_GLITCH_UNIT_WINDOWS ?= update=29253.20:29336.50 keyframe=31335.70:31627.25
GRADE_GLITCH_UNITS = $(foreach window,$(GRADE_GLITCH_UNIT_WINDOWS),$(firstword $(subst =, ,$(window))))
grade_glitch_span = $(if $(filter workload,$(1)),$(GRADE_GLITCH_WINDOW),$(lastword $(subst =, ,$(filter $(1)=%,$(GRADE_GLITCH_UNIT_WINDOWS)))))

GRADE_GLITCH_VARIABLES = GRADE_GLITCH_INNER=1 GLITCH_BUILD=$(GRADE_GLITCH_RUNS) PERIOD_NS=$(GRADE_PERIOD_NS) \
	GLITCH_PARTITION_BUILD=$(GRADE_BUILD)/trk_cam GLITCH_TOP_BUILD=$(GRADE_BUILD)/seoul_trk \
	GLITCH_SIGNOFF_trk_cam=$(GRADE_GLITCH_SIGNOFF_trk_cam) GLITCH_SIGNOFF_seoul_trk=$(GRADE_GLITCH_SIGNOFF_seoul_trk) \
	GLITCH_DESIGN_trk_cam=$(GRADE_BUILD)/trk_cam_1200.json GLITCH_DESIGN_seoul_trk=$(GRADE_GLITCH_DESIGN_seoul_trk) \
	GLITCH_WINDOW=$(GRADE_GLITCH_WINDOW) 'GLITCH_UNIT_WINDOWS=$(GRADE_GLITCH_UNIT_WINDOWS)'

# the sub-make reads scripts/glitch.mk's rules alone
ifndef GRADE_GLITCH_INNER

# A level is run only once its sign-off has finished, since its SDF and power start from sign-off's files.
# A top run whose levels check failed counts none of the partitions' power, so it is refused.
# $(call grade_glitch_levels,REPORT,LEVEL)
grade_glitch_levels = python3 -c "import json, sys; checks = json.load(open(sys.argv[1]))['checks']; \
	  status = checks['levels']['status'] if 'levels' in checks else 'absent'; \
	  bad = sys.argv[2] == 'seoul_trk' and status != 'pass'; \
	  print('glitch: %s has levels %s, so its power counts no partition' % (sys.argv[1], status)) if bad else None; \
	  sys.exit(bad)" $(1) $(2)
grade_glitch_signed_off = test -s $(GRADE_GLITCH_SIGNOFF_$(1))/report.json \
	|| { echo "glitch: $(GRADE_GLITCH_SIGNOFF_$(1)) has no report.json, so its sign-off has not finished"; exit 1; }; \
	$(call grade_glitch_levels,$(GRADE_GLITCH_SIGNOFF_$(1))/report.json,$(1))
grade_glitch_activity = $(foreach window,$(2),$(GRADE_GLITCH_RUNS)/$(1)/$(window)/activity.txt)

$(call grade_glitch_activity,trk_cam,workload) &: FORCE
	@$(call grade_glitch_signed_off,trk_cam)
	+$(MAKE) --no-print-directory -f Makefile $(GRADE_GLITCH_VARIABLES) $(call grade_glitch_activity,trk_cam,workload)

$(call grade_glitch_activity,seoul_trk,workload $(GRADE_GLITCH_UNITS)) &: FORCE
	@$(call grade_glitch_signed_off,seoul_trk)
	+$(MAKE) --no-print-directory -f Makefile $(GRADE_GLITCH_VARIABLES) $(call grade_glitch_activity,seoul_trk,workload $(GRADE_GLITCH_UNITS))

# power of each instance at TT with the grade's constraints, whose period the activity is counted in
# $(call grade_glitch_window,LEVEL,WINDOW)
define grade_glitch_window
$(GRADE_GLITCH_POWER)/$(1)/$(2)/power_%.tsv: PNR_THREADS = 1
$(GRADE_GLITCH_POWER)/$(1)/$(2)/power_%.tsv: $(GRADE_GLITCH_RUNS)/$(1)/$(2)/activity.txt $(GRADE)/constraints/$(1)_func.sdc \
  tools/glitch_power.tcl
	@mkdir -p $$(@D)
	$$(call glitch_power,$(1),$(GRADE_GLITCH_RUNS)/$(1)/netlist.v,$(GRADE)/constraints/$(1)_func.sdc,$(GRADE_GLITCH_SPEF_$(1)),$(GRADE_GLITCH_MACROS_$(1)),$$(<D)/activity_$$*.txt,$$@)
endef
$(eval $(call grade_glitch_window,trk_cam,workload))
$(foreach window,workload $(GRADE_GLITCH_UNITS),$(eval $(call grade_glitch_window,seoul_trk,$(window))))

# array tables, with the grade's operand registers of a unit; the partition's figures go into the top's IR power
grade_glitch_table = python3 $(GRADE)/scripts/glitch_power.py --level $(1) --netlist $(GRADE_GLITCH_RUNS)/$(1)/netlist.v \
	--delayed $(GRADE_GLITCH_POWER)/$(1)/$(2)/power_delayed.tsv --zero $(GRADE_GLITCH_POWER)/$(1)/$(2)/power_zero.tsv \
	--signoff $(GRADE_GLITCH_SIGNOFF_$(1)) --limits signoff/$(1)_1200.limits.toml --window "$(2) $(call grade_glitch_span,$(2))" \
	--toggles $(GRADE_GLITCH_RUNS)/$(1)/$(2)/toggles.tsv
grade_glitch_tables = $(addprefix $(GRADE_GLITCH_POWER)/$(1)/$(2)/,power_delayed.tsv power_zero.tsv) $(GRADE)/scripts/glitch_power.py \
	scripts/glitch_power.py scripts/array_power.py

$(GRADE_GLITCH_BUILD)/power_trk_cam.txt: $(call grade_glitch_tables,trk_cam,workload)
	{ cat $(GRADE_GLITCH_RUNS)/trk_cam/workload/activity.txt && $(call grade_glitch_table,trk_cam,workload) \
		--ir-power $(GRADE_GLITCH_POWER)/trk_cam/ir_power.tsv --ir-power-signoff $(GRADE_GLITCH_POWER)/trk_cam/ir_power_signoff.tsv \
		--summary $(GRADE_GLITCH_POWER)/trk_cam/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

$(GRADE_GLITCH_BUILD)/power_seoul_trk.txt: $(call grade_glitch_tables,seoul_trk,workload) $(GRADE_GLITCH_BUILD)/power_trk_cam.txt
	{ cat $(GRADE_GLITCH_RUNS)/seoul_trk/workload/activity.txt && $(call grade_glitch_table,seoul_trk,workload) \
		--partition $(GRADE_GLITCH_POWER)/trk_cam/summary.json \
		--ir-power $(GRADE_GLITCH_POWER)/seoul_trk/ir_power.tsv --ir-power-signoff $(GRADE_GLITCH_POWER)/seoul_trk/ir_power_signoff.tsv \
		--summary $(GRADE_GLITCH_POWER)/seoul_trk/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

$(GRADE_GLITCH_POWER)/trk_cam/ir_power.tsv $(GRADE_GLITCH_POWER)/trk_cam/ir_power_signoff.tsv: $(GRADE_GLITCH_BUILD)/power_trk_cam.txt ;
$(GRADE_GLITCH_POWER)/seoul_trk/ir_power.tsv $(GRADE_GLITCH_POWER)/seoul_trk/ir_power_signoff.tsv: $(GRADE_GLITCH_BUILD)/power_seoul_trk.txt ;

$(GRADE_GLITCH_BUILD)/units_%.txt: $(call grade_glitch_tables,seoul_trk,%) $(GRADE_GLITCH_BUILD)/power_trk_cam.txt
	{ cat $(GRADE_GLITCH_RUNS)/seoul_trk/$*/activity.txt && $(call grade_glitch_table,seoul_trk,$*) \
		--partition $(GRADE_GLITCH_POWER)/trk_cam/summary.json; } > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

# the units' inputs in the RTL run of the grade, to show where they work
grade_glitch_design = python3 scripts/design_files.py get $(GRADE_GLITCH_DESIGN_seoul_trk) $(1)

$(GRADE_GLITCH_BUILD)/units/inputs.sig: FORCE
	@test -s $(GRADE_GLITCH_DESIGN_seoul_trk) || { echo "glitch: $(GRADE_GLITCH_DESIGN_seoul_trk) is missing"; exit 1; }
	@scripts/stamp $@ $(GRADE_GLITCH_DESIGN_seoul_trk) $$($(call grade_glitch_design,files)) $$($(call grade_glitch_design,bench.files))

$(GRADE_GLITCH_BUILD)/units/unit_inputs.txt: SIM_THREADS = 2
$(GRADE_GLITCH_BUILD)/units/unit_inputs.txt: $(GRADE_GLITCH_BUILD)/units/inputs.sig $(GRADE)/tb/glitch/tb_array_capture.sv
	@{ $(call grade_glitch_design,files); ls tb/models/*.v $(KIT_CELL_MODELS); $(call grade_glitch_design,bench.files); \
		echo $(GRADE)/tb/glitch/tb_array_capture.sv; } > $(@D)/files.f
	$(call simulate,$(@D)/files.f,$(BENCH_TOP),$$($(call grade_glitch_design,bench.plusargs) | grep -m1 '^+test=workload') \
		+period_ns=$(GRADE_PERIOD_NS) +array_inputs=$(@D)/array_inputs.txt +unit_inputs=$@,$(@D)/run.log)

$(GRADE_GLITCH_BUILD)/units.txt: $(GRADE_GLITCH_BUILD)/units/unit_inputs.txt scripts/glitch_units.py
	python3 scripts/glitch_units.py $< --windows workload=$(GRADE_GLITCH_WINDOW) $(GRADE_GLITCH_UNIT_WINDOWS) > $@.part \
		|| { cat $@.part; exit 1; }
	@mv $@.part $@

# the power tables of the unit windows stay for the record
.SECONDARY: $(foreach window,workload $(GRADE_GLITCH_UNITS),$(addprefix $(GRADE_GLITCH_POWER)/seoul_trk/$(window)/,power_delayed.tsv power_zero.tsv))

GRADE_GLITCH_TABLES = $(addprefix $(GRADE_GLITCH_BUILD)/,units.txt power_trk_cam.txt power_seoul_trk.txt \
	$(foreach window,$(GRADE_GLITCH_UNITS),units_$(window).txt))

grade-glitch-power: $(GRADE_GLITCH_TABLES)
	@cat $^

# IR at sign-off's power and with the glitch increase, in the grade's grid and bumps
# $(call grade_glitch_ir_run,RUN,LEVEL,POWER)
define grade_glitch_ir_run
$(GRADE_GLITCH_BUILD)/ir/$(1)/ir/VSS.voltage.csv: PNR_THREADS = 1
$(GRADE_GLITCH_BUILD)/ir/$(1)/ir/VSS.voltage.csv: $(3) tools/glitch_ir_grade_1200.tcl
	@mkdir -p $$(@D) $(GRADE_GLITCH_BUILD)/ir/$(1)/layout
	@ln -sfn $(abspath $(GRADE_BUILD)/$(2))/6_final.def $(GRADE_GLITCH_BUILD)/ir/$(1)/layout/final.def
	$$(call glitch_ir_grade,$(2),$(GRADE_BUILD)/$(2),$(GRADE_BUILD)/$(2)/6_final.odb,$(3),$$(@D))
endef
$(foreach level,trk_cam seoul_trk,$(eval $(call grade_glitch_ir_run,$(level),$(level),$(GRADE_GLITCH_POWER)/$(level)/ir_power.tsv)) \
	$(eval $(call grade_glitch_ir_run,$(level)_signoff,$(level),$(GRADE_GLITCH_POWER)/$(level)/ir_power_signoff.tsv)))

# Sign-off's own voltage files, the drop of each pin scaled by the method's increase at that pin.
$(GRADE_GLITCH_BUILD)/ir/%_anchored/ir/VSS.voltage.csv: $(GRADE_GLITCH_BUILD)/ir/%/ir/VSS.voltage.csv \
  $(GRADE_GLITCH_BUILD)/ir/%_signoff/ir/VSS.voltage.csv scripts/glitch_ir_scale.py
	@mkdir -p $(@D)
	python3 scripts/glitch_ir_scale.py --signoff $(GRADE_GLITCH_SIGNOFF_$*) --base $(GRADE_GLITCH_BUILD)/ir/$*_signoff \
		--glitch $(GRADE_GLITCH_BUILD)/ir/$* --out $(GRADE_GLITCH_BUILD)/ir/$*_anchored > $(@D)/scale.log || { cat $(@D)/scale.log; exit 1; }

# The maps find each level's limits by its release name, so the grade's limits are linked under those names.
GRADE_GLITCH_LIMITS = $(GRADE_GLITCH_BUILD)/limits

$(GRADE_GLITCH_LIMITS)/%.limits.toml: signoff/%_1200.limits.toml
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# The table is kept only when the maps pass, and the log holds the figures either way.
define grade_glitch_ir_table
$(GRADE_GLITCH_BUILD)/ir$(1).txt: $(GRADE_GLITCH_BUILD)/ir/seoul_trk$(1)/ir/VSS.voltage.csv $(GRADE_GLITCH_BUILD)/ir/trk_cam$(1)/ir/VSS.voltage.csv \
  $(GRADE_GLITCH_LIMITS)/trk_cam.limits.toml $(GRADE_GLITCH_LIMITS)/seoul_trk.limits.toml scripts/ir_maps.py
	@{ grep -h -E '^POWER|^V[DS][DS]: ' $(GRADE_GLITCH_BUILD)/ir/trk_cam$(1)/ir/*.log $(GRADE_GLITCH_BUILD)/ir/seoul_trk$(1)/ir/*.log; \
		$$(call ir_maps,--run $(GRADE_GLITCH_BUILD)/ir/seoul_trk$(1) --level seoul_trk --partition-run $(GRADE_GLITCH_BUILD)/ir/trk_cam$(1) \
		--partition-level trk_cam --limits-dir $(GRADE_GLITCH_LIMITS) --out $(GRADE_GLITCH_BUILD)/ir/maps$(1)); } > $$(@:.txt=.log) 2>&1; \
		status=$$$$?; cat $$(@:.txt=.log); test $$$$status = 0 && cp $$(@:.txt=.log) $$@
endef
$(eval $(call grade_glitch_ir_table,))
$(eval $(call grade_glitch_ir_table,_signoff))
$(eval $(call grade_glitch_ir_table,_anchored))

grade-glitch-ir: $(GRADE_GLITCH_BUILD)/ir_signoff.txt $(GRADE_GLITCH_BUILD)/ir.txt $(GRADE_GLITCH_BUILD)/ir_anchored.txt
	@grep -h -E '^(seoul_trk|trk_cam|stacked) .*(pass|FAIL)' $^

# Each check must fail on a doctored copy of its input, for its own reason. The late scan_en change lands
# in the middle of the power window, and the idle window is the power window, in which no unit issues.
GRADE_GLITCH_BAD = $(GRADE_GLITCH_BUILD)/bad
GRADE_GLITCH_CAM = $(GRADE_GLITCH_RUNS)/trk_cam
GRADE_GLITCH_TOP_ACTIVITY = $(GRADE_GLITCH_RUNS)/seoul_trk/workload/activity_delayed.txt
GRADE_GLITCH_LATE_PS = $(shell echo $(subst :, ,$(GRADE_GLITCH_WINDOW)) | awk '{ printf "%d", ($$1 + $$2) * 500 }')

grade-glitch-bad: PNR_THREADS = 1
grade-glitch-bad: $(GRADE_GLITCH_BUILD)/power_trk_cam.txt $(GRADE_GLITCH_BUILD)/units.txt $(GRADE_GLITCH_RUNS)/seoul_trk/workload/activity.txt \
  $(GRADE_GLITCH_BUILD)/ir/trk_cam/ir/VSS.voltage.csv $(GRADE_GLITCH_BUILD)/ir/trk_cam_signoff/ir/VSS.voltage.csv
	@rm -rf $(GRADE_GLITCH_BAD) && mkdir -p $(GRADE_GLITCH_BAD)
	@expect() { name=$$1; pattern=$$2; shift 2; \
		if "$$@" > $(GRADE_GLITCH_BAD)/$$name.log 2>&1; then echo "glitch-bad: the $$name copy passed"; exit 1; fi; \
		line=$$(grep -m1 -E "$$pattern" $(GRADE_GLITCH_BAD)/$$name.log) \
			|| { echo "glitch-bad: the $$name copy failed for another reason"; tail -3 $(GRADE_GLITCH_BAD)/$$name.log; exit 1; }; \
		echo "$$name: $$line"; }; \
	activity() { python3 scripts/glitch_activity.py --delayed $$1 --zero $$2 --windows $(GRADE_GLITCH_WINDOW) --clock core_clk \
		--period-ns $(GRADE_PERIOD_NS) --out $(GRADE_GLITCH_BAD)/activity; }; \
	table() { python3 $(GRADE)/scripts/glitch_power.py --level trk_cam --netlist $(GRADE_GLITCH_CAM)/netlist.v --delayed $$1 \
		--zero $(GRADE_GLITCH_POWER)/trk_cam/workload/power_zero.tsv --signoff $(GRADE_GLITCH_SIGNOFF_trk_cam) \
		--limits signoff/trk_cam_1200.limits.toml --window bad; }; \
	awk 'NR == 2000 { print "broken line" } { print }' $(GRADE_GLITCH_CAM)/delayed.vcd > $(GRADE_GLITCH_BAD)/unparsed.vcd; \
	expect vcd-unparsed 'FAIL .*unparsed line' activity $(GRADE_GLITCH_BAD)/unparsed.vcd $(GRADE_GLITCH_CAM)/zero.vcd; \
	head -n $$(( $$(wc -l < $(GRADE_GLITCH_CAM)/delayed.vcd) / 2 )) $(GRADE_GLITCH_CAM)/delayed.vcd > $(GRADE_GLITCH_BAD)/cut.vcd; \
	expect vcd-cut 'FAIL .*before the last window ends' activity $(GRADE_GLITCH_BAD)/cut.vcd $(GRADE_GLITCH_CAM)/zero.vcd; \
	expect vcd-missing 'FAIL .*No such file' activity $(GRADE_GLITCH_BAD)/none.vcd $(GRADE_GLITCH_CAM)/zero.vcd; \
	code=$$(awk '$$1 == "$$var" && $$5 == "scan_en" { print $$4; exit }' $(GRADE_GLITCH_CAM)/delayed.vcd); \
	awk -v code="$$code" '/^#/ && substr($$0, 2) + 0 > $(GRADE_GLITCH_LATE_PS) && !done { print; print "1" code; done = 1; next } { print }' \
		$(GRADE_GLITCH_CAM)/delayed.vcd > $(GRADE_GLITCH_BAD)/late.vcd; \
	expect vcd-late 'FAIL .*nets differ between the runs' activity $(GRADE_GLITCH_BAD)/late.vcd $(GRADE_GLITCH_CAM)/zero.vcd; \
	head -n 1 $(GRADE_GLITCH_POWER)/trk_cam/workload/power_delayed.tsv > $(GRADE_GLITCH_BAD)/empty.tsv; \
	expect power-empty 'FAIL .*holds no instance' table $(GRADE_GLITCH_BAD)/empty.tsv; \
	awk 'NR == 500 { print "broken\tline" } { print }' $(GRADE_GLITCH_POWER)/trk_cam/workload/power_delayed.tsv > $(GRADE_GLITCH_BAD)/unparsed.tsv; \
	expect power-unparsed 'FAIL .*unparsed line' table $(GRADE_GLITCH_BAD)/unparsed.tsv; \
	expect operands-release 'FAIL .*is named held_one' python3 $(GRADE)/scripts/glitch_power.py --level seoul_trk \
		--netlist $(VT_TOP)/6_final.v --delayed none --zero none --signoff none --limits none --window bad; \
	head -c 50000000 $(GRADE_GLITCH_CAM)/delays.sdf > $(GRADE_GLITCH_BAD)/cut.sdf; \
	expect sdf-cut 'FAIL .*(not closed|cut short)' python3 scripts/glitch_sdf.py --zero $(GRADE_GLITCH_BAD)/cut.sdf $(GRADE_GLITCH_BAD)/zero.sdf; \
	expect units-idle 'FAIL .*never issue' python3 scripts/glitch_units.py $(GRADE_GLITCH_BUILD)/units/unit_inputs.txt \
		--windows workload=$(GRADE_GLITCH_WINDOW) idle=$(GRADE_GLITCH_WINDOW); \
	timer() ( $(call glitch_power,trk_cam,$(GRADE_GLITCH_CAM)/netlist.v,$(GRADE)/constraints/trk_cam_func.sdc,$(GRADE_GLITCH_SPEF_trk_cam),,$(GRADE_GLITCH_TOP_ACTIVITY),$(GRADE_GLITCH_BAD)/timer.tsv) ); \
	expect timer-other-netlist 'nets of the activity are not in the netlist' timer; \
	mkdir -p $(GRADE_GLITCH_BAD)/ir_cut/ir; \
	head -c 1000000 $(GRADE_GLITCH_BUILD)/ir/trk_cam_signoff/ir/VDD.voltage.csv > $(GRADE_GLITCH_BAD)/ir_cut/ir/VDD.voltage.csv; \
	cp $(GRADE_GLITCH_BUILD)/ir/trk_cam_signoff/ir/VSS.voltage.csv $(GRADE_GLITCH_BAD)/ir_cut/ir/; \
	expect ir-cut 'FAIL .*cut short' python3 scripts/glitch_ir_scale.py --signoff $(GRADE_GLITCH_SIGNOFF_trk_cam) \
		--base $(GRADE_GLITCH_BAD)/ir_cut --glitch $(GRADE_GLITCH_BUILD)/ir/trk_cam --out $(GRADE_GLITCH_BAD)/ir_scaled; \
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['checks']['levels']['status'] = 'fail'; \
		json.dump(r, open(sys.argv[2], 'w'))" $(GRADE_GLITCH_SIGNOFF_seoul_trk)/report.json $(GRADE_GLITCH_BAD)/no_levels.json; \
	expect top-no-levels 'has levels fail' $(call grade_glitch_levels,$(GRADE_GLITCH_BAD)/no_levels.json,seoul_trk); \
	echo "glitch checks: every doctored copy failed for its own reason"

endif
