# release 2.0: the 1.2 GHz speed grade, trk_cam_1200 and seoul_trk_1200
# Its RTL, constraints, flow scripts and settings live in grade_1200/ and build in build/grade_1200/.
# The bench is release 1.1's, from the patched copy that eco/eco.mk makes, run at the grade's period.

include tools/grade_1200.mk

GRADE := grade_1200
GRADE_BUILD := build/grade_1200
GRADE_PERIOD_NS := 0.833
GRADE_LEVELS := trk_cam seoul_trk
GRADE_DESIGNS := $(foreach level,$(GRADE_LEVELS),$(GRADE_BUILD)/$(level)_1200.json)

# the top is synthesized and laid out against the grade's own partition views, from the routed partition;
# CI's early checks take them from the partition's clock-tree stage (GRADE_VIEW_FROM=4_cts), which saves its route
GRADE_VIEW_FROM ?= 6_final
GRADE_PARTITION_LIB ?= $(GRADE_BUILD)/trk_cam/views/trk_cam_slow.lib

.PHONY: grade-designs grade-synth grade-sim grade-check-targets grade-units grade-ci-function grade-ci-early

# design files: the grade's RTL with release 1.1's bench and test cases
$(GRADE_BUILD)/%_1200.json: designs/%.json $(GRADE)/design.py scripts/design_files.py $(ECO_SRC)/ready $(wildcard $(GRADE)/rtl/*.sv)
	python3 $(GRADE)/design.py $< $@ $(ECO_SRC) $(GRADE_PERIOD_NS)

grade-designs: $(GRADE_DESIGNS)

grade_rtl = $(shell python3 scripts/design_files.py get $(GRADE_BUILD)/$(1)_1200.json files)

# synthesis
grade_synth_inputs = tools/synth_grade_1200.tcl tools/grade_1200.mk tools/tools.mk flow/kit.tcl $(GRADE)/constraints/$(1)_func.sdc \
	$(GRADE_BUILD)/$(1)_1200.json $(call grade_rtl,$(1))

$(GRADE_BUILD)/trk_cam/synth/inputs.sig: $(GRADE_BUILD)/trk_cam_1200.json FORCE
	@scripts/stamp $@ $(call grade_synth_inputs,trk_cam)

$(GRADE_BUILD)/seoul_trk/synth/inputs.sig: $(GRADE_BUILD)/seoul_trk_1200.json FORCE | $(GRADE_PARTITION_LIB)
	@scripts/stamp $@ $(call grade_synth_inputs,seoul_trk) $(GRADE_PARTITION_LIB)

$(GRADE_BUILD)/%/synth/netlist.v: $(GRADE_BUILD)/%/synth/inputs.sig
	rm -f $@
	$(call synthesize_grade,$*,$(@D),$(GRADE)/constraints/$*_func.sdc,$(if $(filter seoul_trk,$*),$(GRADE_PARTITION_LIB)),$(call grade_rtl,$*))

grade-synth: $(foreach level,$(GRADE_LEVELS),$(GRADE_BUILD)/$(level)/synth/netlist.v)

# bench runs on the grade's RTL at its period
grade-sim: $(GRADE_BUILD)/seoul_trk_1200.json
	@mkdir -p $(GRADE_BUILD)/sim
	@{ python3 scripts/design_files.py get $< files; ls tb/models/*.v $(KIT_CELL_MODELS); \
	  python3 scripts/design_files.py get $< bench.files; } > $(GRADE_BUILD)/sim/files.f
	@python3 scripts/design_files.py get $< bench.plusargs | while read -r run; do \
		log=$(GRADE_BUILD)/sim/$$(echo "$$run" | sed 's/ +cases=.*//' | tr -c 'A-Za-z0-9=.,\n' '_').log; \
		echo "$$run"; \
		$(call simulate,$(GRADE_BUILD)/sim/files.f,$(BENCH_TOP),$$run +period_ns=$(GRADE_PERIOD_NS),$$log) || exit 1; \
	done
include grade_1200/flow.mk

# cell counts against 1.5 times the planned sizes, and the SLVT share of the latest layout netlist
GRADE_TARGET_STAGE ?= 3_place

grade-check-targets: $(foreach level,$(GRADE_LEVELS),$(GRADE_BUILD)/$(level)/synth/netlist.v $(GRADE_BUILD)/$(level)/$(GRADE_TARGET_STAGE).v)
	status=0; $(foreach level,$(GRADE_LEVELS),python3 scripts/check_targets.py --level $(level) \
		--synth-results $(GRADE_BUILD)/$(level)/synth/results.txt --netlist $(GRADE_BUILD)/$(level)/$(GRADE_TARGET_STAGE).v || status=1;) exit $$status

# unit bench of the register slice, in both simulators
grade-units:
	$(MAKE) -f $(GRADE)/tb/Makefile unit

# continuous integration: lock, design and bench at the grade's period, and the early constraint checks
# of the partition's first placement and of the top's synthesized netlist
# The partition is tested where it stands, in the top's bench, so the bench runs once, under the top.
grade-ci-function: $(GRADE_DESIGNS)
	signoff run signoff/trk_cam_1200.toml -j $(CI_CORES) --only lock,design --out build/signoff/trk_cam_1200.ci
	signoff run signoff/seoul_trk_1200.toml -j $(CI_CORES) --only lock,design,bench --out build/signoff/seoul_trk_1200.ci

grade-ci-early: $(GRADE_BUILD)/trk_cam/3_place_gp.def $(GRADE_BUILD)/seoul_trk/synth/netlist.v $(GRADE_PARTITION_VIEWS)
	signoff run signoff/trk_cam_1200.toml --early $(GRADE_BUILD)/trk_cam/3_place_gp.def
	signoff run signoff/seoul_trk_1200.toml --early $(GRADE_BUILD)/seoul_trk/synth/netlist.v

# the speed grade's layout as make builds it from this tree, against the manifest of its signed-off build
# grade_1200/build.sha256 was written by 'make grade-manifest' on release 2.1's layout, that of 5fb8531
# (runs/mend_release_1_3.rst).
GRADE_MANIFEST := $(GRADE)/build.sha256
GRADE_MANIFEST_FILES := $(foreach level,$(GRADE_LEVELS),$(foreach file,gds def v spef,$(GRADE_BUILD)/$(level)/6_final.$(file))) \
	$(foreach level,$(GRADE_LEVELS),$(GRADE_BUILD)/$(level)/synth/netlist.v)

.PHONY: grade-manifest check-grade-1200 check-grade-1200-bad
grade-manifest: $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_BUILD)/seoul_trk/6_final.gds
	sha256sum $(GRADE_MANIFEST_FILES) > $(GRADE_MANIFEST)

