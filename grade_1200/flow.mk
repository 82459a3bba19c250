# layout of the speed grade, stage by stage as the releases' flow, with the grade's own scripts and settings

GRADE_NETLIST_trk_cam := $(GRADE_BUILD)/trk_cam/synth/netlist.v
GRADE_NETLIST_seoul_trk := $(GRADE_BUILD)/seoul_trk/synth/netlist.v
GRADE_SDC_trk_cam := $(GRADE)/constraints/trk_cam_func.sdc
GRADE_SDC_seoul_trk := $(GRADE)/constraints/seoul_trk_func.sdc

GRADE_SETTINGS_trk_cam := $(GRADE)/flow/trk_cam/settings.tcl $(GRADE)/flow/common.tcl $(GRADE)/flow/kit.tcl
GRADE_SETTINGS_seoul_trk := $(GRADE)/flow/seoul_trk/settings.tcl $(GRADE)/flow/common.tcl $(GRADE)/flow/kit.tcl
GRADE_VIEWS := $(GRADE_BUILD)/trk_cam/views
GRADE_PARTITION_VIEWS := $(GRADE_VIEWS)/trk_cam.lef $(GRADE_VIEWS)/trk_cam_slow.lib $(GRADE_VIEWS)/trk_cam_fast.lib $(GRADE_VIEWS)/trk_cam_typical.lib

# $(call grade_stage,LEVEL,STAGE,SCRIPT[,ENVIRONMENT])
define grade_stage
	@mkdir -p $(GRADE_BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(GRADE_BUILD)/$(1) NETLIST=$(GRADE_NETLIST_$(1)) SDC=$(GRADE_SDC_$(1)) $(4) \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" -o $(GRADE_BUILD)/$(1)/logs/$(2).time \
	  $(PNR) $(3) > $(GRADE_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(GRADE_BUILD)/$(1)/logs/$(2).time
endef


.PHONY: grade-floorplan grade-place grade-views grade-top-views grade-route grade-final grade-gds grade-ir grade-bumps grade-pictures grade-pictures-routed grade-check-floorplan grade-check-floorplan-bad grade-check-gates grade-check-gates-bad
grade-floorplan: $(GRADE_BUILD)/trk_cam/2_floorplan.odb $(GRADE_BUILD)/seoul_trk/2_floorplan.odb
grade-place: $(GRADE_BUILD)/trk_cam/3_place.odb $(GRADE_BUILD)/seoul_trk/3_place.odb
grade-views: $(GRADE_PARTITION_VIEWS)
grade-route: $(GRADE_BUILD)/trk_cam/5_2_route.odb $(GRADE_BUILD)/seoul_trk/5_2_route.odb
grade-final: $(GRADE_BUILD)/trk_cam/6_final.odb $(GRADE_BUILD)/seoul_trk/6_final.odb
grade-gds: $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_BUILD)/seoul_trk/6_final.gds

# partition
$(GRADE_BUILD)/trk_cam/2_floorplan.sig: $(GRADE)/flow/trk_cam/floorplan.tcl $(GRADE)/flow/scan_swap.tcl $(GRADE_NETLIST_trk_cam) $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_BUILD)/trk_cam/2_floorplan.odb: $(GRADE_BUILD)/trk_cam/2_floorplan.sig
	$(call grade_stage,trk_cam,2_floorplan,$(GRADE)/flow/trk_cam/floorplan.tcl)

$(GRADE_BUILD)/trk_cam/3_pdn.sig: $(GRADE)/flow/trk_cam/pdn.tcl $(GRADE_BUILD)/trk_cam/2_floorplan.odb $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_BUILD)/trk_cam/3_pdn.odb: $(GRADE_BUILD)/trk_cam/3_pdn.sig
	$(call grade_stage,trk_cam,3_pdn,$(GRADE)/flow/trk_cam/pdn.tcl)

