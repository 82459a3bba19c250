# release 1.2: Vt recovery of release 1.1's routed top as a power ECO
# Only masters change, to the next higher flavour of the same footprint, so every cell, wire and fill
# shape of release 1.1 stays (runs/vt_release_1_2.rst). The flow's own Vt stage, settings, constraints
# and IR scripts are those that build releases 1.0 and 1.1, unchanged.

VT_BUILD := build/vt
VT_TOP := $(VT_BUILD)/seoul_trk
VT_START := $(ECO_TOP)/6_final.odb
VT_SETTINGS := $(SETTINGS_seoul_trk) flow/vt_eco/settings.tcl
VT_SDC_func := $(SDC_seoul_trk)
VT_SDC_shift := constraints/seoul_trk_shift.sdc
VT_SIGNOFF := build/signoff/seoul_trk_vt

.PHONY: vt-layout vt-gds vt-floors vt-floors-bad vt-unchanged vt-unchanged-bad vt-leakage vt-leakage-bad \
	vt-views vt-picture vt-checks check-release-1-1 check-release-1-1-bad handoff-vt

# sign-off's parasitics of release 1.1's routed top, one extraction that serves every corner; the
# swaps change no wire, so they serve release 1.2 as well
VT_PARASITICS_RUN := build/signoff/seoul_trk_eco.parasitics
VT_SPEF = $(VT_PARASITICS_RUN)/parasitics/$(1).spef
VT_SPEFS = $(foreach corner,SS FF TT,$(call VT_SPEF,$(corner)))

$(VT_BUILD)/parasitics.sig: $(ECO_TOP)/6_final.def signoff/seoul_trk_eco.toml FORCE
	$(stamp)
$(VT_SPEFS) &: $(VT_BUILD)/parasitics.sig | $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_TOP)/6_final.gds
	signoff run signoff/seoul_trk_eco.toml --only parasitics -j $(SIGNOFF_CORES) --out $(VT_PARASITICS_RUN) \
	  > $(VT_BUILD)/parasitics.log 2>&1 || { tail -20 $(VT_BUILD)/parasitics.log; exit 1; }
	@tail -1 $(VT_BUILD)/parasitics.log
	@for corner in SS FF TT; do test -s $(VT_PARASITICS_RUN)/parasitics/$$corner.spef \
	  || { echo "vt: sign-off wrote no $$corner parasitics"; exit 1; }; done

# $(call vt_stage,STAGE,SCRIPT,ENVIRONMENT)
define vt_stage
	@mkdir -p $(VT_TOP)/logs $(VT_TOP)/reports
	@ln -sfn $(abspath $(FLOW_BUILD)/trk_cam) $(VT_BUILD)/trk_cam
	@echo "vt: $(1)"
	@LEVEL=seoul_trk BUILD_DIR=$(VT_TOP) SDC=$(SDC_seoul_trk) $(3) \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" -o $(VT_TOP)/logs/$(1).time \
	  $(PNR) $(2) > $(VT_TOP)/logs/$(1).log 2>&1 \
	  || { tail -20 $(VT_TOP)/logs/$(1).log; exit 1; }
	@cat $(VT_TOP)/logs/$(1).time
endef

# $(call vt_measure,STAGE,DATABASE,CORNER,MODE,OUT)
vt_measure = $(call vt_stage,$(1),flow/vt_eco/vt.tcl,VT_STEP=measure VT_FROM=$(2) VT_CORNER=$(3) \
	SDC=$(VT_SDC_$(4)) VT_SPEF=$(call VT_SPEF,$(3)) VT_OUT=$(5))

VT_SCRIPT_INPUTS := flow/vt_eco/vt.tcl $(VT_SETTINGS) $(VT_SDC_func) $(VT_SDC_shift) $(VT_BUILD)/parasitics.sig

# each endpoint's slack before any swap: setup at SS, hold at FF in both modes; a stage starts once sign-off's
# parasitics are there, and runs again when their layout changes
$(VT_TOP)/start.sig: $(VT_SCRIPT_INPUTS) $(VT_START) FORCE | $(VT_SPEFS)
	$(stamp)
$(VT_TOP)/start_setup_func.txt: $(VT_TOP)/start.sig
	$(call vt_measure,start_setup_func,$(VT_START),SS,func,$@)
