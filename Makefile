include tools/tools.mk
-include flow/flow.mk
-include model/Makefile.inc
include scripts/checks.mk
include scripts/ir_maps.mk
include scripts/timing.mk

LEVELS = trk_cam seoul_trk
PERIOD_NS = 0.94
BENCH_TOP = tb_seoul_trk

design = python3 scripts/design_files.py get designs/$(1).json $(2)
rtl = $(shell $(call design,$(1),files))

.DELETE_ON_ERROR:
.PHONY: all designs check-designs synth equivalence sim units check-targets check-targets-bad flow signoff $(addprefix signoff-,$(LEVELS)) handoff \
	ci ci-function ci-early ci-equivalence ci-eco FORCE

all: synth

# file lists of the designs
designs:
	python3 scripts/design_files.py update $(foreach level,$(LEVELS),designs/$(level).json)

check-designs:
	python3 scripts/design_files.py check $(foreach level,$(LEVELS),designs/$(level).json)

# synthesis
# Each level is synthesized again when the content of its inputs changes (scripts/stamp). The top
# reads the partition's timing view; with PARTITION_LIB= it takes the partition as a black box.
PARTITION_LIB ?= build/trk_cam/views/trk_cam_slow.lib

synth: $(foreach level,$(LEVELS),build/$(level)/synth/netlist.v)

synth_inputs = tools/synth_$(1).tcl tools/tools.mk flow/kit.tcl constraints/$(1)_func.sdc designs/$(1).json $(call rtl,$(1))

build/trk_cam/synth/inputs.sig: FORCE
	@scripts/stamp $@ $(call synth_inputs,trk_cam)

build/seoul_trk/synth/inputs.sig: FORCE | $(PARTITION_LIB)
	@scripts/stamp $@ $(call synth_inputs,seoul_trk) $(PARTITION_LIB)

build/%/synth/netlist.v: build/%/synth/inputs.sig
	rm -f $@
	$(call synthesize,$*,$(@D),constraints/$*_func.sdc,$(if $(filter seoul_trk,$*),$(PARTITION_LIB)),$(call rtl,$*))

# each synthesized netlist against its RTL
equivalence: synth
	$(call prove,trk_cam,build/trk_cam/synth/netlist.v,build/trk_cam/equivalence/synth,,build/trk_cam/synth/stages,,$(call rtl,trk_cam))
	$(call prove,seoul_trk,build/seoul_trk/synth/netlist.v,build/seoul_trk/equivalence/synth,trk_cam,build/seoul_trk/synth/stages,,$(call rtl,seoul_trk))