$(GRADE_BUILD)/trk_cam/3_place_gp.sig: $(GRADE)/flow/place_global.tcl $(GRADE)/flow/scan_stitch.tcl $(GRADE_SDC_trk_cam) $(GRADE_BUILD)/trk_cam/3_pdn.odb $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_BUILD)/trk_cam/3_place_gp.odb: $(GRADE_BUILD)/trk_cam/3_place_gp.sig
	$(call grade_stage,trk_cam,3_place_gp,$(GRADE)/flow/place_global.tcl)

$(GRADE_BUILD)/trk_cam/3_gates.sig: $(GRADE)/scripts/check_gates.tcl $(GRADE_SDC_trk_cam) $(GRADE_BUILD)/trk_cam/3_place_gp.odb $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_BUILD)/trk_cam/reports/3_gates.txt: $(GRADE_BUILD)/trk_cam/3_gates.sig
	@rm -f $@
	$(call grade_stage,trk_cam,3_gates,$(GRADE)/scripts/check_gates.tcl)
	@grep -E '^(PASS|FAIL|gates)' $(GRADE_BUILD)/trk_cam/logs/3_gates.log > $@

$(GRADE_BUILD)/trk_cam/3_place.sig: $(GRADE)/flow/place_detail.tcl $(GRADE)/scripts/worst_paths.py $(GRADE_SDC_trk_cam) $(GRADE_BUILD)/trk_cam/3_place_gp.odb $(GRADE_BUILD)/trk_cam/reports/3_gates.txt $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_BUILD)/trk_cam/3_place.odb: $(GRADE_BUILD)/trk_cam/3_place.sig
	$(call grade_stage,trk_cam,3_place,$(GRADE)/flow/place_detail.tcl)
	@python3 $(GRADE)/scripts/worst_paths.py trk_cam $(GRADE_BUILD)/trk_cam/reports/3_place_paths.tsv $(GRADE_BUILD)/trk_cam/reports/worst_paths.txt

# clock tree, routing and the final database
# $(call grade_layout_stages,LEVEL,EXTRA_CLOCK_TREE_INPUTS[,ROUTED_STAGE][,FINAL_FROM])
define grade_layout_stages
$(GRADE_BUILD)/$(1)/4_cts.sig: $(GRADE)/flow/clock_tree.tcl $(GRADE_SDC_$(1)) $(GRADE_BUILD)/$(1)/3_place.odb $(GRADE_SETTINGS_$(1)) $(2) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/4_cts.odb: $(GRADE_BUILD)/$(1)/4_cts.sig
	$$(call grade_stage,$(1),4_cts,$(GRADE)/flow/clock_tree.tcl)

$(GRADE_BUILD)/$(1)/5_1_grt.sig: $(GRADE)/flow/route_global.tcl $(GRADE_SDC_$(1)) $(GRADE_BUILD)/$(1)/4_cts.odb $(GRADE_SETTINGS_$(1)) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/5_1_grt.odb: $(GRADE_BUILD)/$(1)/5_1_grt.sig
	$$(call grade_stage,$(1),5_1_grt,$(GRADE)/flow/route_global.tcl)

$(GRADE_BUILD)/$(1)/5_2_route.sig: $(GRADE)/flow/route_detail.tcl $(GRADE_SDC_$(1)) $(GRADE_BUILD)/$(1)/5_1_grt.odb $(GRADE_SETTINGS_$(1)) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/5_2_route.odb: $(GRADE_BUILD)/$(1)/5_2_route.sig
	$$(call grade_stage,$(1),5_2_route,$(GRADE)/flow/route_detail.tcl)

# Vt recovery on the router's extraction, each endpoint held to its own floor, one corner and one mode a session
GRADE_VT_FROM_$(1) := $(GRADE_BUILD)/$(1)/$(or $(3),5_2_route).odb
GRADE_VT_INPUTS_$(1) := $(GRADE)/flow/vt_recover.tcl $(GRADE_SETTINGS_$(1)) $(GRADE_SDC_$(1)) $(GRADE)/constraints/$(1)_shift.sdc \
	$(GRADE_BUILD)/$(1)/vt/parasitics.spef