$(VT_TOP)/start_hold_%.txt: $(VT_TOP)/start.sig
	$(call vt_measure,start_hold_$*,$(VT_START),FF,$*,$@)

# the swaps by setup slack at SS, then hold at FF in func and in shift, each in a session of its own
$(VT_TOP)/1_setup.sig: $(VT_SCRIPT_INPUTS) $(VT_START) $(VT_TOP)/start_setup_func.txt FORCE | $(VT_SPEFS)
	$(stamp)
$(VT_TOP)/1_setup.odb: $(VT_TOP)/1_setup.sig
	$(call vt_stage,1_setup,flow/vt_eco/vt.tcl,VT_STEP=setup VT_FROM=$(VT_START) VT_CORNER=SS \
	  VT_SPEF=$(call VT_SPEF,SS) VT_START=$(VT_TOP)/start_setup_func.txt VT_TO=$@)

$(VT_TOP)/2_hold_func.sig: $(VT_SCRIPT_INPUTS) $(VT_TOP)/1_setup.odb $(VT_TOP)/start_hold_func.txt FORCE | $(VT_SPEFS)
	$(stamp)
$(VT_TOP)/2_hold_func.odb: $(VT_TOP)/2_hold_func.sig
	$(call vt_stage,2_hold_func,flow/vt_eco/vt.tcl,VT_STEP=hold VT_MODE=func VT_FROM=$(VT_TOP)/1_setup.odb \
	  VT_CORNER=FF SDC=$(VT_SDC_func) VT_SPEF=$(call VT_SPEF,FF) VT_START=$(VT_TOP)/start_hold_func.txt \
	  VT_SWAPS=$(VT_TOP)/vt_swaps_setup.tsv VT_SWAPS_OUT=$(VT_TOP)/vt_swaps_func.tsv VT_TO=$@)

$(VT_TOP)/3_hold_shift.sig: $(VT_SCRIPT_INPUTS) $(VT_TOP)/2_hold_func.odb $(VT_TOP)/start_hold_shift.txt FORCE | $(VT_SPEFS)
	$(stamp)
$(VT_TOP)/3_hold_shift.odb: $(VT_TOP)/3_hold_shift.sig
	$(call vt_stage,3_hold_shift,flow/vt_eco/vt.tcl,VT_STEP=hold VT_MODE=shift VT_FROM=$(VT_TOP)/2_hold_func.odb \
	  VT_CORNER=FF SDC=$(VT_SDC_shift) VT_SPEF=$(call VT_SPEF,FF) VT_START=$(VT_TOP)/start_hold_shift.txt \
	  VT_SWAPS=$(VT_TOP)/vt_swaps_func.tsv VT_SWAPS_OUT=$(VT_TOP)/vt_swaps.tsv VT_TO=$@)

# the final database, netlist, DEF with its fill, and the layout's own extraction for the views and hand-off
$(VT_TOP)/6_final.sig: flow/vt_eco/final.tcl $(VT_SETTINGS) $(VT_SDC_func) $(VT_TOP)/3_hold_shift.odb FORCE
	$(stamp)
$(VT_TOP)/6_final.odb: $(VT_TOP)/6_final.sig
	$(call vt_stage,6_final,flow/vt_eco/final.tcl,FINAL_FROM=3_hold_shift)
$(VT_TOP)/6_final.def $(VT_TOP)/6_final.v $(VT_TOP)/6_final.spef: $(VT_TOP)/6_final.odb ;

