# A stage runs again when the content of its inputs changes (scripts/stamp), and reads the last stage's database.

FLOW_BUILD ?= build
NETLIST_trk_cam ?= $(FLOW_BUILD)/trk_cam/synth/netlist.v
NETLIST_seoul_trk ?= $(FLOW_BUILD)/seoul_trk/synth/netlist.v
SDC_trk_cam ?= constraints/trk_cam_func.sdc
SDC_seoul_trk ?= constraints/seoul_trk_func.sdc

SETTINGS_trk_cam := flow/trk_cam/settings.tcl flow/common.tcl flow/kit.tcl
SETTINGS_seoul_trk := flow/seoul_trk/settings.tcl flow/common.tcl flow/kit.tcl
VIEWS := $(FLOW_BUILD)/trk_cam/views
PARTITION_VIEWS := $(VIEWS)/trk_cam.lef $(VIEWS)/trk_cam_slow.lib $(VIEWS)/trk_cam_fast.lib $(VIEWS)/trk_cam_typical.lib

# $(call run_stage,LEVEL,STAGE,SCRIPT[,ENVIRONMENT])
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(4) \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" -o $(FLOW_BUILD)/$(1)/logs/$(2).time \
	  $(PNR) $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/logs/$(2).time
endef

stamp = @scripts/stamp $@ $(filter-out FORCE,$^)

.PHONY: floorplan place views top-views route final gds ir bumps pictures pictures-routed check-floorplan check-floorplan-bad check-gates check-gates-bad FORCE
floorplan: $(FLOW_BUILD)/trk_cam/2_floorplan.odb $(FLOW_BUILD)/seoul_trk/2_floorplan.odb
place: $(FLOW_BUILD)/trk_cam/3_place.odb $(FLOW_BUILD)/seoul_trk/3_place.odb
views: $(PARTITION_VIEWS)
route: $(FLOW_BUILD)/trk_cam/5_2_route.odb $(FLOW_BUILD)/seoul_trk/5_2_route.odb
final: $(FLOW_BUILD)/trk_cam/6_final.odb $(FLOW_BUILD)/seoul_trk/6_final.odb
gds: $(FLOW_BUILD)/trk_cam/6_final.gds $(FLOW_BUILD)/seoul_trk/6_final.gds
FORCE:

# partition
$(FLOW_BUILD)/trk_cam/2_floorplan.sig: flow/trk_cam/floorplan.tcl flow/scan_swap.tcl $(NETLIST_trk_cam) $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(FLOW_BUILD)/trk_cam/2_floorplan.odb: $(FLOW_BUILD)/trk_cam/2_floorplan.sig
	$(call run_stage,trk_cam,2_floorplan,flow/trk_cam/floorplan.tcl)

$(FLOW_BUILD)/trk_cam/3_pdn.sig: flow/trk_cam/pdn.tcl $(FLOW_BUILD)/trk_cam/2_floorplan.odb $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(FLOW_BUILD)/trk_cam/3_pdn.odb: $(FLOW_BUILD)/trk_cam/3_pdn.sig
	$(call run_stage,trk_cam,3_pdn,flow/trk_cam/pdn.tcl)

$(FLOW_BUILD)/trk_cam/3_place_gp.sig: flow/place_global.tcl flow/scan_stitch.tcl $(SDC_trk_cam) $(FLOW_BUILD)/trk_cam/3_pdn.odb $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(FLOW_BUILD)/trk_cam/3_place_gp.odb: $(FLOW_BUILD)/trk_cam/3_place_gp.sig
	$(call run_stage,trk_cam,3_place_gp,flow/place_global.tcl)

$(FLOW_BUILD)/trk_cam/3_gates.sig: scripts/check_gates.tcl $(SDC_trk_cam) $(FLOW_BUILD)/trk_cam/3_place_gp.odb $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(FLOW_BUILD)/trk_cam/reports/3_gates.txt: $(FLOW_BUILD)/trk_cam/3_gates.sig
	@rm -f $@
	$(call run_stage,trk_cam,3_gates,scripts/check_gates.tcl)
	@grep -E '^(PASS|FAIL|gates)' $(FLOW_BUILD)/trk_cam/logs/3_gates.log > $@

