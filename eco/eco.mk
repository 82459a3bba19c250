# release 1.1: the drift-free pose update as a functional ECO of the released top
# The tree's own flow builds the base as it built release 1.0. Its RTL and tests are copied, the patches below are applied
# to the copy in order, and the patched top is synthesized and laid out from the base's database or
# floorplan (runs/eco_release_1_1.rst).

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(wildcard eco/rtl.patch eco/unit.patch eco/bench.patch eco/mutants.patch)
ECO_DESIGN := $(ECO_BUILD)/seoul_trk_eco.json
ECO_TOP := $(ECO_BUILD)/seoul_trk
ECO_BASE := $(FLOW_BUILD)/seoul_trk
ECO_RELEASE ?= 1.1

.PHONY: eco-source eco-synth eco-equivalence eco-layout eco-gds eco-picture check-base check-base-bad

# the patched copy, and its test cases from the model
$(ECO_BUILD)/source.sig: FORCE
	@scripts/stamp $@ $(ECO_PATCHES) $(sort $(shell find rtl tb model tests -type f ! -name '*.pyc'))

$(ECO_SRC)/ready: $(ECO_BUILD)/source.sig
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(ECO_PATCHES),patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward -s < $(patch) &&) true
	cd $(ECO_SRC) && $(MODEL_PYTHON) -m model.gen_cases --release $(ECO_RELEASE) --out tests/cases --log ../gen_cases.log
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/ready designs/seoul_trk.json scripts/eco_design.py scripts/design_files.py
	python3 scripts/eco_design.py designs/seoul_trk.json $(ECO_SRC) $@

eco-source: $(ECO_DESIGN)

# synthesis of the patched top, against the released partition's timing view
eco_rtl = $(shell python3 scripts/design_files.py get $(ECO_DESIGN) files)

$(ECO_TOP)/synth/inputs.sig: $(ECO_DESIGN) FORCE | $(PARTITION_LIB)
	@scripts/stamp $@ tools/synth_seoul_trk.tcl tools/tools.mk flow/kit.tcl constraints/seoul_trk_func.sdc \
	  $(ECO_DESIGN) $(eco_rtl) $(PARTITION_LIB)

$(ECO_TOP)/synth/netlist.v: $(ECO_TOP)/synth/inputs.sig
	rm -f $@
	$(call synthesize,seoul_trk,$(@D),constraints/seoul_trk_func.sdc,$(PARTITION_LIB),$(eco_rtl))

eco-synth: $(ECO_TOP)/synth/netlist.v

eco-equivalence: $(ECO_TOP)/synth/netlist.v
	$(call prove,seoul_trk,$(ECO_TOP)/synth/netlist.v,$(ECO_TOP)/equivalence/synth,trk_cam,$(ECO_TOP)/synth/stages,,$(eco_rtl))

# the base against release 1.0's manifest, which builds of commit 82597cc match; release 1.3 mends the RTL
# that the base is built from, so the check is run at that commit and is not in make signoff or CI
check-base: $(ROUTED_RESULTS) $(FLOW_BUILD)/trk_cam/6_final.v $(FLOW_BUILD)/trk_cam/6_final.spef \
  $(FLOW_BUILD)/seoul_trk/6_final.v $(FLOW_BUILD)/seoul_trk/6_final.spef
	sha256sum --strict -c eco/base.sha256

# the same check must fail on a manifest whose GDS sum differs in its last digit
check-base-bad: check-base
	@mkdir -p build/checks
	python3 -c "import sys; lines = open('eco/base.sha256').read().splitlines(); \
	  lines = [l[:63] + ('1' if l[63] == '0' else '0') + l[64:] if l.endswith('seoul_trk/6_final.gds') else l for l in lines]; \
	  print('\\n'.join(lines))" > build/checks/base_changed.sha256
	! sha256sum --strict -c build/checks/base_changed.sha256

# first attempt: the change on the released database, a stage a session
ECO_NETLIST := $(ECO_TOP)/synth/netlist.v
ECO_SETTINGS := $(SETTINGS_seoul_trk) flow/eco/settings.tcl
ECO_BASE_ODB := $(ECO_BASE)/6_final.odb