$(VT_TOP)/6_final.gds: $(VT_TOP)/6_final.odb $(FLOW_BUILD)/trk_cam/6_final.gds $(VIEWS)/trk_cam.lef flow/gds.py flow/kit.tcl
	@echo "vt: gds"
	@klayout -zz -r flow/gds.py -rd tech=$(call kit_files,klayout_tech) -rd lefs="$(KIT_LEFS) $(VIEWS)/trk_cam.lef" \
	  -rd design=$(VT_TOP)/6_final.def -rd gds="$(KIT_GDS) $(FLOW_BUILD)/trk_cam/6_final.gds" -rd top=seoul_trk \
	  -rd empty='fakeram.*' -rd out=$@ > $(VT_TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(VT_TOP)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(VT_TOP)/logs/6_final_gds.log

vt-layout: $(VT_TOP)/6_final.odb
vt-gds: $(VT_TOP)/6_final.gds

# every endpoint against its floor after the swaps, read as before them
$(VT_TOP)/end.sig: $(VT_SCRIPT_INPUTS) $(VT_TOP)/6_final.odb FORCE | $(VT_SPEFS)
	$(stamp)
$(VT_TOP)/end_setup_func.txt: $(VT_TOP)/end.sig
	$(call vt_measure,end_setup_func,$(VT_TOP)/6_final.odb,SS,func,$@)
$(VT_TOP)/end_hold_%.txt: $(VT_TOP)/end.sig
	$(call vt_measure,end_hold_$*,$(VT_TOP)/6_final.odb,FF,$*,$@)

VT_FLOORS = --setup $(VT_TOP)/start_setup_func.txt $(VT_TOP)/end_setup_func.txt \
	--hold $(VT_TOP)/start_hold_func.txt $(VT_TOP)/end_hold_func.txt \
	--hold $(VT_TOP)/start_hold_shift.txt $(VT_TOP)/end_hold_shift.txt
VT_FLOOR_FILES = $(foreach kind,setup_func hold_func hold_shift,$(VT_TOP)/start_$(kind).txt $(VT_TOP)/end_$(kind).txt)

vt-floors: $(VT_FLOOR_FILES) scripts/vt_floors.py
	python3 scripts/vt_floors.py $(VT_FLOORS) > $(VT_TOP)/reports/vt_floors.txt; status=$$?; \
	  cat $(VT_TOP)/reports/vt_floors.txt; exit $$status

# the same check must fail where the starting slacks read 5 ps higher, and on a file cut short
vt-floors-bad: $(VT_FLOOR_FILES) scripts/vt_floors.py
	@mkdir -p build/checks
	awk '/^#/ {print; next} {print $$1, $$2 + 5}' $(VT_TOP)/start_hold_func.txt > build/checks/vt_start_raised.txt
	! python3 scripts/vt_floors.py --hold build/checks/vt_start_raised.txt $(VT_TOP)/end_hold_func.txt
	head -c 2000 $(VT_TOP)/end_setup_func.txt > build/checks/vt_end_cut.txt
	! python3 scripts/vt_floors.py --setup $(VT_TOP)/start_setup_func.txt build/checks/vt_end_cut.txt

# only masters changed, each to a flavour of the same footprint: cells, places, wires and pins as in release 1.1
vt-unchanged: $(ECO_TOP)/6_final.def $(VT_TOP)/6_final.def scripts/vt_unchanged.py
	python3 scripts/vt_unchanged.py $(ECO_TOP)/6_final.def $(VT_TOP)/6_final.def > $(VT_TOP)/reports/vt_unchanged.txt; \
	  status=$$?; cat $(VT_TOP)/reports/vt_unchanged.txt; exit $$status

# the same check must fail on a DEF with one cell moved by a site, and on one with a wire segment changed
vt-unchanged-bad: $(ECO_TOP)/6_final.def $(VT_TOP)/6_final.def scripts/vt_unchanged.py
	@mkdir -p build/checks
	python3 scripts/vt_unchanged.py --plant move $(VT_TOP)/6_final.def > build/checks/vt_moved.def
	! python3 scripts/vt_unchanged.py $(ECO_TOP)/6_final.def build/checks/vt_moved.def
	python3 scripts/vt_unchanged.py --plant wire $(VT_TOP)/6_final.def > build/checks/vt_rewired.def
	! python3 scripts/vt_unchanged.py $(ECO_TOP)/6_final.def build/checks/vt_rewired.def

# the standard cells' leakage of releases 1.0, 1.1 and 1.2 at TT and SS, per instance from the timer
VT_LEAKAGE := $(VT_BUILD)/leakage
VT_RELEASES := 1_0 1_1 1_2
VT_DB_1_0 := $(FLOW_BUILD)/seoul_trk/6_final.odb
VT_DB_1_1 := $(ECO_TOP)/6_final.odb
VT_DB_1_2 := $(VT_TOP)/6_final.odb
VT_LEAKAGE_TABLES := $(foreach release,$(VT_RELEASES),$(foreach corner,TT SS,$(VT_LEAKAGE)/release_$(release)_$(corner).tsv))

# $(call vt_leakage_rule,RELEASE,CORNER)
define vt_leakage_rule
$(VT_LEAKAGE)/release_$(1)_$(2).sig: flow/vt_eco/vt.tcl $(VT_SETTINGS) $(VT_SDC_func) $(VT_DB_$(1)) FORCE
	$$(stamp)
$(VT_LEAKAGE)/release_$(1)_$(2).tsv: $(VT_LEAKAGE)/release_$(1)_$(2).sig
	$$(call vt_stage,leakage_$(1)_$(2),flow/vt_eco/vt.tcl,VT_STEP=leakage VT_FROM=$(VT_DB_$(1)) VT_CORNER=$(2) VT_OUT=$$@)
endef
$(foreach release,$(VT_RELEASES),$(foreach corner,TT SS,$(eval $(call vt_leakage_rule,$(release),$(corner)))))

vt-leakage: $(VT_LEAKAGE_TABLES) scripts/cell_leakage.py
	python3 scripts/cell_leakage.py $(foreach release,$(VT_RELEASES),--release $(subst _,.,$(release)) \
	  $(VT_LEAKAGE)/release_$(release)_TT.tsv $(VT_LEAKAGE)/release_$(release)_SS.tsv) --slvt-max 3.0 > $(VT_TOP)/reports/vt_leakage.txt; \
	  status=$$?; cat $(VT_TOP)/reports/vt_leakage.txt; exit $$status

# the same check must fail on a table with a cell whose leakage is missing, and on one without cells
vt-leakage-bad: $(VT_LEAKAGE_TABLES) scripts/cell_leakage.py
	@mkdir -p build/checks
	awk -F'\t' 'NR == 2 {print $$1 "\t" $$2 "\t"; next} {print}' $(VT_LEAKAGE)/release_1_2_TT.tsv > build/checks/leakage_gap.tsv
	! python3 scripts/cell_leakage.py --release 1.2 build/checks/leakage_gap.tsv $(VT_LEAKAGE)/release_1_2_SS.tsv
	head -1 $(VT_LEAKAGE)/release_1_2_TT.tsv > build/checks/leakage_empty.tsv
	! python3 scripts/cell_leakage.py --release 1.2 build/checks/leakage_empty.tsv $(VT_LEAKAGE)/release_1_2_SS.tsv

# the project's own checks on release 1.2's top, each in folders of its own
VT_CHECKS_BUILD := build/checks_vt
.PHONY: vt-checks vt-floorplan vt-targets vt-scan-shift vt-xcheck vt-flat-timing vt-clock-report vt-ir-maps vt-array-power

vt-checks: vt-floorplan vt-targets vt-scan-shift vt-xcheck vt-flat-timing vt-clock-report \
	vt-ir-maps

vt-floorplan: $(VT_TOP)/6_final.odb
	@LEVEL=seoul_trk BUILD_DIR=$(VT_TOP) STAGE=6_final $(PNR) scripts/check_floorplan.tcl \
	  > $(VT_TOP)/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note)|floorplan check|rror' $(VT_TOP)/reports/check_floorplan.txt; test $$status -eq 0

