# run from the project root: make -f tb/unit/sampler/Makefile
include tools/tools.mk

UNIT_DIR = tb/unit/sampler
UNIT_BUILD = build/unit_sampler
VECTORS = $(UNIT_BUILD)/vectors

# bench, parameter and vector file of each run
RUNS = multiplier warp_free warp_hold divider_free divider_hold tile_address interpolator sampler_one sampler_two

multiplier_BENCH = tb_multiplier
multiplier_ARGS =
warp_free_BENCH = tb_warp
warp_free_ARGS = -GHOLD=0 +vectors=$(VECTORS)/warp.txt
warp_hold_BENCH = tb_warp
warp_hold_ARGS = -GHOLD=1 +vectors=$(VECTORS)/warp.txt
divider_free_BENCH = tb_divider
divider_free_ARGS = -GHOLD=0 +vectors=$(VECTORS)/divider.txt
divider_hold_BENCH = tb_divider
divider_hold_ARGS = -GHOLD=1 +vectors=$(VECTORS)/divider.txt
tile_address_BENCH = tb_tile_address
tile_address_ARGS = +vectors=$(VECTORS)/tile.txt
interpolator_BENCH = tb_interpolator
interpolator_ARGS = +vectors=$(VECTORS)/interp.txt
SAMPLER_CASES = +vectors=$(VECTORS) +cases=scene,paired,clashing,random
sampler_one_BENCH = tb_sampler
sampler_one_ARGS = -GLANES=1 $(SAMPLER_CASES)
sampler_two_BENCH = tb_sampler
sampler_two_ARGS = -GLANES=2 $(SAMPLER_CASES)

.PHONY: unit unit-four-state unit-verilator vectors FORCE
unit: unit-four-state unit-verilator

unit-four-state: $(RUNS:%=$(UNIT_BUILD)/%.four_state.log)

unit-verilator: $(RUNS:%=$(UNIT_BUILD)/%.verilator.log)

# vectors from the reference model
vectors: $(VECTORS)/warp.txt

$(VECTORS)/warp.txt: $(UNIT_DIR)/make_vectors.py $(wildcard model/*.py)
	python3 $(UNIT_DIR)/make_vectors.py $(VECTORS)

# four-state simulator
$(UNIT_BUILD)/%.four_state.log: $(VECTORS)/warp.txt FORCE
	$(call simulate,$(UNIT_DIR)/$($*_BENCH).f,$($*_BENCH),$($*_ARGS),$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/%.verilator.log: $(VECTORS)/warp.txt FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module $($*_BENCH) -Mdir $(UNIT_BUILD)/verilator/$* \
		$(filter -G%,$($*_ARGS)) -f $(UNIT_DIR)/$($*_BENCH).f > $(UNIT_BUILD)/verilator/$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/$*.build.log; exit 1; }
	$(UNIT_BUILD)/verilator/$*/V$($*_BENCH) $(filter +%,$($*_ARGS)) > $@ 2>&1 && grep -qx 'BENCH PASS' $@ \
		|| { tail -20 $@; exit 1; }
