# IR maps at 1.25 times peak power, from the voltage files of the last sign-off run of each level
.PHONY: ir-maps ir-maps-bad

IR_MAPS_BUILD = build/ir_maps
IR_RUN_trk_cam ?= build/signoff/trk_cam
IR_RUN_seoul_trk ?= build/signoff/seoul_trk

# the supply is the nominal voltage of the typical corner in flow/kit.tcl
IR_LIBERTY = $(shell printf 'source flow/kit.tcl\nputs [lindex [kit_libs TT RVT] 0]\n' | FLOW_HOME=$(FLOW_HOME) tclsh)

ir_maps = python3 scripts/ir_maps.py --liberty $(IR_LIBERTY) $(1)

ir-maps:
	@mkdir -p $(IR_MAPS_BUILD)
	@$(call ir_maps,--run $(IR_RUN_seoul_trk) --level seoul_trk --partition-run $(IR_RUN_trk_cam) \
	  --partition-level trk_cam --out $(IR_MAPS_BUILD)) > $(IR_MAPS_BUILD)/ir_maps.log 2>&1; \
	  status=$$?; cat $(IR_MAPS_BUILD)/ir_maps.log; exit $$status

# Each doctored copy of the partition's run must fail for its own reason: one pin 40 mV low, and a
# voltage file cut off in mid-row.
IR_MAPS_BAD = $(IR_MAPS_BUILD)/bad

ir-maps-bad:
	@rm -rf $(IR_MAPS_BAD) && mkdir -p $(IR_MAPS_BAD)/low/ir $(IR_MAPS_BAD)/low/layout $(IR_MAPS_BAD)/cut/ir $(IR_MAPS_BAD)/cut/layout
	@for copy in low cut; do \
	  ln -s $(abspath $(IR_RUN_trk_cam))/layout/final.def $(IR_MAPS_BAD)/$$copy/layout/final.def; \
	done
	@awk -F, -v OFS=, 'NR == 200000 { $$6 = sprintf("%.6f", $$6 - 0.040); print "low pin " $$1 > "/dev/stderr" } { print }' \
	  $(IR_RUN_trk_cam)/ir/VDD.voltage.csv > $(IR_MAPS_BAD)/low/ir/VDD.voltage.csv
	@ln -s $(abspath $(IR_RUN_trk_cam))/ir/VSS.voltage.csv $(IR_MAPS_BAD)/low/ir/VSS.voltage.csv
	@ln -s $(abspath $(IR_RUN_trk_cam))/ir/VDD.voltage.csv $(IR_MAPS_BAD)/cut/ir/VDD.voltage.csv
	@head -c $$(( $$(stat -c %s $(IR_RUN_trk_cam)/ir/VSS.voltage.csv) / 2 + 7 )) $(IR_RUN_trk_cam)/ir/VSS.voltage.csv \
	  > $(IR_MAPS_BAD)/cut/ir/VSS.voltage.csv
	@for case in "low:trk_cam VDD drop" "cut:truncated|incomplete"; do \
	  copy=$${case%%:*}; expect=$${case#*:}; log=$(IR_MAPS_BAD)/$$copy.log; \
	  if $(call ir_maps,--run $(IR_MAPS_BAD)/$$copy --level trk_cam --out $(IR_MAPS_BAD)/$$copy) > $$log 2>&1; then \
	    echo "ir maps passed the $$copy copy"; exit 1; \
	  fi; \
	  grep -E "FAIL: .*($$expect)" $$log || { echo "ir maps failed the $$copy copy for another reason"; tail -3 $$log; exit 1; }; \
	done
	@echo "ir maps: failed on the low pin and on the cut file, as they must"