$(FLOW_BUILD)/trk_cam/3_place.sig: flow/place_detail.tcl scripts/worst_paths.py $(SDC_trk_cam) $(FLOW_BUILD)/trk_cam/3_place_gp.odb $(FLOW_BUILD)/trk_cam/reports/3_gates.txt $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(FLOW_BUILD)/trk_cam/3_place.odb: $(FLOW_BUILD)/trk_cam/3_place.sig
	$(call run_stage,trk_cam,3_place,flow/place_detail.tcl)
	@python3 scripts/worst_paths.py trk_cam $(FLOW_BUILD)/trk_cam/reports/3_place_paths.tsv $(FLOW_BUILD)/trk_cam/reports/worst_paths.txt

# clock tree, routing and the final database
# $(call layout_stages,LEVEL,EXTRA_CLOCK_TREE_INPUTS[,ROUTED_STAGE])
define layout_stages
$(FLOW_BUILD)/$(1)/4_cts.sig: flow/clock_tree.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/3_place.odb $(SETTINGS_$(1)) $(2) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/4_cts.sig
	$$(call run_stage,$(1),4_cts,flow/clock_tree.tcl)

$(FLOW_BUILD)/$(1)/5_1_grt.sig: flow/route_global.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/4_cts.odb $(SETTINGS_$(1)) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/5_1_grt.odb: $(FLOW_BUILD)/$(1)/5_1_grt.sig
	$$(call run_stage,$(1),5_1_grt,flow/route_global.tcl)

$(FLOW_BUILD)/$(1)/5_2_route.sig: flow/route_detail.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/5_1_grt.odb $(SETTINGS_$(1)) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/5_2_route.odb: $(FLOW_BUILD)/$(1)/5_2_route.sig
	$$(call run_stage,$(1),5_2_route,flow/route_detail.tcl)

# Vt recovery by setup slack, one corner a session
$(FLOW_BUILD)/$(1)/5_4_vt.sig: flow/vt_recover.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/$(or $(3),5_2_route).odb $(SETTINGS_$(1)) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/5_4_vt.odb: $(FLOW_BUILD)/$(1)/5_4_vt.sig
	$$(call run_stage,$(1),5_4_vt_before,flow/vt_recover.tcl,VT_STEP=before VT_FROM=$(or $(3),5_2_route))
	$$(call run_stage,$(1),5_4_vt_setup,flow/vt_recover.tcl,VT_STEP=setup VT_FROM=$(or $(3),5_2_route))
	$$(call run_stage,$(1),5_4_vt_hold,flow/vt_recover.tcl,VT_STEP=hold)

$(FLOW_BUILD)/$(1)/6_final.sig: flow/final.tcl $(SDC_$(1)) $(FLOW_BUILD)/$(1)/5_4_vt.odb $(SETTINGS_$(1)) FORCE
	$$(stamp)
$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.sig
	$$(call run_stage,$(1),6_final,flow/final.tcl,FINAL_FROM=5_4_vt)
endef

# GDS: the routed DEF streamed by the open layout tool, with the kit's cells and the partitions' own GDS
kit_files = $(shell printf 'source flow/kit.tcl\nputs [join $$%s]\n' $(1) | FLOW_HOME=$(FLOW_HOME) tclsh)
KIT_LEFS = $(call kit_files,tech_lef) $(call kit_files,cell_lefs) $(call kit_files,slvt_lef) $(call kit_files,sram_lefs)
KIT_GDS = $(call kit_files,kit_gds)
# $(call stream,LEVEL,BLOCK_LEFS,BLOCK_GDS)
define stream
	@echo "layout: $(1) gds"
	@klayout -zz -r flow/gds.py -rd tech=$(call kit_files,klayout_tech) -rd lefs="$(KIT_LEFS) $(2)" \
	  -rd design=$(FLOW_BUILD)/$(1)/6_final.def -rd gds="$(KIT_GDS) $(3)" -rd top=$(1) -rd empty='fakeram.*' \
	  -rd out=$(FLOW_BUILD)/$(1)/6_final.gds > $(FLOW_BUILD)/$(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/6_final_gds.log; rm -f $(FLOW_BUILD)/$(1)/6_final.gds; exit 1; }
	@tail -1 $(FLOW_BUILD)/$(1)/logs/6_final_gds.log
endef

$(eval $(call layout_stages,trk_cam))
$(FLOW_BUILD)/trk_cam/6_final.gds: $(FLOW_BUILD)/trk_cam/6_final.odb flow/gds.py flow/kit.tcl
	$(call stream,trk_cam)

