# the project's own checks on the speed grade's routed levels, each in folders of its own
# The routed levels are read as they stand and never rebuilt from here, so run make grade-final first.

GRADE_CHECKS_BUILD ?= build/checks_1200
GRADE_TIMING_BUILD ?= build/timing_1200
GRADE_IR_MAPS_BUILD ?= build/ir_maps_1200
GRADE_IR_RUN_trk_cam ?= build/signoff/trk_cam_1200
GRADE_IR_RUN_seoul_trk ?= build/signoff/seoul_trk_1200

GRADE_ROUTED_trk_cam = $(GRADE_BUILD)/trk_cam/6_final
GRADE_ROUTED_seoul_trk = $(GRADE_BUILD)/seoul_trk/6_final

.PHONY: grade-checks grade-floorplan-routed grade-floorplan-routed-bad grade-targets grade-targets-bad \
	grade-scan-shift grade-scan-shift-bad grade-xcheck grade-xcheck-bad grade-flat-timing grade-flat-timing-bad \
	grade-clock-report grade-clock-report-bad grade-ir-stacked grade-ir-stacked-bad

grade-checks: grade-floorplan-routed grade-targets grade-scan-shift grade-xcheck grade-flat-timing grade-clock-report \
	grade-ir-stacked

# the floorplan and timing scripts walk the database or the timing graph, so one thread a session is enough
grade-floorplan-routed grade-floorplan-routed-bad grade-targets grade-targets-bad: PNR_THREADS = 1

# $(call grade_need,FILES)
grade_need = for file in $(1); do test -s $$file || { echo "grade checks: $$file is missing, run make grade-final first"; exit 1; }; done

# floorplan, scan and layer targets of the routed top
# $(call grade_floorplan,LEVEL,BUILD_DIR,STAGE,REPORT)
grade_floorplan = LEVEL=$(1) BUILD_DIR=$(2) STAGE=$(3) FROZEN_PINS=$(GRADE_FROZEN_PINS) \
	$(PNR) $(GRADE)/scripts/check_floorplan.tcl > $(4) 2>&1
GRADE_FLOORPLAN = $(GRADE_CHECKS_BUILD)/floorplan

grade-floorplan-routed:
	@$(call grade_need,$(GRADE_ROUTED_seoul_trk).odb $(GRADE_FROZEN_PINS))
	@mkdir -p $(GRADE_FLOORPLAN)
	@$(call grade_floorplan,seoul_trk,$(GRADE_BUILD)/seoul_trk,6_final,$(GRADE_FLOORPLAN)/seoul_trk.txt); status=$$?; \
	  grep -E '^(PASS|FAIL|note)|floorplan check|rror' $(GRADE_FLOORPLAN)/seoul_trk.txt; test $$status -eq 0

# $(call grade_damage,LEVEL,FOLDER): a damaged copy of a routed level and the checks that must fail on it
grade_damage = rm -rf $(2) && mkdir -p $(2) && ln -s $(abspath $(GRADE_ROUTED_$(1))).odb $(2)/6_final.odb \
	&& LEVEL=$(1) BUILD_DIR=$(2) STAGE=6_final $(PNR) tests/cases/grade_floorplan_damage.tcl > $(2)/damage.log 2>&1 \
	|| { tail -5 $(2)/damage.log; exit 1; }

# the same check on a damaged copy of the routed top must fail, on each fault that was put in
grade-floorplan-routed-bad:
	@$(call grade_need,$(GRADE_ROUTED_seoul_trk).odb $(GRADE_FROZEN_PINS))
	@$(call grade_damage,seoul_trk,$(GRADE_FLOORPLAN)/bad)
	@if $(call grade_floorplan,seoul_trk,$(GRADE_FLOORPLAN)/bad,damaged,$(GRADE_FLOORPLAN)/bad/check.txt); then \
	  echo "floorplan check passed the damaged routed top"; exit 1; \
	fi
	@while read -r name; do \
	  grep "^FAIL $$name:" $(GRADE_FLOORPLAN)/bad/check.txt || { echo "floorplan check missed '$$name' in the damaged routed top"; exit 1; }; \
	done < $(GRADE_FLOORPLAN)/bad/damaged.expect
	@echo "floorplan check: the damaged routed top failed as it must, on $$(wc -l < $(GRADE_FLOORPLAN)/bad/damaged.expect) faults put in"

