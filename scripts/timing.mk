# flat timing across the hierarchy, and clock insertion delay and skew at every level
.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad

TIMING_BUILD = build/timing
TIMING_TOP = seoul_trk
TIMING_TOP_BUILD = build/$(TIMING_TOP)
TIMING_PARTITION = trk_cam
TIMING_TIMEOUT = 900
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
CLOCK_SESSIONS = partition_SS partition_FF top_SS top_FF flat_SS flat_FF

# The routed levels are read as they stand and not rebuilt from here, so that a check never starts the layout
# flow. Run make flow first.
TIMING_INPUTS = $(TIMING_TOP_BUILD)/6_final.v $(TIMING_TOP_BUILD)/6_final.spef \
	build/$(TIMING_PARTITION)/6_final.v build/$(TIMING_PARTITION)/6_final.spef \
	build/$(TIMING_PARTITION)/views/$(TIMING_PARTITION)_slow.lib build/$(TIMING_PARTITION)/views/$(TIMING_PARTITION)_fast.lib
timing_inputs = for file in $(TIMING_INPUTS); do test -s $$file || { echo "timing: $$file is missing, run make flow"; exit 1; }; done

TIMING_ENV = TOP=$(TIMING_TOP) PARTITION=$(TIMING_PARTITION) \
	TOP_NETLIST=$(TIMING_TOP_BUILD)/6_final.v TOP_SPEF=$(TIMING_TOP_BUILD)/6_final.spef \
	PARTITION_NETLIST=build/$(TIMING_PARTITION)/6_final.v \
	PARTITION_SLOW_LIB=build/$(TIMING_PARTITION)/views/$(TIMING_PARTITION)_slow.lib \
	PARTITION_FAST_LIB=build/$(TIMING_PARTITION)/views/$(TIMING_PARTITION)_fast.lib

# Each session runs on one thread and at most four run at once. A session leaves its exit status, 124 on a
# time-out, for the summary to judge.
flat-timing flat-timing-bad clock-report clock-report-bad: PNR_THREADS = 1

# $(call timing_session,SCRIPT,OUT_DIR,ENVIRONMENT[,TIMEOUT])
timing_session = ( rm -rf $(2) && mkdir -p $(2) && $(TIMING_ENV) $(3) OUT_DIR=$(2) \
	/usr/bin/time -f "runtime %e s, peak memory %M kB" -o $(2)/session.time timeout $(or $(4),$(TIMING_TIMEOUT)) \
	$(PNR) $(1) > $(2)/session.log 2>&1; echo $$? > $(2)/exit_status )

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# $(call flat_session,SESSION,FOLDER[,SDC][,PARTITION_SPEF][,TIMEOUT])
flat_session = $(call timing_session,scripts/flat_timing.tcl,$(2)/$(1),MODE=$(call mode_of,$(1)) CORNER=$(call corner_of,$(1)) \
	SDC=$(or $(3),constraints/$(TIMING_TOP)_$(call mode_of,$(1)).sdc) \
	PARTITION_SPEF=$(or $(4),build/$(TIMING_PARTITION)/6_final.spef),$(5))

# $(call clock_session,SESSION,FOLDER[,PARTITION_SPEF])
clock_session = $(call timing_session,scripts/clock_report.tcl,$(2)/$(1),LEVEL=$(call mode_of,$(1)) CORNER=$(call corner_of,$(1)) \
	SDC=constraints/$(if $(filter partition,$(call mode_of,$(1))),$(TIMING_PARTITION),$(TIMING_TOP))_func.sdc \
	PARTITION_SPEF=$(or $(3),build/$(TIMING_PARTITION)/6_final.spef))

flat_summary = python3 scripts/timing_summary.py flat $(1) $(2)
clock_summary = python3 scripts/timing_summary.py clocks $(1) $(2)

# whole chip, func and shift, setup at SS and hold at FF
flat-timing:
	@$(timing_inputs)
	@echo "flat timing: $(FLAT_SESSIONS)"
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(session),$(TIMING_BUILD)/flat) &) wait
	@$(call flat_summary,$(TIMING_BUILD)/flat,$(FLAT_SESSIONS))

# insertion delay and skew in func: the partition alone, the top with the partition's views, and flat
clock-report:
	@$(timing_inputs)
	@echo "clock report: $(CLOCK_SESSIONS)"
	@$(foreach session,$(wordlist 1,4,$(CLOCK_SESSIONS)),$(call clock_session,$(session),$(TIMING_BUILD)/clocks) &) wait
	@$(foreach session,$(wordlist 5,6,$(CLOCK_SESSIONS)),$(call clock_session,$(session),$(TIMING_BUILD)/clocks) &) wait
	@$(call clock_summary,$(TIMING_BUILD)/clocks,$(CLOCK_SESSIONS))

# Every damaged case must fail the summary for its own reason: a core_clk period cut by 300 ps, a partition
# SPEF that holds one net, one that is missing, a session stopped by its time limit, figures cut off before
# their end, constraints without the late derate, and a session left out.
FLAT_BAD = $(TIMING_BUILD)/flat_bad

