# long tracking run of the patched copy, kept out of the bench's run list for its length
ECO_LONG := $(ECO_BUILD)/long
ECO_LONG_BAD := build/checks/long_release_1_0

.PHONY: eco-long eco-long-bad

# file list: $(call long_files,DESIGN_JSON,MODELS_DIR,BENCH_FILE)
long_files = { python3 scripts/design_files.py get $(1) files; ls $(2)/*.v $(KIT_CELL_MODELS); echo $(3); }

eco-long: $(ECO_DESIGN)
	rm -rf $(ECO_LONG) && mkdir -p $(ECO_LONG)
	cd $(ECO_SRC) && $(MODEL_PYTHON) -m model.gen_long --release $(ECO_RELEASE) --out $(abspath $(ECO_LONG))/cases \
	  > $(abspath $(ECO_LONG))/gen_long.log
	$(call long_files,$(ECO_DESIGN),$(ECO_SRC)/tb/models,$(ECO_SRC)/tb/tb_seoul_trk.sv) > $(ECO_LONG)/files.f
	$(call simulate,$(ECO_LONG)/files.f,$(BENCH_TOP),+test=long +cases=$(ECO_LONG)/cases +period_ns=$(PERIOD_NS),$(ECO_LONG)/long.log)
	@grep -h '^long:\|^rotation:' $(ECO_LONG)/gen_long.log $(ECO_LONG)/long.log

# The same run must fail on release 1.0, whose rotation leaves the bound at the third pose. Only the
# rotation check may fail there, since the cases come from release 1.0's model.
eco-long-bad: eco/bench.patch
	rm -rf $(ECO_LONG_BAD) && mkdir -p $(ECO_LONG_BAD)
	cp -r tb $(ECO_LONG_BAD)/
	patch -p1 -d $(ECO_LONG_BAD) --no-backup-if-mismatch --forward -s < eco/bench.patch
	$(MODEL_PYTHON) -m model.gen_long --release 1.0 --out $(ECO_LONG_BAD)/cases > $(ECO_LONG_BAD)/gen_long.log
	$(call long_files,designs/seoul_trk.json,$(ECO_LONG_BAD)/tb/models,$(ECO_LONG_BAD)/tb/tb_seoul_trk.sv) > $(ECO_LONG_BAD)/files.f
	! ( $(call simulate,$(ECO_LONG_BAD)/files.f,$(BENCH_TOP),+test=long +cases=$(ECO_LONG_BAD)/cases +period_ns=$(PERIOD_NS),$(ECO_LONG_BAD)/long.log) ) > /dev/null
	grep -m 1 -F 'max |R^T R - I| of the port' $(ECO_LONG_BAD)/long.log
	! grep -F 'differs from the model' $(ECO_LONG_BAD)/long.log
