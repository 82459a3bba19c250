# scan shift through every chain, and unknown control outputs after reset
.PHONY: scan-shift scan-shift-trk_cam scan-shift-seoul_trk scan-shift-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad

CHECKS_BUILD = build/checks
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v)) $(STDCELL_MODELS)/empty.v

# the kit has functional models of its RVT cells only, and the other threshold voltages behave alike
fold_vt = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# $(call fails,COMMAND,WHAT) passes only when COMMAND fails
fails = if ( $(1) ) > /dev/null 2>&1; then echo "$(2) passed, and must fail"; exit 1; fi

# scan chains
# The placed netlists are checked unless SCAN_NETLIST_trk_cam and SCAN_NETLIST_seoul_trk name others, such as the routed ones.
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_NETLIST_trk_cam ?= build/trk_cam/3_place.v
SCAN_NETLIST_seoul_trk ?= build/seoul_trk/3_place.v
SCAN_SEED ?= 1
SCAN_RANDOM_BITS ?= 1024
SYNC_FIRST_STAGE = \.meta(\[[0-9]+\])?(_reg)?(\$$.*)?$$

SCAN_CHAINS_trk_cam = --chain core_clk:0,1,2 --chain ring_clk:3
SCAN_CHAINS_seoul_trk = --chain core_clk:16,17 --chain ring_clk:18 \
	--partition u_cam0:0 --partition u_cam1:4 --partition u_cam2:8 --partition u_cam3:12 \
	--partition-table $(SCAN_BUILD)/trk_cam/chains.tsv
SCAN_MODELS_trk_cam = tb/models/fakeram_256x128.v
SCAN_MODELS_seoul_trk = tb/models/fakeram7_2048x39.v
SCAN_BENCH_trk_cam = tb/scan/scan_shifter.sv tb/scan/tb_scan_trk_cam.sv
SCAN_BENCH_seoul_trk = tb/scan/trk_cam_chains.sv tb/scan/scan_shifter.sv tb/scan/tb_scan_seoul_trk.sv

# $(call scan_trace,LEVEL,NETLIST,OUT_PREFIX)
scan_trace = python3 scripts/scan_shift/chains.py $(2) --models $(CELL_MODELS) $(SCAN_MODELS_$(1)) \
	$(if $(filter seoul_trk,$(1)),$(SCAN_NETLIST_trk_cam)) $(SCAN_CHAINS_$(1)) --sync-first-stage '$(SYNC_FIRST_STAGE)' \
	--table $(3).tsv --order $(3).order > $(3).trace.log 2>&1

# $(call scan_sim,LEVEL,NETLIST,TABLE,OUT_PREFIX)
scan_sim = $(call fold_vt,$(2),$(4).v) \
	&& { ls $(CELL_MODELS) $(SCAN_MODELS_$(1)); echo $(4).v; ls $(SCAN_BENCH_$(1)); } > $(4).f \
	&& $(call simulate,$(4).f,tb_scan_$(1),+chains=$(3) +partition_chains=$(SCAN_BUILD)/trk_cam/chains.tsv \
		+seed=$(SCAN_SEED) +random_bits=$(SCAN_RANDOM_BITS),$(4).log)

scan-shift: scan-shift-trk_cam scan-shift-seoul_trk

scan-shift-trk_cam scan-shift-seoul_trk: scan-shift-%:
	@mkdir -p $(SCAN_BUILD)/$*
	@echo "scan shift: $* from $(SCAN_NETLIST_$*)"
	@$(call scan_trace,$*,$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/chains) || { cat $(SCAN_BUILD)/$*/chains.trace.log; exit 1; }
	@cat $(SCAN_BUILD)/$*/chains.trace.log
	@$(call scan_sim,$*,$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/chains.tsv,$(SCAN_BUILD)/$*/shift)
	@grep -E '^(chain|shifted)' $(SCAN_BUILD)/$*/shift.log

scan-shift-seoul_trk: scan-shift-trk_cam

# Each damaged netlist must fail the trace with the fault put in, and the shift run against the chain
# table of the undamaged netlist on the chains that the fault touches.
SCAN_BAD = $(SCAN_BUILD)/bad