$(GRADE_BUILD)/$(1)/vt/parasitics.sig: $(GRADE)/flow/vt_recover.tcl $$(GRADE_VT_FROM_$(1)) $(GRADE_SETTINGS_$(1)) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/parasitics.spef: $(GRADE_BUILD)/$(1)/vt/parasitics.sig
	$$(call grade_vt_session,$(1),extract,VT_STEP=extract VT_FROM=$$(GRADE_VT_FROM_$(1)) VT_SPEF=$$@)

# each endpoint's slack before any swap: setup at SS in func, hold at FF in func and shift
$(GRADE_BUILD)/$(1)/vt/start.sig: $$(GRADE_VT_INPUTS_$(1)) $$(GRADE_VT_FROM_$(1)) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/start_setup_func.txt: $(GRADE_BUILD)/$(1)/vt/start.sig
	$$(call grade_vt_measure,$(1),start_setup_func,$$(GRADE_VT_FROM_$(1)),SS,func,$$@)
$(GRADE_BUILD)/$(1)/vt/start_hold_%.txt: $(GRADE_BUILD)/$(1)/vt/start.sig
	$$(call grade_vt_measure,$(1),start_hold_$$*,$$(GRADE_VT_FROM_$(1)),FF,$$*,$$@)

# the swaps by setup slack at SS, then hold at FF in func and in shift
$(GRADE_BUILD)/$(1)/vt/1_setup.sig: $$(GRADE_VT_INPUTS_$(1)) $$(GRADE_VT_FROM_$(1)) $(GRADE_BUILD)/$(1)/vt/start_setup_func.txt FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/1_setup.odb: $(GRADE_BUILD)/$(1)/vt/1_setup.sig
	$$(call grade_vt_session,$(1),setup,VT_STEP=setup VT_FROM=$$(GRADE_VT_FROM_$(1)) VT_CORNER=SS \
	  VT_SPEF=$(GRADE_BUILD)/$(1)/vt/parasitics.spef VT_START=$(GRADE_BUILD)/$(1)/vt/start_setup_func.txt \
	  VT_SWAPS_OUT=$(GRADE_BUILD)/$(1)/vt/swaps_setup.tsv VT_TO=$$@)

$(GRADE_BUILD)/$(1)/vt/2_hold_func.sig: $$(GRADE_VT_INPUTS_$(1)) $(GRADE_BUILD)/$(1)/vt/1_setup.odb $(GRADE_BUILD)/$(1)/vt/start_hold_func.txt FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/2_hold_func.odb: $(GRADE_BUILD)/$(1)/vt/2_hold_func.sig
	$$(call grade_vt_session,$(1),hold_func,VT_STEP=hold VT_MODE=func VT_FROM=$(GRADE_BUILD)/$(1)/vt/1_setup.odb VT_CORNER=FF \
	  VT_SPEF=$(GRADE_BUILD)/$(1)/vt/parasitics.spef VT_START=$(GRADE_BUILD)/$(1)/vt/start_hold_func.txt \
	  VT_SWAPS=$(GRADE_BUILD)/$(1)/vt/swaps_setup.tsv VT_SWAPS_OUT=$(GRADE_BUILD)/$(1)/vt/swaps_func.tsv VT_TO=$$@)

$(GRADE_BUILD)/$(1)/5_4_vt.sig: $$(GRADE_VT_INPUTS_$(1)) $(GRADE_BUILD)/$(1)/vt/2_hold_func.odb $(GRADE_BUILD)/$(1)/vt/start_hold_shift.txt FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/5_4_vt.odb: $(GRADE_BUILD)/$(1)/5_4_vt.sig
	$$(call grade_vt_session,$(1),hold_shift,VT_STEP=hold VT_MODE=shift VT_FROM=$(GRADE_BUILD)/$(1)/vt/2_hold_func.odb VT_CORNER=FF \
	  SDC=$(GRADE)/constraints/$(1)_shift.sdc VT_SPEF=$(GRADE_BUILD)/$(1)/vt/parasitics.spef \
	  VT_START=$(GRADE_BUILD)/$(1)/vt/start_hold_shift.txt VT_SWAPS=$(GRADE_BUILD)/$(1)/vt/swaps_func.tsv \
	  VT_SWAPS_OUT=$(GRADE_BUILD)/$(1)/vt/swaps.tsv VT_TO=$$@)