# partition views from the routed partition, the abstract and each corner's timing in a session of its own
$(VIEWS)/views.sig: flow/views.tcl $(SDC_trk_cam) $(FLOW_BUILD)/trk_cam/6_final.odb $(SETTINGS_trk_cam) FORCE
	$(stamp)
$(VIEWS)/trk_cam.lef: $(VIEWS)/views.sig
	$(call run_stage,trk_cam,views_lef,flow/views.tcl,VIEW=lef)
$(VIEWS)/trk_cam_%.lib: $(VIEWS)/views.sig
	$(call run_stage,trk_cam,views_$*,flow/views.tcl,VIEW=$*)

# top
$(FLOW_BUILD)/seoul_trk/2_floorplan.sig: flow/seoul_trk/floorplan.tcl flow/scan_swap.tcl $(NETLIST_seoul_trk) $(PARTITION_VIEWS) $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/2_floorplan.odb: $(FLOW_BUILD)/seoul_trk/2_floorplan.sig
	$(call run_stage,seoul_trk,2_floorplan,flow/seoul_trk/floorplan.tcl)

$(FLOW_BUILD)/seoul_trk/3_pdn.sig: flow/seoul_trk/pdn.tcl flow/seoul_trk/bumps.tcl $(FLOW_BUILD)/seoul_trk/2_floorplan.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/3_pdn.odb: $(FLOW_BUILD)/seoul_trk/3_pdn.sig
	$(call run_stage,seoul_trk,3_pdn,flow/seoul_trk/pdn.tcl)

$(FLOW_BUILD)/seoul_trk/3_place_gp.sig: flow/place_global.tcl flow/scan_stitch.tcl $(SDC_seoul_trk) $(FLOW_BUILD)/seoul_trk/3_pdn.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/3_place_gp.odb: $(FLOW_BUILD)/seoul_trk/3_place_gp.sig
	$(call run_stage,seoul_trk,3_place_gp,flow/place_global.tcl)

$(FLOW_BUILD)/seoul_trk/3_gates.sig: scripts/check_gates.tcl $(SDC_seoul_trk) $(FLOW_BUILD)/seoul_trk/3_place_gp.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/reports/3_gates.txt: $(FLOW_BUILD)/seoul_trk/3_gates.sig
	@rm -f $@
	$(call run_stage,seoul_trk,3_gates,scripts/check_gates.tcl)
	@grep -E '^(PASS|FAIL|gates)' $(FLOW_BUILD)/seoul_trk/logs/3_gates.log > $@

$(FLOW_BUILD)/seoul_trk/3_place.sig: flow/place_detail.tcl scripts/worst_paths.py $(SDC_seoul_trk) $(FLOW_BUILD)/seoul_trk/3_place_gp.odb $(FLOW_BUILD)/seoul_trk/reports/3_gates.txt $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/3_place.odb: $(FLOW_BUILD)/seoul_trk/3_place.sig
	$(call run_stage,seoul_trk,3_place,flow/place_detail.tcl)
	@python3 scripts/worst_paths.py seoul_trk $(FLOW_BUILD)/seoul_trk/reports/3_place_paths.tsv $(FLOW_BUILD)/seoul_trk/reports/worst_paths.txt

$(eval $(call layout_stages,seoul_trk,flow/seoul_trk/clock_trunk.tcl,5_3_eco))

# ECO on the routed top: hold buffers in front of die outputs trimmed to the margin
$(FLOW_BUILD)/seoul_trk/5_3_eco.sig: flow/route_eco.tcl $(SDC_seoul_trk) $(FLOW_BUILD)/seoul_trk/5_2_route.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(FLOW_BUILD)/seoul_trk/5_3_eco.odb: $(FLOW_BUILD)/seoul_trk/5_3_eco.sig
	$(call run_stage,seoul_trk,5_3_eco,flow/route_eco.tcl)
# the top's own views for chip integration, made as the partition's are
TOP_VIEWS := $(FLOW_BUILD)/seoul_trk/views
$(TOP_VIEWS)/views.sig: flow/views.tcl $(SDC_seoul_trk) $(FLOW_BUILD)/seoul_trk/6_final.odb $(SETTINGS_seoul_trk) FORCE
	$(stamp)
$(TOP_VIEWS)/seoul_trk.lef: $(TOP_VIEWS)/views.sig
	$(call run_stage,seoul_trk,views_lef,flow/views.tcl,VIEW=lef)