# cell counts and SLVT share of both routed levels, the channels of the top and the utilization of the partition
# $(call grade_cells,LEVEL,SYNTH_RESULTS,NETLIST)
grade_cells = python3 scripts/check_targets.py --level $(1) --synth-results $(2) --netlist $(3)
# $(call grade_verdict,REPORT,NAME): the floorplan check's line on one target, which must be there and pass
grade_verdict = line=$$(grep -E '^(PASS|FAIL) $(2):' $(1)); echo "$${line:-FAIL $(2): no figure in $(1)}"; \
	case "$$line" in PASS*) ;; *) status=1;; esac
GRADE_TARGETS = $(GRADE_CHECKS_BUILD)/targets

grade-targets:
	@$(call grade_need,$(foreach level,$(GRADE_LEVELS),$(GRADE_BUILD)/$(level)/synth/results.txt $(GRADE_ROUTED_$(level)).v \
	  $(GRADE_ROUTED_$(level)).odb) $(GRADE_FROZEN_PINS))
	@mkdir -p $(GRADE_TARGETS)
	@status=0; \
	for level in $(GRADE_LEVELS); do \
	  $(call grade_cells,$$level,$(GRADE_BUILD)/$$level/synth/results.txt,$(GRADE_BUILD)/$$level/6_final.v) || status=1; \
	  $(call grade_floorplan,$$level,$(GRADE_BUILD)/$$level,6_final,$(GRADE_TARGETS)/$$level.txt); \
	done; \
	$(call grade_verdict,$(GRADE_TARGETS)/trk_cam.txt,utilization); \
	$(call grade_verdict,$(GRADE_TARGETS)/seoul_trk.txt,channels); \
	grep '^note: top utilization' $(GRADE_TARGETS)/seoul_trk.txt || status=1; \
	echo "targets: $$(test $$status = 0 && echo PASS || echo FAIL)"; exit $$status

# Each bad input must fail its own target: a partition netlist turned to SLVT, a cell count over the bound, the damaged
# top, whose partitions are moved apart, and the top's database checked as a partition, whose fill is far above 65%.
grade-targets-bad:
	@$(call grade_need,$(GRADE_ROUTED_trk_cam).v $(GRADE_BUILD)/trk_cam/synth/results.txt $(GRADE_ROUTED_seoul_trk).odb)
	@mkdir -p $(GRADE_TARGETS)/bad
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(GRADE_ROUTED_trk_cam).v > $(GRADE_TARGETS)/bad/slvt_heavy.v
	@if $(call grade_cells,trk_cam,$(GRADE_BUILD)/trk_cam/synth/results.txt,$(GRADE_TARGETS)/bad/slvt_heavy.v) \
	  > $(GRADE_TARGETS)/bad/slvt_heavy.txt; then echo "targets passed an SLVT netlist"; exit 1; fi
	@grep -E '^FAIL +slvt' $(GRADE_TARGETS)/bad/slvt_heavy.txt || { echo "targets failed the SLVT netlist for another reason"; exit 1; }
	@sed 's/^cells .*/cells 58501/' $(GRADE_BUILD)/trk_cam/synth/results.txt > $(GRADE_TARGETS)/bad/cells_over.txt
	@if $(call grade_cells,trk_cam,$(GRADE_TARGETS)/bad/cells_over.txt,$(GRADE_ROUTED_trk_cam).v) \
	  > $(GRADE_TARGETS)/bad/cells_over.log; then echo "targets passed 58501 cells"; exit 1; fi
	@grep -E '^FAIL +cells' $(GRADE_TARGETS)/bad/cells_over.log || { echo "targets failed 58501 cells for another reason"; exit 1; }
	@$(call grade_damage,seoul_trk,$(GRADE_TARGETS)/bad/moved)
	@$(call grade_floorplan,seoul_trk,$(GRADE_TARGETS)/bad/moved,damaged,$(GRADE_TARGETS)/bad/moved.txt); \
	  status=0; $(call grade_verdict,$(GRADE_TARGETS)/bad/moved.txt,channels); \
	  test $$status = 1 || { echo "targets passed channels of the damaged top"; exit 1; }
	@rm -rf $(GRADE_TARGETS)/bad/top && mkdir -p $(GRADE_TARGETS)/bad/top
	@ln -s $(abspath $(GRADE_ROUTED_seoul_trk)).odb $(GRADE_TARGETS)/bad/top/6_final.odb
	@$(call grade_floorplan,trk_cam,$(GRADE_TARGETS)/bad/top,6_final,$(GRADE_TARGETS)/bad/top.txt); \
	  status=0; $(call grade_verdict,$(GRADE_TARGETS)/bad/top.txt,utilization); \
	  test $$status = 1 || { echo "targets passed the utilization of the top's database"; exit 1; }
	@echo "targets: each bad input failed its own target, as it must"