$(GRADE_BUILD)/$(1)/6_final.sig: $(GRADE)/flow/final.tcl $(GRADE_SDC_$(1)) $(GRADE_BUILD)/$(1)/$(or $(4),5_4_vt).odb $(GRADE_SETTINGS_$(1)) FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/6_final.odb: $(GRADE_BUILD)/$(1)/6_final.sig
	$$(call grade_stage,$(1),6_final,$(GRADE)/flow/final.tcl,FINAL_FROM=$(or $(4),5_4_vt))
endef

# $(call grade_vt_session,LEVEL,STEP,ENVIRONMENT)
grade_vt_session = $(call grade_stage,$(1),5_4_vt_$(2),$(GRADE)/flow/vt_recover.tcl,$(3))
# $(call grade_vt_measure,LEVEL,STEP,DATABASE,CORNER,MODE,OUT)
grade_vt_measure = $(call grade_vt_session,$(1),$(2),VT_STEP=measure VT_FROM=$(3) VT_CORNER=$(4) \
	SDC=$(GRADE)/constraints/$(1)_$(5).sdc VT_SPEF=$(GRADE_BUILD)/$(1)/vt/parasitics.spef VT_OUT=$(6))

# GDS: the routed DEF streamed by the open layout tool, with the kit's cells and the partitions' own GDS
# $(call grade_stream,LEVEL,BLOCK_LEFS,BLOCK_GDS)
define grade_stream
	@echo "layout: $(1) gds"
	@klayout -zz -r $(GRADE)/flow/gds.py -rd tech=$(call kit_files,klayout_tech) -rd lefs="$(KIT_LEFS) $(2)" \
	  -rd design=$(GRADE_BUILD)/$(1)/6_final.def -rd gds="$(KIT_GDS) $(3)" -rd top=$(1) -rd empty='fakeram.*' \
	  -rd out=$(GRADE_BUILD)/$(1)/6_final.gds > $(GRADE_BUILD)/$(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(GRADE_BUILD)/$(1)/logs/6_final_gds.log; rm -f $(GRADE_BUILD)/$(1)/6_final.gds; exit 1; }
	@tail -1 $(GRADE_BUILD)/$(1)/logs/6_final_gds.log
endef

$(eval $(call grade_layout_stages,trk_cam))
$(GRADE_BUILD)/trk_cam/6_final.gds: $(GRADE_BUILD)/trk_cam/6_final.odb $(GRADE)/flow/gds.py $(GRADE)/flow/kit.tcl
	$(call grade_stream,trk_cam)

# partition views from the routed partition, the abstract and each corner's timing in a session of its own
# GRADE_VIEW_FROM (grade.mk) names the partition's stage that its views come from
$(GRADE_VIEWS)/views.sig: $(GRADE)/flow/views.tcl $(GRADE_SDC_trk_cam) $(GRADE_BUILD)/trk_cam/$(GRADE_VIEW_FROM).odb $(GRADE_SETTINGS_trk_cam) FORCE
	$(stamp)
$(GRADE_VIEWS)/trk_cam.lef: $(GRADE_VIEWS)/views.sig
	$(call grade_stage,trk_cam,views_lef,$(GRADE)/flow/views.tcl,VIEW=lef VIEW_FROM=$(GRADE_VIEW_FROM))
$(GRADE_VIEWS)/trk_cam_%.lib: $(GRADE_VIEWS)/views.sig
	$(call grade_stage,trk_cam,views_$*,$(GRADE)/flow/views.tcl,VIEW=$* VIEW_FROM=$(GRADE_VIEW_FROM))