$(TOP_VIEWS)/seoul_trk_%.lib: $(TOP_VIEWS)/views.sig
	$(call run_stage,seoul_trk,views_$*,flow/views.tcl,VIEW=$*)
top-views: $(TOP_VIEWS)/seoul_trk.lef $(foreach view,slow typical fast,$(TOP_VIEWS)/seoul_trk_$(view).lib)

$(FLOW_BUILD)/seoul_trk/6_final.gds: $(FLOW_BUILD)/seoul_trk/6_final.odb $(FLOW_BUILD)/trk_cam/6_final.gds $(VIEWS)/trk_cam.lef flow/gds.py flow/kit.tcl
	$(call stream,seoul_trk,$(VIEWS)/trk_cam.lef,$(FLOW_BUILD)/trk_cam/6_final.gds)

# DEF and netlist come with each database
FLOW_STAGES := $(foreach level,trk_cam seoul_trk,$(foreach stage,2_floorplan 3_pdn 3_place_gp 3_place 4_cts 5_1_grt 5_2_route 6_final,$(FLOW_BUILD)/$(level)/$(stage))) \
  $(FLOW_BUILD)/seoul_trk/5_3_eco $(FLOW_BUILD)/trk_cam/5_4_vt $(FLOW_BUILD)/seoul_trk/5_4_vt
$(addsuffix .def,$(FLOW_STAGES)): %.def: %.odb ;
$(addsuffix .v,$(FLOW_STAGES)): %.v: %.odb ;

# the first placement is handed on only once its gates pass, so a gate that fails stops CI there
$(FLOW_BUILD)/trk_cam/3_place_gp.def $(FLOW_BUILD)/trk_cam/3_place_gp.v: $(FLOW_BUILD)/trk_cam/reports/3_gates.txt
$(FLOW_BUILD)/seoul_trk/3_place_gp.def $(FLOW_BUILD)/seoul_trk/3_place_gp.v: $(FLOW_BUILD)/seoul_trk/reports/3_gates.txt

# static drop estimates of the placed levels, the top's with the partition's power
$(FLOW_BUILD)/trk_cam/reports/3_place_ir.txt: flow/ir.tcl $(FLOW_BUILD)/trk_cam/3_place.odb $(SETTINGS_trk_cam)
	$(call run_stage,trk_cam,3_place_ir,flow/ir.tcl)
$(FLOW_BUILD)/seoul_trk/reports/3_place_ir.txt: flow/ir.tcl $(FLOW_BUILD)/seoul_trk/3_place.odb signoff/seoul_trk_bumps.toml \
  $(FLOW_BUILD)/trk_cam/reports/3_place_ir.txt $(SETTINGS_seoul_trk)
	$(call run_stage,seoul_trk,3_place_ir,flow/ir.tcl)
ir: $(FLOW_BUILD)/trk_cam/reports/3_place_ir.txt $(FLOW_BUILD)/seoul_trk/reports/3_place_ir.txt
	@cat $^

# the IR analysis feed points are committed beside their generator
bumps: $(FLOW_BUILD)/seoul_trk/3_pdn.odb
	cp $(FLOW_BUILD)/seoul_trk/bumps.toml signoff/seoul_trk_bumps.toml

# pictures of the placed levels with their cell density, and of the routed ones with their signal wires
# $(call picture,LEVEL,STAGE,WIRES)
define picture
	@mkdir -p $(FLOW_BUILD)/$(1)/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) DEF=$(FLOW_BUILD)/$(1)/$(2).def \
	  IMAGE=$(FLOW_BUILD)/$(1)/pictures/$(1)_$(2).png WIDTH=$(if $(3),800,600) WIRES=$(3) \
	  openroad -exit -no_splash flow/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture_$(2).log 2>&1
	@ls -l $(FLOW_BUILD)/$(1)/pictures/$(1)_$(2).png

endef

pictures: $(FLOW_BUILD)/trk_cam/3_place.def $(FLOW_BUILD)/seoul_trk/3_place.def
	$(foreach level,trk_cam seoul_trk,$(call picture,$(level),3_place,))

pictures-routed: $(FLOW_BUILD)/trk_cam/6_final.def $(FLOW_BUILD)/seoul_trk/6_final.def
	$(foreach level,trk_cam seoul_trk,$(call picture,$(level),6_final,1))