# scan chains flushed through the routed netlists of both levels
GRADE_SCAN_VARIABLES = CHECKS_BUILD=$(GRADE_CHECKS_BUILD) \
	SCAN_NETLIST_trk_cam=$(GRADE_ROUTED_trk_cam).v SCAN_NETLIST_seoul_trk=$(GRADE_ROUTED_seoul_trk).v

grade-scan-shift:
	@$(call grade_need,$(GRADE_ROUTED_trk_cam).v $(GRADE_ROUTED_seoul_trk).v)
	@$(MAKE) --no-print-directory scan-shift $(GRADE_SCAN_VARIABLES)

grade-scan-shift-bad:
	@$(call grade_need,$(GRADE_ROUTED_trk_cam).v $(GRADE_ROUTED_seoul_trk).v)
	@$(MAKE) --no-print-directory scan-shift-bad $(GRADE_SCAN_VARIABLES)

# no control output unknown after reset, on the grade's RTL and on the routed netlists
grade-xcheck:
	@$(call grade_need,$(GRADE_BUILD)/seoul_trk_1200.json $(GRADE_ROUTED_trk_cam).v $(GRADE_ROUTED_seoul_trk).v)
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(GRADE_CHECKS_BUILD) XCHECK_DESIGN=$(GRADE_BUILD)/seoul_trk_1200.json \
	  XCHECK_NETLIST_trk_cam=$(GRADE_ROUTED_trk_cam).v XCHECK_NETLIST_seoul_trk=$(GRADE_ROUTED_seoul_trk).v

# cam0_ready is known in the grade's undamaged RTL and must be unknown once the BIST control's active flop has lost
# its reset, since active closes the camera ports
GRADE_XCHECK_BAD = $(GRADE_CHECKS_BUILD)/xcheck/bad
GRADE_BIST_CONTROL = $(GRADE)/rtl/trk_bist_control.sv