# top
# release 1.2's die pins, recorded from its routed database
GRADE_PIN_SOURCE := $(VT_TOP)/6_final.odb
GRADE_FROZEN_PINS := $(GRADE_BUILD)/seoul_trk/frozen_pins.tsv
$(GRADE_BUILD)/seoul_trk/frozen_pins.sig: $(GRADE)/flow/seoul_trk/pins.tcl $(GRADE_PIN_SOURCE) FORCE
	$(stamp)
$(GRADE_FROZEN_PINS): $(GRADE_BUILD)/seoul_trk/frozen_pins.sig
	$(call grade_stage,seoul_trk,frozen_pins,$(GRADE)/flow/seoul_trk/pins.tcl,PIN_SOURCE=$(GRADE_PIN_SOURCE) FROZEN_PINS=$@)

$(GRADE_BUILD)/seoul_trk/2_floorplan.sig: $(GRADE)/flow/seoul_trk/floorplan.tcl $(GRADE_FROZEN_PINS) $(GRADE)/flow/scan_swap.tcl $(GRADE_NETLIST_seoul_trk) $(GRADE_PARTITION_VIEWS) $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/2_floorplan.odb: $(GRADE_BUILD)/seoul_trk/2_floorplan.sig
	$(call grade_stage,seoul_trk,2_floorplan,$(GRADE)/flow/seoul_trk/floorplan.tcl,FROZEN_PINS=$(GRADE_FROZEN_PINS))

$(GRADE_BUILD)/seoul_trk/3_pdn.sig: $(GRADE)/flow/seoul_trk/pdn.tcl $(GRADE)/flow/seoul_trk/bumps.tcl $(GRADE_BUILD)/seoul_trk/2_floorplan.odb $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/3_pdn.odb: $(GRADE_BUILD)/seoul_trk/3_pdn.sig
	$(call grade_stage,seoul_trk,3_pdn,$(GRADE)/flow/seoul_trk/pdn.tcl)

$(GRADE_BUILD)/seoul_trk/3_place_gp.sig: $(GRADE)/flow/place_global.tcl $(GRADE)/flow/scan_stitch.tcl $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/3_pdn.odb $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/3_place_gp.odb: $(GRADE_BUILD)/seoul_trk/3_place_gp.sig
	$(call grade_stage,seoul_trk,3_place_gp,$(GRADE)/flow/place_global.tcl)

$(GRADE_BUILD)/seoul_trk/3_gates.sig: $(GRADE)/scripts/check_gates.tcl $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/3_place_gp.odb $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/reports/3_gates.txt: $(GRADE_BUILD)/seoul_trk/3_gates.sig
	@rm -f $@
	$(call grade_stage,seoul_trk,3_gates,$(GRADE)/scripts/check_gates.tcl)
	@grep -E '^(PASS|FAIL|gates)' $(GRADE_BUILD)/seoul_trk/logs/3_gates.log > $@

$(GRADE_BUILD)/seoul_trk/3_place.sig: $(GRADE)/flow/place_detail.tcl $(GRADE)/scripts/worst_paths.py $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/3_place_gp.odb $(GRADE_BUILD)/seoul_trk/reports/3_gates.txt $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/3_place.odb: $(GRADE_BUILD)/seoul_trk/3_place.sig
	$(call grade_stage,seoul_trk,3_place,$(GRADE)/flow/place_detail.tcl)
	@python3 $(GRADE)/scripts/worst_paths.py seoul_trk $(GRADE_BUILD)/seoul_trk/reports/3_place_paths.tsv $(GRADE_BUILD)/seoul_trk/reports/worst_paths.txt

$(eval $(call grade_layout_stages,seoul_trk,$(GRADE)/flow/seoul_trk/clock_trunk.tcl,5_3_eco,5_5_eco))

# ECO on the routed top: hold buffers in front of die outputs trimmed to the margin
$(GRADE_BUILD)/seoul_trk/5_3_eco.sig: $(GRADE)/flow/route_eco.tcl $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/5_2_route.odb $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/5_3_eco.odb: $(GRADE_BUILD)/seoul_trk/5_3_eco.sig
	$(call grade_stage,seoul_trk,5_3_eco,$(GRADE)/flow/route_eco.tcl)