vt-targets: $(ECO_NETLIST) $(VT_TOP)/6_final.v
	python3 scripts/check_targets.py --level seoul_trk --synth-results $(ECO_TOP)/synth/results.txt --netlist $(VT_TOP)/6_final.v

vt-scan-shift: $(VT_TOP)/6_final.v
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(VT_CHECKS_BUILD) \
	  SCAN_NETLIST_trk_cam=$(FLOW_BUILD)/trk_cam/6_final.v SCAN_NETLIST_seoul_trk=$(VT_TOP)/6_final.v

vt-xcheck: $(ECO_DESIGN) $(VT_TOP)/6_final.v
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(VT_CHECKS_BUILD) XCHECK_DESIGN=$(ECO_DESIGN) \
	  XCHECK_NETLIST_seoul_trk=$(VT_TOP)/6_final.v XCHECK_NETLIST_trk_cam=$(FLOW_BUILD)/trk_cam/6_final.v

vt-flat-timing: $(VT_TOP)/6_final.odb
	$(MAKE) --no-print-directory flat-timing TIMING_TOP_BUILD=$(VT_TOP) TIMING_BUILD=build/timing_vt

vt-clock-report: $(VT_TOP)/6_final.odb
	$(MAKE) --no-print-directory clock-report TIMING_TOP_BUILD=$(VT_TOP) TIMING_BUILD=build/timing_vt