# testbench runs on the RTL, with the SRAM models of tb/models and the kit's clock gate model
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sim:
	@mkdir -p build/sim
	@{ $(call design,seoul_trk,files); ls tb/models/*.v $(KIT_CELL_MODELS); $(call design,seoul_trk,bench.files); } > build/sim/files.f
	@$(call design,seoul_trk,bench.plusargs) | while read -r run; do \
		log=build/sim/$$(echo "$$run" | tr -c 'A-Za-z0-9=.,\n' '_').log; \
		echo "$$run"; \
		$(call simulate,build/sim/files.f,$(BENCH_TOP),$$run +period_ns=$(PERIOD_NS),$$log) || exit 1; \
	done

# layout, by the rules of flow/flow.mk
flow: gds views

# sign-off of every level, the partition first, and the project's own checks of the routed design
# RECORD=1 writes each level's figures to runs/signoff.csv, and RELEASE=1 applies the release bars.
SIGNOFF_CORES = 8
ROUTED_RESULTS = $(foreach level,$(LEVELS),build/$(level)/synth/netlist.v build/$(level)/6_final.def build/$(level)/6_final.gds)

signoff: $(ROUTED_RESULTS) views
	SIGNOFF_CORES=$(SIGNOFF_CORES) RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff_steps

signoff-trk_cam: build/trk_cam/synth/netlist.v build/trk_cam/6_final.def build/trk_cam/6_final.gds
	signoff run signoff/trk_cam.toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record)

signoff-seoul_trk: signoff-trk_cam $(ROUTED_RESULTS) views
	signoff run signoff/seoul_trk.toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record)

# hand-off views of both levels, from the routed databases and the last sign-off runs' IR results
HANDOFF = build/handoff
handoff_views = $(FLOW_BUILD)/trk_cam/views/trk_cam.lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/trk_cam/views/trk_cam_$(corner).lib) \
	$(1)/views/seoul_trk.lef $(foreach corner,slow typical fast,$(1)/views/seoul_trk_$(corner).lib)

# $(call handoff,FOLDER,TOP_BUILD,IR_MAPS)
define handoff
	@rm -rf $(1) && mkdir -p $(1)/constraints $(1)/ir_maps
	cp build/trk_cam/6_final.gds $(1)/trk_cam.gds && cp build/trk_cam/6_final.v $(1)/trk_cam.v && cp build/trk_cam/6_final.spef $(1)/trk_cam.spef
	cp $(2)/6_final.gds $(1)/seoul_trk.gds && cp $(2)/6_final.v $(1)/seoul_trk.v && cp $(2)/6_final.spef $(1)/seoul_trk.spef
	cp $(call handoff_views,$(2)) $(1)/
	cp $(foreach level,$(LEVELS),constraints/$(level)_func.sdc constraints/$(level)_shift.sdc) $(1)/constraints/
	cp $(3)/*.png $(1)/ir_maps/
	@cd $(1) && find . -type f | sort | xargs sha256sum > $(abspath $(1)).sums && mv $(abspath $(1)).sums SHA256SUMS
	@scripts/check_manifest.sh $(1) && cat $(1)/SHA256SUMS
endef

handoff: $(ROUTED_RESULTS) $(call handoff_views,$(FLOW_BUILD)/seoul_trk) ir-maps
	$(call handoff,$(HANDOFF),build/seoul_trk,$(IR_MAPS_BUILD))

# the manifest check must fail on a hand-off with a changed file and on one with a file left out
check-manifest-bad: handoff
	@rm -rf build/checks/handoff_changed build/checks/handoff_extra && mkdir -p build/checks
	cp -r $(HANDOFF) build/checks/handoff_changed && echo >> build/checks/handoff_changed/trk_cam.v
	! scripts/check_manifest.sh build/checks/handoff_changed
	cp -r $(HANDOFF) build/checks/handoff_extra && touch build/checks/handoff_extra/unlisted.txt
	! scripts/check_manifest.sh build/checks/handoff_extra

# targets of the specification that sign-off does not measure: cell counts against the planned
# sizes and the SLVT share
TARGET_STAGE ?= 3_place

check-targets: $(foreach level,$(LEVELS),build/$(level)/synth/netlist.v build/$(level)/$(TARGET_STAGE).v)
	status=0; $(foreach level,$(LEVELS),python3 scripts/check_targets.py --level $(level) \
		--synth-results build/$(level)/synth/results.txt --netlist build/$(level)/$(TARGET_STAGE).v || status=1;) exit $$status

# the same check must fail on a netlist whose cells are turned to SLVT, and on a count over the bound
check-targets-bad: build/trk_cam/synth/netlist.v build/trk_cam/$(TARGET_STAGE).v
	@mkdir -p build/checks
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/trk_cam/$(TARGET_STAGE).v > build/checks/slvt_heavy.v
	! python3 scripts/check_targets.py --level trk_cam --synth-results build/trk_cam/synth/results.txt \
		--netlist build/checks/slvt_heavy.v
	sed 's/^cells .*/cells 58501/' build/trk_cam/synth/results.txt > build/checks/cells_over.txt
	! python3 scripts/check_targets.py --level trk_cam --synth-results build/checks/cells_over.txt \
		--netlist build/trk_cam/$(TARGET_STAGE).v

# unit benches of the RTL blocks, in both simulators
UNIT_FOLDERS = infra sampler cam arith top crossing cam_reset

units:
	$(foreach folder,$(UNIT_FOLDERS),$(MAKE) -f tb/unit/$(folder)/Makefile unit &&) true

# continuous integration
# The partition is laid out through global placement, its constraints are checked there and the
# top's on its netlist, and the placed netlist is proved equal to the RTL.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_CORES = 4
CI_PLACED = build/trk_cam/3_place_gp

# each step runs even after a failure, and the last line counts both
ci:
	scripts/ci_steps

ci-function:
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(CI_CORES) --only $(CI_CHECKS) --out build/signoff/$(level).ci &&) true

# release 1.1: the ECO configuration's lock, design and bench on the patched copy, and its synthesized
# netlist's constraints; its coverage and mutants run in make signoff
ci-eco: eco-synth views
	signoff run signoff/seoul_trk_eco.toml -j $(CI_CORES) --only lock,design,bench --out build/signoff/seoul_trk_eco.ci
	signoff run signoff/seoul_trk_eco.toml --early build/eco/seoul_trk/synth/netlist.v --out build/signoff/seoul_trk_eco.early

ci-early: $(CI_PLACED).def build/seoul_trk/synth/netlist.v views
	signoff run signoff/trk_cam.toml --early $(CI_PLACED).def
	signoff run signoff/seoul_trk.toml --early build/seoul_trk/synth/netlist.v

ci-equivalence: $(CI_PLACED).v build/trk_cam/synth/netlist.v
	$(call prove,trk_cam,$(CI_PLACED).v,build/trk_cam/equivalence/placed,,build/trk_cam/synth/stages,scan,$(call rtl,trk_cam))

FORCE:

include scripts/arrays.mk
include eco/eco.mk
include eco/vt.mk
include scripts/glitch.mk
include eco/release_1_2.mk
include eco/release_1_3.mk
include grade_1200/grade.mk
include grade_1200/vt.mk
include grade_1200/checks.mk
include grade_1200/glitch.mk