# ECO after the Vt stage: die outputs short of the flat reference moved to a lower Vt, on the same extraction
$(GRADE_BUILD)/seoul_trk/5_5_eco.sig: $(GRADE)/flow/port_eco.tcl $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/5_4_vt.odb \
  $(GRADE_BUILD)/seoul_trk/vt/parasitics.spef $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_BUILD)/seoul_trk/5_5_eco.odb: $(GRADE_BUILD)/seoul_trk/5_5_eco.sig
	$(call grade_stage,seoul_trk,5_5_eco,$(GRADE)/flow/port_eco.tcl,ECO_SPEF=$(GRADE_BUILD)/seoul_trk/vt/parasitics.spef)
# the top's own views for chip integration, made as the partition's are
GRADE_TOP_VIEWS := $(GRADE_BUILD)/seoul_trk/views
$(GRADE_TOP_VIEWS)/views.sig: $(GRADE)/flow/views.tcl $(GRADE_SDC_seoul_trk) $(GRADE_BUILD)/seoul_trk/6_final.odb $(GRADE_SETTINGS_seoul_trk) FORCE
	$(stamp)
$(GRADE_TOP_VIEWS)/seoul_trk.lef: $(GRADE_TOP_VIEWS)/views.sig
	$(call grade_stage,seoul_trk,views_lef,$(GRADE)/flow/views.tcl,VIEW=lef)
$(GRADE_TOP_VIEWS)/seoul_trk_%.lib: $(GRADE_TOP_VIEWS)/views.sig
	$(call grade_stage,seoul_trk,views_$*,$(GRADE)/flow/views.tcl,VIEW=$*)
grade-top-views: $(GRADE_TOP_VIEWS)/seoul_trk.lef $(foreach view,slow typical fast,$(GRADE_TOP_VIEWS)/seoul_trk_$(view).lib)

$(GRADE_BUILD)/seoul_trk/6_final.gds: $(GRADE_BUILD)/seoul_trk/6_final.odb $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_VIEWS)/trk_cam.lef $(GRADE)/flow/gds.py $(GRADE)/flow/kit.tcl
	$(call grade_stream,seoul_trk,$(GRADE_VIEWS)/trk_cam.lef,$(GRADE_BUILD)/trk_cam/6_final.gds)

# DEF and netlist come with each database
GRADE_STAGES := $(foreach level,trk_cam seoul_trk,$(foreach stage,2_floorplan 3_pdn 3_place_gp 3_place 4_cts 5_1_grt 5_2_route 6_final,$(GRADE_BUILD)/$(level)/$(stage))) \
  $(GRADE_BUILD)/seoul_trk/5_3_eco $(GRADE_BUILD)/trk_cam/5_4_vt $(GRADE_BUILD)/seoul_trk/5_4_vt $(GRADE_BUILD)/seoul_trk/5_5_eco
$(addsuffix .def,$(GRADE_STAGES)): %.def: %.odb ;
$(addsuffix .v,$(GRADE_STAGES)): %.v: %.odb ;

# the first placement is handed on only once its gates pass, so a gate that fails stops CI there
$(GRADE_BUILD)/trk_cam/3_place_gp.def $(GRADE_BUILD)/trk_cam/3_place_gp.v: $(GRADE_BUILD)/trk_cam/reports/3_gates.txt
$(GRADE_BUILD)/seoul_trk/3_place_gp.def $(GRADE_BUILD)/seoul_trk/3_place_gp.v: $(GRADE_BUILD)/seoul_trk/reports/3_gates.txt

# static drop estimates of the placed levels, the top's with the partition's power
$(GRADE_BUILD)/trk_cam/reports/3_place_ir.txt: $(GRADE)/flow/ir.tcl $(GRADE_BUILD)/trk_cam/3_place.odb $(GRADE_SETTINGS_trk_cam)
	$(call grade_stage,trk_cam,3_place_ir,$(GRADE)/flow/ir.tcl)