# floorplan and scan targets of the placed design; CHECK_STAGE=3_place_gp checks the first placement
CHECK_STAGE ?= 3_place
CHECK_LEVELS ?= trk_cam seoul_trk
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(FLOW_BUILD)/$(level)/$(CHECK_STAGE).odb)
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(FLOW_BUILD)/$$level STAGE=$(CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/$$level/reports/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note)|floorplan check|rror' $(FLOW_BUILD)/$$level/reports/check_floorplan.txt; \
	  test $$status -eq 0 || exit 1; \
	done

# the same check on a damaged copy of each placed level must fail, on each fault that was put in
check-floorplan-bad: $(foreach level,$(CHECK_LEVELS),$(FLOW_BUILD)/$(level)/$(CHECK_STAGE).odb)
	@for level in $(CHECK_LEVELS); do \
	  report=$(FLOW_BUILD)/$$level/reports/check_floorplan_bad.txt; \
	  LEVEL=$$level BUILD_DIR=$(FLOW_BUILD)/$$level STAGE=$(CHECK_STAGE) $(PNR) tests/cases/floorplan_damage.tcl > $$report 2>&1 \
	    || { tail -5 $$report; exit 1; }; \
	  if LEVEL=$$level BUILD_DIR=$(FLOW_BUILD)/$$level STAGE=damaged $(PNR) scripts/check_floorplan.tcl >> $$report 2>&1; then \
	    echo "floorplan check passed a damaged $$level"; exit 1; \
	  fi; \
	  while read -r name; do \
	    grep -q "^FAIL $$name:" $$report || { echo "floorplan check missed '$$name' in a damaged $$level"; exit 1; }; \
	  done < $(FLOW_BUILD)/$$level/damaged.expect; \
	  echo "floorplan check $$level: failed as it must on $$(wc -l < $(FLOW_BUILD)/$$level/damaged.expect) faults put in"; \
	done

# CI gates of the first placement, and each gate seen failing once on a damaged copy of the partition's
GATE_CASES := unconstrained_output macro_overlap macro_off_grid macro_outside_core macro_orientation supply_pin power_grid
GATES_BAD := $(FLOW_BUILD)/ci_gates

check-gates: $(foreach level,$(CHECK_LEVELS),$(FLOW_BUILD)/$(level)/reports/3_gates.txt)
	@cat $^ | grep -E '^gates'

# each damaged case must fail its own gate, which passed on the copy it was made from
check-gates-bad: $(FLOW_BUILD)/trk_cam/reports/3_gates.txt
	@mkdir -p $(GATES_BAD)
	@for case in $(GATE_CASES); do \
	  LEVEL=trk_cam BUILD_DIR=$(FLOW_BUILD)/trk_cam CASE=$$case OUT_DIR=$(GATES_BAD) \
	    $(PNR) tests/cases/gates_damage.tcl > $(GATES_BAD)/$$case.log 2>&1 || { tail -5 $(GATES_BAD)/$$case.log; exit 1; }; \
	  gate=$$(cat $(GATES_BAD)/$$case.expect); \
	  if LEVEL=trk_cam BUILD_DIR=$(FLOW_BUILD)/trk_cam SDC=$(SDC_trk_cam) DB=$(GATES_BAD)/$$case.odb \
	    $(PNR) scripts/check_gates.tcl > $(GATES_BAD)/$$case.txt 2>&1; then \
	    echo "gates passed a copy with $$case"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$gate:" $(GATES_BAD)/$$case.txt || { echo "gates missed $$case ('$$gate' did not fail)"; exit 1; }; \
	  echo "gates: '$$gate' failed on $$case, as it must"; \
	done
	@cat $(SDC_trk_cam) tests/cases/gates_unmatched.sdc > $(GATES_BAD)/unmatched_port.sdc
	@if LEVEL=trk_cam BUILD_DIR=$(FLOW_BUILD)/trk_cam SDC=$(GATES_BAD)/unmatched_port.sdc \
	  $(PNR) scripts/check_gates.tcl > $(GATES_BAD)/unmatched_port.txt 2>&1; then \
	  echo "gates passed constraints that name a missing port"; exit 1; \
	fi
	@grep -q '^FAIL constraints:' $(GATES_BAD)/unmatched_port.txt || { echo "gates missed unmatched_port"; exit 1; }
	@echo "gates: 'constraints' failed on unmatched_port, as it must"