grade-xcheck-bad:
	@$(call grade_need,$(GRADE_BUILD)/seoul_trk_1200.json)
	@rm -rf $(GRADE_XCHECK_BAD) && mkdir -p $(GRADE_XCHECK_BAD)
	@{ python3 scripts/design_files.py get $(GRADE_BUILD)/seoul_trk_1200.json files; ls tb/models/*.v $(CELL_MODELS) tb/xcheck/tb_xcheck.sv; } \
	  > $(GRADE_XCHECK_BAD)/undamaged.f
	@sed '/if (!rst_n) begin/,/end else begin/{/active <= 1.b0;/d}' $(GRADE_BIST_CONTROL) > $(GRADE_XCHECK_BAD)/trk_bist_control.sv
	@test "$$(diff $(GRADE_BIST_CONTROL) $(GRADE_XCHECK_BAD)/trk_bist_control.sv | grep -c '^<')" = 1 \
	  || { echo "unknown outputs: the reset of active is not where it was in $(GRADE_BIST_CONTROL)"; exit 1; }
	@sed 's#^$(GRADE_BIST_CONTROL)$$#$(GRADE_XCHECK_BAD)/trk_bist_control.sv#' $(GRADE_XCHECK_BAD)/undamaged.f > $(GRADE_XCHECK_BAD)/files.f
	@grep -qx '$(GRADE_XCHECK_BAD)/trk_bist_control.sv' $(GRADE_XCHECK_BAD)/files.f \
	  || { echo "unknown outputs: the grade's file list does not name $(GRADE_BIST_CONTROL)"; exit 1; }
	@( $(call simulate,$(GRADE_XCHECK_BAD)/undamaged.f,tb_xcheck,+run_cycles=$(XCHECK_CYCLES),$(GRADE_XCHECK_BAD)/undamaged.log) ) > /dev/null || true
	@$(call fails,$(call simulate,$(GRADE_XCHECK_BAD)/files.f,tb_xcheck,+run_cycles=$(XCHECK_CYCLES),$(GRADE_XCHECK_BAD)/damaged.log),unknown outputs on the damaged RTL)
	@grep -E '^cam0_ready: .* 0 unknown' $(GRADE_XCHECK_BAD)/undamaged.log \
	  || { echo "cam0_ready was unknown in the undamaged RTL already"; exit 1; }
	@grep -E '^cam0_ready: .* [1-9][0-9]* unknown' $(GRADE_XCHECK_BAD)/damaged.log \
	  || { echo "cam0_ready stayed known in the damaged RTL"; exit 1; }
	@grep -m 3 '^ERROR cam0_ready ' $(GRADE_XCHECK_BAD)/damaged.log
	@echo "unknown outputs: cam0_ready unknown once its reset was removed, as it must be"

# flat timing and clock trees, in the sessions of scripts/timing.mk with the grade's netlists, views and constraints
GRADE_TIMING_INPUTS = $(GRADE_ROUTED_seoul_trk).v $(GRADE_ROUTED_seoul_trk).spef $(GRADE_ROUTED_trk_cam).v \
	$(GRADE_ROUTED_trk_cam).spef $(GRADE_VIEWS)/trk_cam_slow.lib $(GRADE_VIEWS)/trk_cam_fast.lib

grade-flat-timing grade-flat-timing-bad grade-clock-report grade-clock-report-bad: PNR_THREADS = 1
grade-flat-timing grade-flat-timing-bad grade-clock-report grade-clock-report-bad: TIMING_ENV = TOP=seoul_trk PARTITION=trk_cam \
	TOP_NETLIST=$(GRADE_ROUTED_seoul_trk).v TOP_SPEF=$(GRADE_ROUTED_seoul_trk).spef PARTITION_NETLIST=$(GRADE_ROUTED_trk_cam).v \
	PARTITION_SLOW_LIB=$(GRADE_VIEWS)/trk_cam_slow.lib PARTITION_FAST_LIB=$(GRADE_VIEWS)/trk_cam_fast.lib

# The release's flat session reports no port by name, so the grade's wraps it and adds the worst path of each
# camera stream, each camN_ready and each partition's input and output pins (ports.txt).
# $(call grade_flat_session,SESSION,FOLDER[,SDC][,PARTITION_SPEF])
grade_flat_session = $(call timing_session,$(GRADE)/scripts/flat_timing.tcl,$(2)/$(1),MODE=$(call mode_of,$(1)) \
	CORNER=$(call corner_of,$(1)) SDC=$(or $(3),$(GRADE)/constraints/seoul_trk_$(call mode_of,$(1)).sdc) \
	PARTITION_SPEF=$(or $(4),$(GRADE_ROUTED_trk_cam).spef))

# $(call grade_clock_session,SESSION,FOLDER[,PARTITION_SPEF])
grade_clock_session = $(call timing_session,scripts/clock_report.tcl,$(2)/$(1),LEVEL=$(call mode_of,$(1)) \
	CORNER=$(call corner_of,$(1)) \
	SDC=$(GRADE)/constraints/$(if $(filter partition,$(call mode_of,$(1))),trk_cam,seoul_trk)_func.sdc \
	PARTITION_SPEF=$(or $(3),$(GRADE_ROUTED_trk_cam).spef))

grade_port_paths = python3 $(GRADE)/scripts/port_paths.py $(1) $(2)

grade-flat-timing:
	@$(call grade_need,$(GRADE_TIMING_INPUTS))
	@echo "flat timing: $(FLAT_SESSIONS)"
	@$(foreach session,$(FLAT_SESSIONS),$(call grade_flat_session,$(session),$(GRADE_TIMING_BUILD)/flat) &) wait
	@$(call flat_summary,$(GRADE_TIMING_BUILD)/flat,$(FLAT_SESSIONS)); flat=$$?; \
	  $(call grade_port_paths,$(GRADE_TIMING_BUILD)/flat,$(FLAT_SESSIONS)); ports=$$?; test $$flat = 0 && test $$ports = 0

# Every damaged case must fail for its own reason: a core_clk period cut by 300 ps, a partition SPEF that holds
# one net, a port table without cam2's stream, and one that ends before it is complete.
GRADE_FLAT_BAD = $(GRADE_TIMING_BUILD)/flat_bad

grade-flat-timing-bad:
	@$(call grade_need,$(GRADE_TIMING_INPUTS))
	@test -s $(GRADE_TIMING_BUILD)/flat/func_SS/ports.txt || { echo "flat timing: run make grade-flat-timing first"; exit 1; }
	@rm -rf $(GRADE_FLAT_BAD) && mkdir -p $(GRADE_FLAT_BAD)
	@sed 's/-name core_clk -period 833 /-name core_clk -period 533 /' $(GRADE)/constraints/seoul_trk_func.sdc > $(GRADE_FLAT_BAD)/short_period.sdc
	@grep -q 'period 533 ' $(GRADE_FLAT_BAD)/short_period.sdc || { echo "flat timing: the period was not cut"; exit 1; }
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(GRADE_ROUTED_trk_cam).spef > $(GRADE_FLAT_BAD)/one_net.spef
	@$(call grade_flat_session,func_SS,$(GRADE_FLAT_BAD)/short_period,$(GRADE_FLAT_BAD)/short_period.sdc) & \
	  $(call grade_flat_session,func_SS,$(GRADE_FLAT_BAD)/one_net,,$(GRADE_FLAT_BAD)/one_net.spef) & wait
	@for name in no_stream cut_off; do mkdir -p $(GRADE_FLAT_BAD)/$$name && cp -r $(GRADE_TIMING_BUILD)/flat/func_SS $(GRADE_FLAT_BAD)/$$name/; done
	@sed -i '/^cam2_stream /d' $(GRADE_FLAT_BAD)/no_stream/func_SS/ports.txt
	@sed -i '/^complete$$/d' $(GRADE_FLAT_BAD)/cut_off/func_SS/ports.txt
	@for case in short_period:flat:'negative setup slack, -[1-9][0-9]*\.' short_period:ports:'cam[0-3]_(stream input|ready output): negative slack' \
	  one_net:flat:'unannotated' no_stream:ports:'cam2_stream input: missing' cut_off:ports:"ends before 'complete'"; do \
	  name=$${case%%:*}; rest=$${case#*:}; summary=$${rest%%:*}; expect=$${rest#*:}; \
	  if test $$summary = flat; then $(call flat_summary,$(GRADE_FLAT_BAD)/$$name,func_SS) > $(GRADE_FLAT_BAD)/$$name.$$summary.txt 2>&1; \
	  else $(call grade_port_paths,$(GRADE_FLAT_BAD)/$$name,func_SS) > $(GRADE_FLAT_BAD)/$$name.$$summary.txt 2>&1; fi; \
	  test $$? = 0 && { echo "flat timing ($$summary) passed $$name, and must fail"; exit 1; }; \
	  grep -q -E "^FAIL .*$$expect" $(GRADE_FLAT_BAD)/$$name.$$summary.txt || { echo "flat timing ($$summary) failed $$name, but not on '$$expect'"; \
	    cat $(GRADE_FLAT_BAD)/$$name.$$summary.txt; exit 1; }; \
	  echo "flat timing ($$summary): $$name failed as it must, $$(grep -m 1 -E "^FAIL .*$$expect" $(GRADE_FLAT_BAD)/$$name.$$summary.txt)"; \
	done

grade-clock-report:
	@$(call grade_need,$(GRADE_TIMING_INPUTS))
	@echo "clock report: $(CLOCK_SESSIONS)"
	@$(foreach session,$(wordlist 1,4,$(CLOCK_SESSIONS)),$(call grade_clock_session,$(session),$(GRADE_TIMING_BUILD)/clocks) &) wait
	@$(foreach session,$(wordlist 5,6,$(CLOCK_SESSIONS)),$(call grade_clock_session,$(session),$(GRADE_TIMING_BUILD)/clocks) &) wait
	@$(call clock_summary,$(GRADE_TIMING_BUILD)/clocks,$(CLOCK_SESSIONS))

# Every damaged case must fail for its own reason: a report that is missing, and a partition SPEF that holds one net.
GRADE_CLOCK_BAD = $(GRADE_TIMING_BUILD)/clocks_bad

grade-clock-report-bad:
	@$(call grade_need,$(GRADE_TIMING_INPUTS))
	@test -s $(GRADE_TIMING_BUILD)/clocks/summary.txt || { echo "clock report: run make grade-clock-report first"; exit 1; }
	@rm -rf $(GRADE_CLOCK_BAD) && mkdir -p $(GRADE_CLOCK_BAD)
	@cp -r $(GRADE_TIMING_BUILD)/clocks $(GRADE_CLOCK_BAD)/missing_file && rm $(GRADE_CLOCK_BAD)/missing_file/top_FF/latency.txt
	@mkdir -p $(GRADE_CLOCK_BAD)/one_net && cp -r $(GRADE_TIMING_BUILD)/clocks/* $(GRADE_CLOCK_BAD)/one_net/
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(GRADE_ROUTED_trk_cam).spef > $(GRADE_CLOCK_BAD)/one_net.spef
	@$(call grade_clock_session,partition_SS,$(GRADE_CLOCK_BAD)/one_net,$(GRADE_CLOCK_BAD)/one_net.spef)
	@for case in missing_file:'top FF: incomplete, latency.txt is missing' one_net:'partition SS: [0-9]* unannotated'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(call clock_summary,$(GRADE_CLOCK_BAD)/$$name,$(CLOCK_SESSIONS)) > $(GRADE_CLOCK_BAD)/$$name.txt 2>&1; then \
	    echo "clock report passed $$name, and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $(GRADE_CLOCK_BAD)/$$name.txt || { echo "clock report failed $$name, but not on '$$expect'"; \
	    cat $(GRADE_CLOCK_BAD)/$$name.txt; exit 1; }; \
	  echo "clock report: $$name failed as it must, $$(grep -m 1 "^FAIL .*$$expect" $(GRADE_CLOCK_BAD)/$$name.txt)"; \
	done

# static drop of both levels and stacked, at 1.25 times peak, from sign-off's ir results of the grade's levels
# The grade's limits files are linked under the release names, since the maps find the partition by its master.
GRADE_IR_LIMITS = $(GRADE_IR_MAPS_BUILD)/limits

# $(call grade_ir_results,TOP_RUN,PARTITION_RUN)
# The top's run must have passed its levels check, or its power and drop count none of the partitions' current
# (a first run that looked for the partition's report under the wrong name read 17.3 mW and 0.23%).
grade_ir_results = missing=0; for run in $(2) $(1); do for net in VDD VSS; do test -s $$run/ir/$$net.voltage.csv \
	|| { echo "FAIL: sign-off has no ir report in $$run ($$net.voltage.csv is missing), run sign-off's ir check of that level first"; \
	  missing=1; }; done; done; \
	python3 -c "import json, sys; checks = json.load(open(sys.argv[1]))['checks']; \
	  status = checks['levels']['status'] if 'levels' in checks else 'absent'; \
	  print('FAIL: the top run %s has levels %s, so its drop counts no partition current' % (sys.argv[2], status)) if status != 'pass' else None; \
	  sys.exit(status != 'pass')" $(1)/report.json $(1) || missing=1; test $$missing = 0

# $(call grade_ir_maps,TOP_RUN,PARTITION_RUN,OUT)
grade_ir_maps = $(call ir_maps,--run $(1) --level seoul_trk --partition-run $(2) --partition-level trk_cam \
	--limits-dir $(GRADE_IR_LIMITS) --out $(3))

grade-ir-stacked:
	@$(call grade_ir_results,$(GRADE_IR_RUN_seoul_trk),$(GRADE_IR_RUN_trk_cam))
	@mkdir -p $(GRADE_IR_LIMITS)
	@for level in $(GRADE_LEVELS); do ln -sfn $(abspath signoff/$${level}_1200.limits.toml) $(GRADE_IR_LIMITS)/$$level.limits.toml; done
	@$(call grade_ir_maps,$(GRADE_IR_RUN_seoul_trk),$(GRADE_IR_RUN_trk_cam),$(GRADE_IR_MAPS_BUILD)) > $(GRADE_IR_MAPS_BUILD)/ir_maps.log 2>&1; \
	  status=$$?; cat $(GRADE_IR_MAPS_BUILD)/ir_maps.log; exit $$status

# Each case must fail for its own reason: a top run without ir results, a partition pin 40 mV low, and the top's
# pins of u_cam1 10 mV low, which must fail the top and the stack.
GRADE_IR_BAD = $(GRADE_IR_MAPS_BUILD)/bad

grade-ir-stacked-bad:
	@$(call grade_ir_results,$(GRADE_IR_RUN_seoul_trk),$(GRADE_IR_RUN_trk_cam))
	@rm -rf $(GRADE_IR_BAD) && mkdir -p $(GRADE_IR_BAD)/no_ir/layout $(GRADE_IR_BAD)/partition/ir $(GRADE_IR_BAD)/top/ir
	@ln -s $(abspath $(GRADE_IR_RUN_seoul_trk))/layout/final.def $(GRADE_IR_BAD)/no_ir/layout/final.def
	@if ( $(call grade_ir_results,$(GRADE_IR_BAD)/no_ir,$(GRADE_IR_RUN_trk_cam)) ) > $(GRADE_IR_BAD)/no_ir.log 2>&1; then \
	  echo "ir maps passed a top run without ir results"; exit 1; \
	fi
	@grep -m 1 -E '^FAIL: sign-off has no ir report in $(GRADE_IR_BAD)/no_ir' $(GRADE_IR_BAD)/no_ir.log \
	  || { echo "ir maps failed the top run without ir results for another reason"; cat $(GRADE_IR_BAD)/no_ir.log; exit 1; }
	@mkdir -p $(GRADE_IR_BAD)/no_levels
	@for item in layout ir; do ln -s $(abspath $(GRADE_IR_RUN_seoul_trk))/$$item $(GRADE_IR_BAD)/no_levels/$$item; done
	@python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['checks']['levels']['status'] = 'fail'; \
	  json.dump(r, open(sys.argv[2], 'w'))" $(GRADE_IR_RUN_seoul_trk)/report.json $(GRADE_IR_BAD)/no_levels/report.json
	@if ( $(call grade_ir_results,$(GRADE_IR_BAD)/no_levels,$(GRADE_IR_RUN_trk_cam)) ) > $(GRADE_IR_BAD)/no_levels.log 2>&1; then \
	  echo "ir maps passed a top run whose levels check failed"; exit 1; \
	fi
	@grep -m 1 -E '^FAIL: the top run $(GRADE_IR_BAD)/no_levels has levels fail' $(GRADE_IR_BAD)/no_levels.log \
	  || { echo "ir maps failed the top run without levels for another reason"; cat $(GRADE_IR_BAD)/no_levels.log; exit 1; }
	@ln -s $(abspath $(GRADE_IR_RUN_trk_cam))/layout $(GRADE_IR_BAD)/partition/layout
	@awk -F, -v OFS=, 'NR == 200000 { $$6 = sprintf("%.6f", $$6 - 0.040) } { print }' \
	  $(GRADE_IR_RUN_trk_cam)/ir/VDD.voltage.csv > $(GRADE_IR_BAD)/partition/ir/VDD.voltage.csv
	@ln -s $(abspath $(GRADE_IR_RUN_trk_cam))/ir/VSS.voltage.csv $(GRADE_IR_BAD)/partition/ir/VSS.voltage.csv
	@ln -s $(abspath $(GRADE_IR_RUN_seoul_trk))/layout $(GRADE_IR_BAD)/top/layout
	@awk -F, -v OFS=, '$$1 == "u_cam1" { $$6 = sprintf("%.6f", $$6 - 0.010); found++ } { print } END { exit !found }' \
	  $(GRADE_IR_RUN_seoul_trk)/ir/VDD.voltage.csv > $(GRADE_IR_BAD)/top/ir/VDD.voltage.csv \
	  || { echo "ir maps: the top's VDD results hold no pin of u_cam1"; exit 1; }
	@ln -s $(abspath $(GRADE_IR_RUN_seoul_trk))/ir/VSS.voltage.csv $(GRADE_IR_BAD)/top/ir/VSS.voltage.csv
	@mkdir -p $(GRADE_IR_LIMITS)
	@for level in $(GRADE_LEVELS); do ln -sfn $(abspath signoff/$${level}_1200.limits.toml) $(GRADE_IR_LIMITS)/$$level.limits.toml; done
	@if $(call grade_ir_maps,$(GRADE_IR_RUN_seoul_trk),$(GRADE_IR_BAD)/partition,$(GRADE_IR_BAD)/partition) \
	  > $(GRADE_IR_BAD)/partition.log 2>&1; then echo "ir maps passed the low partition pin"; exit 1; fi
	@grep -E 'FAIL: trk_cam VDD drop' $(GRADE_IR_BAD)/partition.log \
	  || { echo "ir maps failed the low partition pin for another reason"; tail -3 $(GRADE_IR_BAD)/partition.log; exit 1; }
	@if $(call grade_ir_maps,$(GRADE_IR_BAD)/top,$(GRADE_IR_RUN_trk_cam),$(GRADE_IR_BAD)/top) \
	  > $(GRADE_IR_BAD)/top.log 2>&1; then echo "ir maps passed the low feed of u_cam1"; exit 1; fi
	@grep -E 'FAIL: (seoul_trk|stacked) VDD drop' $(GRADE_IR_BAD)/top.log
	@test $$(grep -c -E 'FAIL: (seoul_trk|stacked) VDD drop' $(GRADE_IR_BAD)/top.log) = 2 \
	  || { echo "ir maps failed the low feed of u_cam1, but not on both the top and the stack"; tail -3 $(GRADE_IR_BAD)/top.log; exit 1; }
	@echo "ir maps: failed on the top run without results, the top run without levels, the low partition pin and the low feed of u_cam1, as they must"
