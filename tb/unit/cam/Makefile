# run from the project root: make -f tb/unit/cam/Makefile
include tools/tools.mk

UNIT_DIR = tb/unit/cam
UNIT_BUILD = build/unit_cam
VECTORS = $(UNIT_BUILD)/vectors
LANE_COUNTS = 1 2
START_STATES = 3 11

.PHONY: unit unit-four-state unit-random unit-verilator FORCE
unit: unit-four-state unit-random unit-verilator

$(VECTORS)/expect.hex: $(UNIT_DIR)/make_vectors.py model/trk_model.py model/scene.py
	python3 $(UNIT_DIR)/make_vectors.py $(VECTORS)

unit-four-state: $(LANE_COUNTS:%=$(UNIT_BUILD)/four_state_lanes%.log)

unit-verilator: $(LANE_COUNTS:%=$(UNIT_BUILD)/verilator_lanes%.log)

# four-state simulator
$(UNIT_BUILD)/four_state_lanes%.log: $(VECTORS)/expect.hex FORCE
	$(call simulate,$(UNIT_DIR)/tb_trk_cam.f,tb_trk_cam,-GLANES=$* +vectors=$(VECTORS),$@)

# the partition starts from a random state, with each lane count
unit-random: $(foreach state,$(START_STATES),$(LANE_COUNTS:%=$(UNIT_BUILD)/random$(state)_lanes%.log))

$(UNIT_BUILD)/random%.log: $(VECTORS)/expect.hex FORCE
	$(call simulate,$(UNIT_DIR)/tb_trk_cam.f,tb_trk_cam,-GLANES=$(lastword $(subst _lanes, ,$*)) \
		--two-state=random:$(firstword $(subst _lanes, ,$*)) --two-state-module trk_cam +vectors=$(VECTORS),$@)

# two-state, as sign-off runs benches
$(UNIT_BUILD)/verilator_lanes%.log: $(VECTORS)/expect.hex FORCE
	@mkdir -p $(UNIT_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_trk_cam -GLANES=$* \
		-Mdir $(UNIT_BUILD)/verilator/lanes$* -f $(UNIT_DIR)/tb_trk_cam.f \
		> $(UNIT_BUILD)/verilator/lanes$*.build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/verilator/lanes$*.build.log; exit 1; }
	$(UNIT_BUILD)/verilator/lanes$*/Vtb_trk_cam +vectors=$(VECTORS) > $@ 2>&1 \
		&& grep -qx 'BENCH PASS' $@ || { tail -20 $@; exit 1; }