# $(call eco_stage,STAGE,SCRIPT[,ENVIRONMENT])
define eco_stage
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@ln -sfn $(abspath $(FLOW_BUILD)/trk_cam) $(ECO_BUILD)/trk_cam
	@echo "eco: $(1)"
	@LEVEL=seoul_trk BUILD_DIR=$(ECO_TOP) NETLIST=$(ECO_NETLIST) SDC=$(SDC_seoul_trk) ECO_BASE=$(ECO_BASE_ODB) $(3) \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" -o $(ECO_TOP)/logs/$(1).time \
	  $(PNR) $(2) > $(ECO_TOP)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/$(1).log; exit 1; }
	@cat $(ECO_TOP)/logs/$(1).time
endef

$(ECO_TOP)/eco_0_chains.sig: flow/eco/chains.tcl $(ECO_BASE_ODB) $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/chains.tsv: $(ECO_TOP)/eco_0_chains.sig
	$(call eco_stage,eco_0_chains,flow/eco/chains.tcl)

$(ECO_TOP)/eco_1_target.sig: flow/eco/target.tcl flow/scan_swap.tcl $(ECO_NETLIST) $(ECO_TOP)/chains.tsv $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/eco_target.v: $(ECO_TOP)/eco_1_target.sig
	$(call eco_stage,eco_1_target,flow/eco/target.tcl)

$(ECO_TOP)/eco_2_netlist.sig: tools/eco_netlist.tcl $(ECO_TOP)/eco_target.v $(ECO_BASE_ODB) $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/eco_2_netlist.odb: $(ECO_TOP)/eco_2_netlist.sig
	$(call eco_stage,eco_2_netlist,tools/eco_netlist.tcl,ECO_TARGET=$(ECO_TOP)/eco_target.v)

$(ECO_TOP)/eco_3_route.sig: flow/eco/route.tcl $(SDC_seoul_trk) $(ECO_TOP)/eco_2_netlist.odb $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/eco_3_route.odb: $(ECO_TOP)/eco_3_route.sig
	$(call eco_stage,eco_3_route,flow/eco/route.tcl,ECO_STEP=route ECO_FROM=eco_2_netlist ECO_STAGE=eco_3_route)

$(ECO_TOP)/eco_4_setup.sig: flow/eco/route.tcl $(SDC_seoul_trk) $(ECO_TOP)/eco_3_route.odb $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/eco_4_setup.odb: $(ECO_TOP)/eco_4_setup.sig
	$(call eco_stage,eco_4_setup,flow/eco/route.tcl,ECO_STEP=setup ECO_FROM=eco_3_route ECO_STAGE=eco_4_setup)

$(ECO_TOP)/eco_5_hold.sig: flow/eco/route.tcl $(SDC_seoul_trk) $(ECO_TOP)/eco_4_setup.odb $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/eco_5_hold.odb: $(ECO_TOP)/eco_5_hold.sig
	$(call eco_stage,eco_5_hold,flow/eco/route.tcl,ECO_STEP=hold ECO_FROM=eco_4_setup ECO_STAGE=eco_5_hold)

# The change did not close on the released placement (runs/eco_release_1_1.rst): make takes the second attempt,
# which lays the patched top out again with the flow's own stages and settings on the floorplan that they build,
# the base's (same die, macros, pins and power grid). ECO_METHOD=placed gives the first attempt's database.
# The flow's Vt recovery stops on the second attempt at its own hold guard, so the final stage takes the
# routed database before it.
ECO_METHOD ?= relayout

# $(call relayout_stage,STAGE,SCRIPT,FROM,EXTRA_INPUTS[,ENVIRONMENT])
define relayout_stage
$(ECO_TOP)/$(1).sig: $(2) $(SDC_seoul_trk) $(3) $(4) $(ECO_SETTINGS) FORCE
	$$(stamp)
$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sig
	$$(call eco_stage,$(1),$(2),$(5))
endef

$(ECO_TOP)/base_pins.sig: flow/eco/pins.tcl $(ECO_BASE_ODB) $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/base_pins.tsv: $(ECO_TOP)/base_pins.sig
	$(call eco_stage,eco_0_pins,flow/eco/pins.tcl,ECO_PINS=record)