scan-shift-bad: scan-shift
	@mkdir -p $(SCAN_BAD)
	@for fault in cut swap clock sync wiring; do \
	  level=$$(test $$fault = wiring && echo seoul_trk || echo trk_cam); \
	  netlist=$$(test $$level = trk_cam && echo $(SCAN_NETLIST_trk_cam) || echo $(SCAN_NETLIST_seoul_trk)); \
	  python3 tests/cases/scan_damage.py $$fault $$netlist $(SCAN_BUILD)/$$level/chains.order $(SCAN_BAD)/$$fault.damaged.v \
	    || exit 1; \
	  if [ $$level = trk_cam ]; then \
	    $(call fails,$(call scan_trace,trk_cam,$(SCAN_BAD)/$$fault.damaged.v,$(SCAN_BAD)/$$fault),scan trace of $$fault); \
	  else \
	    $(call fails,$(call scan_trace,seoul_trk,$(SCAN_BAD)/$$fault.damaged.v,$(SCAN_BAD)/$$fault),scan trace of $$fault); \
	  fi; \
	  grep -F "$$(cat $(SCAN_BAD)/$$fault.damaged.v.expect)" $(SCAN_BAD)/$$fault.trace.log \
	    || { echo "scan trace of $$fault missed the fault"; exit 1; }; \
	done
	@$(call fails,$(call scan_sim,trk_cam,$(SCAN_BAD)/cut.damaged.v,$(SCAN_BUILD)/trk_cam/chains.tsv,$(SCAN_BAD)/cut_shift),shift run of cut)
	@$(call fails,$(call scan_sim,trk_cam,$(SCAN_BAD)/swap.damaged.v,$(SCAN_BUILD)/trk_cam/chains.tsv,$(SCAN_BAD)/swap_shift),shift run of swap)
	@$(call fails,$(call scan_sim,trk_cam,$(SCAN_BAD)/clock.damaged.v,$(SCAN_BUILD)/trk_cam/chains.tsv,$(SCAN_BAD)/clock_shift),shift run of clock)
	@$(call fails,$(call scan_sim,trk_cam,$(SCAN_BAD)/sync.damaged.v,$(SCAN_BUILD)/trk_cam/chains.tsv,$(SCAN_BAD)/sync_shift),shift run of sync)
	@$(call fails,$(call scan_sim,seoul_trk,$(SCAN_BAD)/wiring.damaged.v,$(SCAN_BUILD)/seoul_trk/chains.tsv,$(SCAN_BAD)/wiring_shift),shift run of wiring)
	@for fault in cut swap clock sync wiring; do \
	  for chain in $$(cat $(SCAN_BAD)/$$fault.damaged.v.chains); do \
	    grep -E "^chain $$chain .* [1-9][0-9]* mismatches" $(SCAN_BAD)/$${fault}_shift.log \
	      || { echo "shift run of $$fault passed chain $$chain"; exit 1; }; \
	  done; \
	done
	@echo "scan shift: the trace and the shift run failed on every damaged netlist, as they must"

# unknown control outputs after reset
# The top's synthesized netlist runs with the partition's synthesized netlist.
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck
XCHECK_NETLIST_trk_cam ?= build/trk_cam/synth/netlist.v
XCHECK_NETLIST_seoul_trk ?= build/seoul_trk/synth/netlist.v
XCHECK_CYCLES ?= 2000
XCHECK_DESIGN ?= designs/seoul_trk.json
XCHECK_SUMMARY = '^(ERROR|core_rst_n|ring_rst_n|BENCH|.* samples, )'

# $(call xcheck_run,FILE_LIST,LOG): the summary is shown whether the run passes or fails
xcheck_run = ( $(call simulate,$(1),tb_xcheck,+run_cycles=$(XCHECK_CYCLES),$(2)) ) > /dev/null; \
	status=$$?; grep -E $(XCHECK_SUMMARY) $(2); exit $$status