check-grade-1200: $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_BUILD)/seoul_trk/6_final.gds
	sha256sum --strict -c $(GRADE_MANIFEST)

# the same check must fail on a manifest whose top DEF sum differs in its last digit
check-grade-1200-bad: check-grade-1200
	@mkdir -p build/checks
	python3 -c "lines = open('$(GRADE_MANIFEST)').read().splitlines(); \
	  lines = [l[:63] + ('1' if l[63] == '0' else '0') + l[64:] if l.endswith('seoul_trk/6_final.def') else l for l in lines]; \
	  print('\\n'.join(lines))" > build/checks/grade_1200_changed.sha256
	! sha256sum --strict -c build/checks/grade_1200_changed.sha256

# release 2.0's hand-off, as release 1.2's (doc/integration.rst, Hand-off), from the speed grade's routed levels,
# their views (one corner a session) and the IR maps of make grade-ir-stacked
GRADE_HANDOFF := build/handoff_grade_1200
GRADE_HANDOFF_VIEWS := $(GRADE_VIEWS)/trk_cam.lef $(foreach corner,slow typical fast,$(GRADE_VIEWS)/trk_cam_$(corner).lib) \
	$(GRADE_TOP_VIEWS)/seoul_trk.lef $(foreach corner,slow typical fast,$(GRADE_TOP_VIEWS)/seoul_trk_$(corner).lib)

