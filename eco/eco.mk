# release 1.1: the drift-free pose update as a functional ECO of the released top
# The frozen tree builds release 1.0 as it is. Its RTL and tests are copied, the patches below are applied
# to the copy in order, the patched top is synthesized, and the change goes into the base database.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(wildcard eco/rtl.patch eco/unit.patch eco/bench.patch eco/mutants.patch)
ECO_DESIGN := $(ECO_BUILD)/seoul_trk_eco.json
ECO_TOP := $(ECO_BUILD)/seoul_trk
ECO_BASE := $(FLOW_BUILD)/seoul_trk
ECO_RELEASE ?= 1.1
ECO_EXTRA_RUNS ?=

.PHONY: eco-source eco-synth eco-equivalence eco-layout eco-gds check-base check-base-bad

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
	python3 scripts/eco_design.py designs/seoul_trk.json $(ECO_SRC) $@ $(ECO_EXTRA_RUNS)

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

# the base: release 1.0's results as make builds them from this tree, against the committed manifest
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