xcheck_rtl = ( mkdir -p $(XCHECK_BUILD)/rtl \
	&& { python3 scripts/design_files.py get $(XCHECK_DESIGN) files; ls tb/models/*.v $(CELL_MODELS) tb/xcheck/tb_xcheck.sv; } > $(XCHECK_BUILD)/rtl/files.f \
	&& echo "unknown outputs: RTL of $(XCHECK_DESIGN)" \
	&& $(call xcheck_run,$(XCHECK_BUILD)/rtl/files.f,$(XCHECK_BUILD)/rtl/sim.log) )

xcheck_netlist = ( mkdir -p $(XCHECK_BUILD)/netlist \
	&& $(call fold_vt,$(XCHECK_NETLIST_trk_cam),$(XCHECK_BUILD)/netlist/trk_cam.v) \
	&& $(call fold_vt,$(XCHECK_NETLIST_seoul_trk),$(XCHECK_BUILD)/netlist/seoul_trk.v) \
	&& { ls $(CELL_MODELS) tb/models/*.v; echo $(XCHECK_BUILD)/netlist/trk_cam.v; echo $(XCHECK_BUILD)/netlist/seoul_trk.v; \
	  echo tb/xcheck/tb_xcheck.sv; } > $(XCHECK_BUILD)/netlist/files.f \
	&& echo "unknown outputs: $(XCHECK_NETLIST_seoul_trk) with $(XCHECK_NETLIST_trk_cam)" \
	&& $(call xcheck_run,$(XCHECK_BUILD)/netlist/files.f,$(XCHECK_BUILD)/netlist/sim.log) )

# the netlist runs even when the RTL fails
xcheck:
	@$(xcheck_rtl); rtl=$$?; $(xcheck_netlist); netlist=$$?; test $$rtl = 0 && test $$netlist = 0

xcheck-rtl:
	@$(xcheck_rtl)

xcheck-netlist:
	@$(xcheck_netlist)

# a camera ready is known in the undamaged RTL and must be unknown once a flop behind it has lost its reset
xcheck-bad:
	@mkdir -p $(XCHECK_BUILD)/bad
	@{ $(call design,seoul_trk,files); ls tb/models/*.v $(CELL_MODELS) tb/xcheck/tb_xcheck.sv; } > $(XCHECK_BUILD)/bad/undamaged.f
	@python3 tests/cases/xcheck_damage.py $(XCHECK_BUILD)/bad/undamaged.f $(XCHECK_BUILD)/bad
	@( $(call simulate,$(XCHECK_BUILD)/bad/undamaged.f,tb_xcheck,+run_cycles=$(XCHECK_CYCLES),$(XCHECK_BUILD)/bad/undamaged.log) ) > /dev/null || true
	@$(call fails,$(call simulate,$(XCHECK_BUILD)/bad/files.f,tb_xcheck,+run_cycles=$(XCHECK_CYCLES),$(XCHECK_BUILD)/bad/damaged.log),unknown outputs on the damaged RTL)
	@signal=$$(cat $(XCHECK_BUILD)/bad/expect); \
	  grep -E "^$$signal: .* 0 unknown" $(XCHECK_BUILD)/bad/undamaged.log \
	    || { echo "$$signal was unknown in the undamaged RTL already"; exit 1; }; \
	  grep -E "^$$signal: .* [1-9][0-9]* unknown" $(XCHECK_BUILD)/bad/damaged.log \
	    || { echo "$$signal stayed known in the damaged RTL"; exit 1; }; \
	  grep -m 3 "^ERROR $$signal " $(XCHECK_BUILD)/bad/damaged.log; \
	  echo "unknown outputs: $$signal unknown once its reset was removed, as it must be"

# own seed and start state for every random start of the gate-level runs
.PHONY: gatesim-starts gatesim-starts-bad
SIGNOFF_DIRS ?= build/signoff/trk_cam build/signoff/seoul_trk
GATESIM_STARTS_BUILD ?= $(CHECKS_BUILD)/gatesim_starts

gatesim-starts:
	@python3 scripts/gatesim_starts.py $(SIGNOFF_DIRS)

# a copy of the first folder's logs in which one run's second start repeats its first must fail
gatesim-starts-bad:
	@bad=$(GATESIM_STARTS_BUILD)/bad/$(notdir $(firstword $(SIGNOFF_DIRS))); rm -rf $$bad; \
	for netlist in synth final; do \
	  mkdir -p $$bad/gatesim/$$netlist && cp $(firstword $(SIGNOFF_DIRS))/gatesim/$$netlist/run.*.log* $$bad/gatesim/$$netlist/ || exit 1; \
	done; \
	first=$$(ls $$bad/gatesim/final/run.*.seed1.log | head -1); \
	cp $$first $${first%.seed1.log}.seed2.log && cp $$first.cmd $${first%.seed1.log}.seed2.log.cmd || exit 1; \
	python3 scripts/gatesim_starts.py $$bad > $$bad.log 2>&1; status=$$?; \
	grep -E '^(FAIL|gatesim starts)' $$bad.log; \
	test $$status = 1 || { echo "gatesim starts of $$bad passed, and must fail"; exit 1; }; \
	grep -q -E '^FAIL .* final .*: seed [0-9]+ repeated \(seed1, seed2\)' $$bad.log \
	  && grep -q -E '^FAIL .* final .*: tag [0-9a-f]+ repeated \(seed1, seed2\)' $$bad.log \
	  || { echo "gatesim starts of $$bad failed, but not on the repeated start"; exit 1; }; \
	echo "gatesim starts: the repeated start failed, as it must"