.PHONY: grade-handoff
grade-handoff: $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_BUILD)/seoul_trk/6_final.gds $(GRADE_HANDOFF_VIEWS) grade-ir-stacked
	@rm -rf $(GRADE_HANDOFF) && mkdir -p $(GRADE_HANDOFF)/constraints $(GRADE_HANDOFF)/ir_maps
	$(foreach level,$(GRADE_LEVELS),$(foreach file,gds v spef,cp $(GRADE_BUILD)/$(level)/6_final.$(file) $(GRADE_HANDOFF)/$(level).$(file) &&)) true
	cp $(GRADE_HANDOFF_VIEWS) $(GRADE_HANDOFF)/
	cp $(foreach level,$(GRADE_LEVELS),$(GRADE)/constraints/$(level)_func.sdc $(GRADE)/constraints/$(level)_shift.sdc) $(GRADE_HANDOFF)/constraints/
	cp $(GRADE_IR_MAPS_BUILD)/*.png $(GRADE_HANDOFF)/ir_maps/
	@cd $(GRADE_HANDOFF) && find . -type f | sort | xargs sha256sum > $(abspath $(GRADE_HANDOFF)).sums && mv $(abspath $(GRADE_HANDOFF)).sums SHA256SUMS
	@scripts/check_manifest.sh $(GRADE_HANDOFF) && cat $(GRADE_HANDOFF)/SHA256SUMS

# The bench's rule that a ready falls only after a transfer while the core enters reset is stricter than the
# interface. A copy of the bench with a directed run (grade_1200/tb/reset_after_last.diff) resets the core 0 to 5
# cycles after a frame's last beat on each camera, on the speed grade and on release 1.1, and its table must equal
# grade_1200/tb/reset_after_last.expected, which holds the failures of both.
GRADE_PROBE := $(GRADE_BUILD)/probe_reset
probe_runs = grade:0.833:held_low grade:0.833:next_frame release_1_1:0.94:held_low release_1_1:0.94:next_frame

.PHONY: grade-probe-reset grade-probe-reset-bad
grade-probe-reset: $(GRADE_BUILD)/seoul_trk_1200.json $(ECO_DESIGN)
	@rm -rf $(GRADE_PROBE) && mkdir -p $(GRADE_PROBE)
	cp $(ECO_SRC)/tb/tb_seoul_trk.sv $(GRADE_PROBE)/tb_seoul_trk.sv
	patch -s $(GRADE_PROBE)/tb_seoul_trk.sv $(GRADE)/tb/reset_after_last.diff
	@for design in grade:$(GRADE_BUILD)/seoul_trk_1200.json release_1_1:$(ECO_DESIGN); do \
	  { python3 scripts/design_files.py get $${design#*:} files; ls tb/models/*.v $(KIT_CELL_MODELS); \
	    echo $(GRADE_PROBE)/tb_seoul_trk.sv; } > $(GRADE_PROBE)/$${design%%:*}.f; done
	@for run in $(probe_runs); do \
	  rtl=$${run%%:*}; period=$$(echo $$run | cut -d: -f2); source=$${run##*:}; \
	  echo "probe: $$rtl $$source"; \
	  $(call simulate_probe,$(GRADE_PROBE)/$$rtl.f,$(BENCH_TOP),+test=reset_after_last $$([ $$source = next_frame ] && echo +next_frame) \
	    +cases=$(ECO_SRC)/tests/cases +period_ns=$$period,$(GRADE_PROBE)/$${rtl}_$$source.log); \
	done
	python3 $(GRADE)/scripts/reset_probe_table.py $(foreach run,$(probe_runs),$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run)))=$(GRADE_PROBE)/$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run))).log) \
	  > $(GRADE_PROBE)/table.txt
	diff $(GRADE)/tb/reset_after_last.expected $(GRADE_PROBE)/table.txt
	@echo "probe: the table equals grade_1200/tb/reset_after_last.expected"

# a run cut after its first camera, and a table with one case changed, must both fail
grade-probe-reset-bad: grade-probe-reset
	@awk '/^CASE camera 1 offset 0/ { exit } { print }' $(GRADE_PROBE)/grade_held_low.log > $(GRADE_PROBE)/cut.log
	@if python3 $(GRADE)/scripts/reset_probe_table.py cut=$(GRADE_PROBE)/cut.log > $(GRADE_PROBE)/cut.txt 2>&1; then \
	  echo "probe table passed a cut run"; exit 1; fi
	@grep -m1 'FAIL .*have no CASE line' $(GRADE_PROBE)/cut.txt
	@sed '3s/fail at reset edge 3/pass/' $(GRADE_PROBE)/table.txt > $(GRADE_PROBE)/changed.txt
	@if diff -q $(GRADE)/tb/reset_after_last.expected $(GRADE_PROBE)/changed.txt > /dev/null; then \
	  echo "probe: a changed table compared equal"; exit 1; fi
	@echo "probe: the cut run and the changed table failed, as they must"