$(GRADE_BUILD)/seoul_trk/reports/3_place_ir.txt: $(GRADE)/flow/ir.tcl $(GRADE_BUILD)/seoul_trk/3_place.odb signoff/seoul_trk_1200_bumps.toml \
  $(GRADE_BUILD)/trk_cam/reports/3_place_ir.txt $(GRADE_SETTINGS_seoul_trk)
	$(call grade_stage,seoul_trk,3_place_ir,$(GRADE)/flow/ir.tcl)
grade-ir: $(GRADE_BUILD)/trk_cam/reports/3_place_ir.txt $(GRADE_BUILD)/seoul_trk/reports/3_place_ir.txt
	@cat $^

# the IR analysis feed points are committed beside their generator
grade-bumps: $(GRADE_BUILD)/seoul_trk/3_pdn.odb
	cp $(GRADE_BUILD)/seoul_trk/bumps.toml signoff/seoul_trk_1200_bumps.toml

# pictures of the placed levels with their cell density, and of the routed ones with their signal wires
# $(call grade_picture,LEVEL,STAGE,WIRES)
define grade_picture
	@mkdir -p $(GRADE_BUILD)/$(1)/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(GRADE_BUILD)/$(1) DEF=$(GRADE_BUILD)/$(1)/$(2).def \
	  IMAGE=$(GRADE_BUILD)/$(1)/pictures/$(1)_$(2).png WIDTH=$(if $(3),800,600) WIRES=$(3) \
	  openroad -exit -no_splash $(GRADE)/flow/picture.tcl > $(GRADE_BUILD)/$(1)/logs/picture_$(2).log 2>&1
	@ls -l $(GRADE_BUILD)/$(1)/pictures/$(1)_$(2).png

endef

grade-pictures: $(GRADE_BUILD)/trk_cam/3_place.def $(GRADE_BUILD)/seoul_trk/3_place.def
	$(foreach level,trk_cam seoul_trk,$(call grade_picture,$(level),3_place,))

grade-pictures-routed: $(GRADE_BUILD)/trk_cam/6_final.def $(GRADE_BUILD)/seoul_trk/6_final.def
	$(foreach level,trk_cam seoul_trk,$(call grade_picture,$(level),6_final,1))

# floorplan and scan targets of the placed design; GRADE_CHECK_STAGE=3_place_gp checks the first placement
GRADE_CHECK_STAGE ?= 3_place
GRADE_CHECK_LEVELS ?= trk_cam seoul_trk
grade-check-floorplan: $(foreach level,$(GRADE_CHECK_LEVELS),$(GRADE_BUILD)/$(level)/$(GRADE_CHECK_STAGE).odb) $(if $(filter seoul_trk,$(GRADE_CHECK_LEVELS)),$(GRADE_FROZEN_PINS))
	@for level in $(GRADE_CHECK_LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(GRADE_BUILD)/$$level STAGE=$(GRADE_CHECK_STAGE) FROZEN_PINS=$(GRADE_FROZEN_PINS) $(PNR) $(GRADE)/scripts/check_floorplan.tcl \
	    > $(GRADE_BUILD)/$$level/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note)|floorplan check|rror' $(GRADE_BUILD)/$$level/reports/check_floorplan.txt; \
	  test $$status -eq 0 || exit 1; \
	done