# the floorplan with the base's die pins put back
$(ECO_TOP)/2_floorplan.sig: flow/seoul_trk/floorplan.tcl flow/eco/pins.tcl $(SDC_seoul_trk) $(ECO_NETLIST) flow/scan_swap.tcl \
  $(PARTITION_VIEWS) $(ECO_TOP)/base_pins.tsv $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/2_floorplan.odb: $(ECO_TOP)/2_floorplan.sig
	$(call eco_stage,2_floorplan,flow/seoul_trk/floorplan.tcl)
	$(call eco_stage,2_floorplan_pins,flow/eco/pins.tcl,ECO_PINS=apply)
$(eval $(call relayout_stage,3_pdn,flow/seoul_trk/pdn.tcl,$(ECO_TOP)/2_floorplan.odb,flow/seoul_trk/bumps.tcl))
$(eval $(call relayout_stage,3_place_gp,flow/place_global.tcl,$(ECO_TOP)/3_pdn.odb,flow/scan_stitch.tcl))
$(eval $(call relayout_stage,3_place,flow/place_detail.tcl,$(ECO_TOP)/3_place_gp.odb,))
$(eval $(call relayout_stage,4_cts,flow/clock_tree.tcl,$(ECO_TOP)/3_place.odb,flow/seoul_trk/clock_trunk.tcl))
$(eval $(call relayout_stage,5_1_grt,flow/route_global.tcl,$(ECO_TOP)/4_cts.odb,))
$(eval $(call relayout_stage,5_2_route,flow/route_detail.tcl,$(ECO_TOP)/5_1_grt.odb,))
$(eval $(call relayout_stage,5_3_eco,flow/route_eco.tcl,$(ECO_TOP)/5_2_route.odb,))

# fill, extraction and the final database, as the flow's last stage makes them
ECO_FINAL_FROM := $(if $(filter relayout,$(ECO_METHOD)),5_3_eco,eco_5_hold)
$(ECO_TOP)/6_final.sig: flow/final.tcl $(SDC_seoul_trk) $(ECO_TOP)/$(ECO_FINAL_FROM).odb $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.sig
	$(if $(filter relayout,$(ECO_METHOD)),,@grep '^detailed route' $(ECO_TOP)/reports/eco_hold.txt > $(ECO_TOP)/reports/5_2_summary.txt)
	$(call eco_stage,6_final,flow/final.tcl,FINAL_FROM=$(ECO_FINAL_FROM))
$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb ;

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb $(FLOW_BUILD)/trk_cam/6_final.gds $(VIEWS)/trk_cam.lef flow/gds.py flow/kit.tcl
	@echo "eco: gds"
	@klayout -zz -r flow/gds.py -rd tech=$(call kit_files,klayout_tech) -rd lefs="$(KIT_LEFS) $(VIEWS)/trk_cam.lef" \
	  -rd design=$(ECO_TOP)/6_final.def -rd gds="$(KIT_GDS) $(FLOW_BUILD)/trk_cam/6_final.gds" -rd top=seoul_trk \
	  -rd empty='fakeram.*' -rd out=$@ > $(ECO_TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_TOP)/logs/6_final_gds.log

eco-layout: $(ECO_TOP)/6_final.odb
eco-gds: $(ECO_TOP)/6_final.gds

# the project's own checks on the ECO database, each in folders of its own
ECO_CHECKS_BUILD := build/checks_eco
ECO_SIGNOFF := build/signoff/seoul_trk_eco
.PHONY: eco-checks eco-floorplan eco-targets eco-scan-shift eco-xcheck eco-flat-timing eco-clock-report eco-ir-maps \
	eco-gatesim-starts

eco-checks: eco-floorplan eco-targets eco-scan-shift eco-xcheck eco-flat-timing eco-clock-report eco-ir-maps

eco-floorplan: $(ECO_TOP)/6_final.odb
	@LEVEL=seoul_trk BUILD_DIR=$(ECO_TOP) STAGE=6_final $(PNR) scripts/check_floorplan.tcl \
	  > $(ECO_TOP)/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note)|floorplan check|rror' $(ECO_TOP)/reports/check_floorplan.txt; test $$status -eq 0