vt-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_RUN_seoul_trk=$(VT_SIGNOFF) IR_MAPS_BUILD=build/ir_maps_vt

vt-array-power:
	$(MAKE) --no-print-directory array-power SIGNOFF_DIRS="build/signoff/trk_cam $(VT_SIGNOFF)" ARRAYS_BUILD=build/arrays_vt

# the swapped cells marked on release 1.2's routed top
$(VT_TOP)/pictures/swapped.tsv: $(VT_TOP)/6_final.odb
	@mkdir -p $(@D)
	awk '{print "swapped\t" $$1}' $(VT_TOP)/vt_swaps.tsv > $@
$(VT_TOP)/pictures/seoul_trk_vt.png: $(VT_TOP)/6_final.odb flow/eco/picture.tcl flow/eco/picture.py $(VT_TOP)/pictures/swapped.tsv
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(VIEWS)/trk_cam.lef DEF=$(VT_TOP)/6_final.def CELL_LISTS=$(VT_TOP)/pictures/swapped.tsv \
	  BOXES=$(@D)/boxes.txt openroad -exit -no_splash flow/eco/picture.tcl > $(VT_TOP)/logs/picture.log 2>&1
	@tail -1 $(VT_TOP)/logs/picture.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco/picture.py -rd boxes=$(@D)/boxes.txt -rd image=$@ -rd width=800 \
	  >> $(VT_TOP)/logs/picture.log 2>&1
	@rm -f $@.gds

vt-picture: $(VT_TOP)/pictures/seoul_trk_vt.png

# release 1.2's views: Liberty at each corner written again from the swapped database, each in a session of
# its own; the abstract is written too and must equal release 1.1's, since no shape changed
VT_VIEWS := $(VT_TOP)/views
$(VT_VIEWS)/views.sig: flow/views.tcl $(SDC_seoul_trk) $(VT_TOP)/6_final.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(VT_VIEWS)/seoul_trk_abstract.lef: $(VT_VIEWS)/views.sig
	$(call vt_stage,views_lef,flow/views.tcl,VIEW=lef)
	@mv $(VT_VIEWS)/seoul_trk.lef $@
$(VT_VIEWS)/seoul_trk.lef: $(VT_VIEWS)/seoul_trk_abstract.lef $(ECO_VIEWS)/seoul_trk.lef
	cmp $^ && cp $(ECO_VIEWS)/seoul_trk.lef $@
$(VT_VIEWS)/seoul_trk_%.lib: $(VT_VIEWS)/views.sig
	$(call vt_stage,views_$*,flow/views.tcl,VIEW=$*)

vt-views: $(VT_VIEWS)/seoul_trk.lef $(foreach corner,slow typical fast,$(VT_VIEWS)/seoul_trk_$(corner).lib)

# release 1.1's top against the manifest of its signed-off build, which builds of commit 82597cc match; release
# 1.3 mends its RTL, so the check is run at that commit and is not in make signoff or CI
check-release-1-1: $(ECO_NETLIST) $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef
	sha256sum --strict -c eco/release_1_1.sha256

# the same check must fail on a manifest whose DEF sum differs in its last digit
check-release-1-1-bad: check-release-1-1
	@mkdir -p build/checks
	python3 -c "import sys; lines = open('eco/release_1_1.sha256').read().splitlines(); \
	  lines = [l[:63] + ('1' if l[63] == '0' else '0') + l[64:] if l.endswith('6_final.def') else l for l in lines]; \
	  print('\\n'.join(lines))" > build/checks/release_1_1_changed.sha256
	! sha256sum --strict -c build/checks/release_1_1_changed.sha256

HANDOFF_VT = build/handoff_vt
handoff-vt: $(VT_TOP)/6_final.gds $(VT_TOP)/6_final.spef vt-views vt-ir-maps
	$(call handoff,$(HANDOFF_VT),$(VT_TOP),build/ir_maps_vt)

# make signoff builds release 1.2 as well
signoff: $(VT_TOP)/6_final.def $(VT_TOP)/6_final.gds

# the release 1.2 checks on small inputs, for CI
.PHONY: check-vt-scripts
check-vt-scripts:
	tests/vt/run.sh