# the same check on a damaged copy of each placed level must fail, on each fault that was put in
grade-check-floorplan-bad: $(foreach level,$(GRADE_CHECK_LEVELS),$(GRADE_BUILD)/$(level)/$(GRADE_CHECK_STAGE).odb) $(if $(filter seoul_trk,$(GRADE_CHECK_LEVELS)),$(GRADE_FROZEN_PINS))
	@for level in $(GRADE_CHECK_LEVELS); do \
	  report=$(GRADE_BUILD)/$$level/reports/check_floorplan_bad.txt; \
	  LEVEL=$$level BUILD_DIR=$(GRADE_BUILD)/$$level STAGE=$(GRADE_CHECK_STAGE) $(PNR) tests/cases/grade_floorplan_damage.tcl > $$report 2>&1 \
	    || { tail -5 $$report; exit 1; }; \
	  if LEVEL=$$level BUILD_DIR=$(GRADE_BUILD)/$$level STAGE=damaged FROZEN_PINS=$(GRADE_FROZEN_PINS) $(PNR) $(GRADE)/scripts/check_floorplan.tcl >> $$report 2>&1; then \
	    echo "floorplan check passed a damaged $$level"; exit 1; \
	  fi; \
	  while read -r name; do \
	    grep -q "^FAIL $$name:" $$report || { echo "floorplan check missed '$$name' in a damaged $$level"; exit 1; }; \
	  done < $(GRADE_BUILD)/$$level/damaged.expect; \
	  echo "floorplan check $$level: failed as it must on $$(wc -l < $(GRADE_BUILD)/$$level/damaged.expect) faults put in"; \
	done

# CI gates of the first placement, and each gate seen failing once on a damaged copy of the partition's
GRADE_GATE_CASES := unconstrained_output macro_overlap macro_off_grid macro_outside_core macro_orientation supply_pin power_grid
GRADE_GATES_BAD := $(GRADE_BUILD)/ci_gates

grade-check-gates: $(foreach level,$(GRADE_CHECK_LEVELS),$(GRADE_BUILD)/$(level)/reports/3_gates.txt)
	@cat $^ | grep -E '^gates'

# each damaged case must fail its own gate, which passed on the copy it was made from
grade-check-gates-bad: $(GRADE_BUILD)/trk_cam/reports/3_gates.txt
	@mkdir -p $(GRADE_GATES_BAD)
	@for case in $(GRADE_GATE_CASES); do \
	  LEVEL=trk_cam BUILD_DIR=$(GRADE_BUILD)/trk_cam CASE=$$case OUT_DIR=$(GRADE_GATES_BAD) \
	    $(PNR) tests/cases/gates_damage.tcl > $(GRADE_GATES_BAD)/$$case.log 2>&1 || { tail -5 $(GRADE_GATES_BAD)/$$case.log; exit 1; }; \
	  gate=$$(cat $(GRADE_GATES_BAD)/$$case.expect); \
	  if LEVEL=trk_cam BUILD_DIR=$(GRADE_BUILD)/trk_cam SDC=$(GRADE_SDC_trk_cam) DB=$(GRADE_GATES_BAD)/$$case.odb \
	    $(PNR) $(GRADE)/scripts/check_gates.tcl > $(GRADE_GATES_BAD)/$$case.txt 2>&1; then \
	    echo "gates passed a copy with $$case"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$gate:" $(GRADE_GATES_BAD)/$$case.txt || { echo "gates missed $$case ('$$gate' did not fail)"; exit 1; }; \
	  echo "gates: '$$gate' failed on $$case, as it must"; \
	done
	@cat $(GRADE_SDC_trk_cam) tests/cases/gates_unmatched.sdc > $(GRADE_GATES_BAD)/unmatched_port.sdc
	@if LEVEL=trk_cam BUILD_DIR=$(GRADE_BUILD)/trk_cam SDC=$(GRADE_GATES_BAD)/unmatched_port.sdc \
	  $(PNR) $(GRADE)/scripts/check_gates.tcl > $(GRADE_GATES_BAD)/unmatched_port.txt 2>&1; then \
	  echo "gates passed constraints that name a missing port"; exit 1; \
	fi
	@grep -q '^FAIL constraints:' $(GRADE_GATES_BAD)/unmatched_port.txt || { echo "gates missed unmatched_port"; exit 1; }
	@echo "gates: 'constraints' failed on unmatched_port, as it must"

# make signoff builds the speed grade as well
signoff: $(GRADE_DESIGNS) $(GRADE_BUILD)/trk_cam/6_final.gds $(GRADE_BUILD)/seoul_trk/6_final.gds $(GRADE_PARTITION_VIEWS)