flat-timing-bad:
	@$(timing_inputs)
	@test -s $(TIMING_BUILD)/flat/func_SS/figures.txt || { echo "flat timing: run make flat-timing first"; exit 1; }
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@sed 's/-name core_clk -period 940 /-name core_clk -period 640 /' constraints/$(TIMING_TOP)_func.sdc > $(FLAT_BAD)/short_period.sdc
	@grep -q 'period 640 ' $(FLAT_BAD)/short_period.sdc || { echo "flat timing: the period was not cut"; exit 1; }
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' build/$(TIMING_PARTITION)/6_final.spef > $(FLAT_BAD)/one_net.spef
	@$(call flat_session,func_SS,$(FLAT_BAD)/short_period,$(FLAT_BAD)/short_period.sdc) & \
	  $(call flat_session,func_SS,$(FLAT_BAD)/one_net,,$(FLAT_BAD)/one_net.spef) & \
	  $(call flat_session,func_SS,$(FLAT_BAD)/missing_spef,,$(FLAT_BAD)/missing.spef) & \
	  $(call flat_session,func_SS,$(FLAT_BAD)/timed_out,,,2) & wait
	@mkdir -p $(FLAT_BAD)/cut_off && cp -r $(TIMING_BUILD)/flat/func_SS $(FLAT_BAD)/cut_off/
	@sed -i '/^complete /d' $(FLAT_BAD)/cut_off/func_SS/figures.txt
	@mkdir -p $(FLAT_BAD)/no_derate && cp -r $(TIMING_BUILD)/flat/func_SS $(FLAT_BAD)/no_derate/
	@sed -i '/^set_timing_derate -late /d' $(FLAT_BAD)/no_derate/func_SS/constraints.sdc
	@mkdir -p $(FLAT_BAD)/left_out && cp -r $(TIMING_BUILD)/flat/func_SS $(FLAT_BAD)/left_out/
	@for case in short_period:'negative setup slack, -[1-9][0-9][0-9]\.' one_net:'unannotated' missing_spef:'did not finish, exit status 1' \
	  timed_out:'did not finish, timed out' \
	  cut_off:"figures end before 'complete'" no_derate:'lack the late derate' \
	  left_out:'func FF: did not finish, no output'; do \
	  name=$${case%%:*}; expect=$${case#*:}; sessions=func_SS; test $$name = left_out && sessions="func_SS func_FF"; \
	  if $(call flat_summary,$(FLAT_BAD)/$$name,$$sessions) > $(FLAT_BAD)/$$name.txt 2>&1; then \
	    echo "flat timing passed $$name, and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $(FLAT_BAD)/$$name.txt || { echo "flat timing failed $$name, but not on '$$expect'"; \
	    cat $(FLAT_BAD)/$$name.txt; exit 1; }; \
	  echo "flat timing: $$name failed as it must, $$(grep -m 1 "^FAIL .*$$expect" $(FLAT_BAD)/$$name.txt)"; \
	done

# Every damaged case must fail the summary for its own reason: a report that is missing, a line that no rule
# reads, a clock whose section is gone, a partition SPEF that holds one net, and one that is missing.
CLOCK_BAD = $(TIMING_BUILD)/clocks_bad

clock-report-bad:
	@$(timing_inputs)
	@test -s $(TIMING_BUILD)/clocks/summary.txt || { echo "clock report: run make clock-report first"; exit 1; }
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	@for name in missing_file unparsed_line missing_clock one_net missing_spef; do cp -r $(TIMING_BUILD)/clocks $(CLOCK_BAD)/$$name; done
	@rm $(CLOCK_BAD)/missing_file/top_FF/latency.txt
	@sed -i '3i network latency reported in ns' $(CLOCK_BAD)/unparsed_line/flat_SS/latency.txt
	@sed -i '/^Clock ring_clk/,$$d' $(CLOCK_BAD)/missing_clock/partition_FF/skew_setup.txt
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' build/$(TIMING_PARTITION)/6_final.spef > $(CLOCK_BAD)/one_net.spef
	@$(call clock_session,partition_SS,$(CLOCK_BAD)/one_net,$(CLOCK_BAD)/one_net.spef) & \
	  $(call clock_session,partition_SS,$(CLOCK_BAD)/missing_spef,$(CLOCK_BAD)/missing.spef) & wait
	@for case in missing_file:'top FF: incomplete, latency.txt is missing' unparsed_line:'unparsed line' \
	  missing_clock:'ring_clk FF: the reports give no setup skew' one_net:'partition SS: [0-9]* unannotated' \
	  missing_spef:'partition SS: did not finish'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(call clock_summary,$(CLOCK_BAD)/$$name,$(CLOCK_SESSIONS)) > $(CLOCK_BAD)/$$name.txt 2>&1; then \
	    echo "clock report passed $$name, and must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $(CLOCK_BAD)/$$name.txt || { echo "clock report failed $$name, but not on '$$expect'"; \
	    cat $(CLOCK_BAD)/$$name.txt; exit 1; }; \
	  echo "clock report: $$name failed as it must, $$(grep -m 1 "^FAIL .*$$expect" $(CLOCK_BAD)/$$name.txt)"; \
	done