eco-targets: $(ECO_NETLIST) $(ECO_TOP)/6_final.odb
	python3 scripts/check_targets.py --level seoul_trk --synth-results $(ECO_TOP)/synth/results.txt --netlist $(ECO_TOP)/6_final.v

eco-scan-shift: $(ECO_TOP)/6_final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	  SCAN_NETLIST_trk_cam=$(FLOW_BUILD)/trk_cam/6_final.v SCAN_NETLIST_seoul_trk=$(ECO_TOP)/6_final.v

eco-xcheck: $(ECO_DESIGN) $(ECO_NETLIST)
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(ECO_CHECKS_BUILD) XCHECK_DESIGN=$(ECO_DESIGN) \
	  XCHECK_NETLIST_seoul_trk=$(ECO_NETLIST)

eco-flat-timing: $(ECO_TOP)/6_final.odb
	$(MAKE) --no-print-directory flat-timing TIMING_TOP_BUILD=$(ECO_TOP) TIMING_BUILD=build/timing_eco

eco-clock-report: $(ECO_TOP)/6_final.odb
	$(MAKE) --no-print-directory clock-report TIMING_TOP_BUILD=$(ECO_TOP) TIMING_BUILD=build/timing_eco

eco-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_RUN_seoul_trk=$(ECO_SIGNOFF) IR_MAPS_BUILD=build/ir_maps_eco

eco-gatesim-starts:
	$(MAKE) --no-print-directory gatesim-starts SIGNOFF_DIRS=$(ECO_SIGNOFF)

# the routed ECO with the registers and clock gates that the change brought marked; the first attempt marks
# every cell that it added to the released placement
ECO_CELL_LISTS = $(if $(filter relayout,$(ECO_METHOD)),$(ECO_TOP)/pictures/new_registers.tsv,\
	$(foreach step,netlist setup hold,$(ECO_TOP)/reports/eco_cells_$(step).tsv))
$(ECO_TOP)/pictures/new_registers.tsv: $(ECO_BASE)/6_final.def $(ECO_TOP)/6_final.def scripts/eco_new_cells.py
	@mkdir -p $(@D)
	python3 scripts/eco_new_cells.py $(ECO_BASE)/6_final.def $(ECO_TOP)/6_final.def > $@
$(ECO_TOP)/pictures/seoul_trk_eco.png: $(ECO_TOP)/6_final.odb flow/eco/picture.tcl flow/eco/picture.py $(ECO_CELL_LISTS)
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(VIEWS)/trk_cam.lef DEF=$(ECO_TOP)/6_final.def CELL_LISTS="$(ECO_CELL_LISTS)" \
	  BOXES=$(@D)/boxes.txt openroad -exit -no_splash flow/eco/picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1
	@tail -1 $(ECO_TOP)/logs/picture.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco/picture.py -rd boxes=$(@D)/boxes.txt -rd image=$@ -rd width=800 \
	  >> $(ECO_TOP)/logs/picture.log 2>&1
	@rm -f $@.gds

eco-picture: $(ECO_TOP)/pictures/seoul_trk_eco.png

# the ECO top's own views, made as release 1.0's are, and release 1.1's hand-off
ECO_VIEWS := $(ECO_TOP)/views
$(ECO_VIEWS)/views.sig: flow/views.tcl $(SDC_seoul_trk) $(ECO_TOP)/6_final.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(ECO_VIEWS)/seoul_trk.lef: $(ECO_VIEWS)/views.sig
	$(call eco_stage,views_lef,flow/views.tcl,VIEW=lef)
$(ECO_VIEWS)/seoul_trk_%.lib: $(ECO_VIEWS)/views.sig
	$(call eco_stage,views_$*,flow/views.tcl,VIEW=$*)

HANDOFF_ECO = build/handoff_eco
.PHONY: handoff-eco
handoff-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.spef $(call handoff_views,$(ECO_TOP)) eco-ir-maps
	$(call handoff,$(HANDOFF_ECO),$(ECO_TOP),build/ir_maps_eco)

# make signoff builds the ECO as well
signoff: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.gds
include eco/long.mk
