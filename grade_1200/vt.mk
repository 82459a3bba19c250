# checks of the speed grade's Vt stage: every endpoint against its floor, and each level's leakage and Vt mix
# against release 1.2

GRADE_VT_LEVELS := trk_cam seoul_trk
GRADE_VT_CHECKS := $(GRADE_BUILD)/checks

.PHONY: grade-vt grade-vt-floors grade-vt-floors-bad grade-leakage grade-leakage-bad

grade-vt: $(foreach level,$(GRADE_VT_LEVELS),$(GRADE_BUILD)/$(level)/5_4_vt.odb)

# every endpoint read again after the stage, on the extraction and constraints that it started from
# $(call grade_vt_end,LEVEL)
define grade_vt_end
$(GRADE_BUILD)/$(1)/vt/end.sig: $$(GRADE_VT_INPUTS_$(1)) $(GRADE_BUILD)/$(1)/5_4_vt.odb FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/end_setup_func.txt: $(GRADE_BUILD)/$(1)/vt/end.sig
	$$(call grade_vt_measure,$(1),end_setup_func,$(GRADE_BUILD)/$(1)/5_4_vt.odb,SS,func,$$@)
$(GRADE_BUILD)/$(1)/vt/end_hold_%.txt: $(GRADE_BUILD)/$(1)/vt/end.sig
	$$(call grade_vt_measure,$(1),end_hold_$$*,$(GRADE_BUILD)/$(1)/5_4_vt.odb,FF,$$*,$$@)
endef
$(foreach level,$(GRADE_VT_LEVELS),$(eval $(call grade_vt_end,$(level))))

grade_vt_files = $(foreach kind,setup_func hold_func hold_shift,$(GRADE_BUILD)/$(1)/vt/start_$(kind).txt $(GRADE_BUILD)/$(1)/vt/end_$(kind).txt)

# $(call grade_vt_floors,LEVEL)
grade_vt_floors = python3 scripts/vt_floors.py --settings $(GRADE)/flow/$(1)/settings.tcl \
	--setup $(GRADE_BUILD)/$(1)/vt/start_setup_func.txt $(GRADE_BUILD)/$(1)/vt/end_setup_func.txt \
	--hold $(GRADE_BUILD)/$(1)/vt/start_hold_func.txt $(GRADE_BUILD)/$(1)/vt/end_hold_func.txt \
	--hold $(GRADE_BUILD)/$(1)/vt/start_hold_shift.txt $(GRADE_BUILD)/$(1)/vt/end_hold_shift.txt

grade-vt-floors: $(foreach level,$(GRADE_VT_LEVELS),$(call grade_vt_files,$(level))) scripts/vt_floors.py
	@status=0; \
	$(foreach level,$(GRADE_VT_LEVELS),echo "$(level):"; \
	  $(call grade_vt_floors,$(level)) > $(GRADE_BUILD)/$(level)/reports/vt_floors.txt || status=1; \
	  cat $(GRADE_BUILD)/$(level)/reports/vt_floors.txt;) \
	exit $$status

# The same check must fail where the starting hold slacks in func read 5 ps higher, and on an end file cut short.
grade-vt-floors-bad: $(foreach level,$(GRADE_VT_LEVELS),$(call grade_vt_files,$(level))) scripts/vt_floors.py
	@mkdir -p $(GRADE_VT_CHECKS)
	@$(foreach level,$(GRADE_VT_LEVELS), \
	  echo "$(level), starting hold slacks raised:"; \
	  awk '/^#/ {print; next} {print $$1, $$2 + 5}' $(GRADE_BUILD)/$(level)/vt/start_hold_func.txt \
	    > $(GRADE_VT_CHECKS)/vt_start_raised_$(level).txt; \
	  if python3 scripts/vt_floors.py --settings $(GRADE)/flow/$(level)/settings.tcl \
	    --hold $(GRADE_VT_CHECKS)/vt_start_raised_$(level).txt $(GRADE_BUILD)/$(level)/vt/end_hold_func.txt \
	    > $(GRADE_VT_CHECKS)/vt_floors_raised_$(level).txt; then echo "  passed, and must not"; exit 1; fi; \
	  grep -E '^FAIL  [0-9]+ endpoints under their floors' $(GRADE_VT_CHECKS)/vt_floors_raised_$(level).txt \
	    || { cat $(GRADE_VT_CHECKS)/vt_floors_raised_$(level).txt; exit 1; }; \
	  echo "$(level), end file cut short:"; \
	  head -c 2000 $(GRADE_BUILD)/$(level)/vt/end_setup_func.txt > $(GRADE_VT_CHECKS)/vt_end_cut_$(level).txt; \
	  if python3 scripts/vt_floors.py --settings $(GRADE)/flow/$(level)/settings.tcl \
	    --setup $(GRADE_BUILD)/$(level)/vt/start_setup_func.txt $(GRADE_VT_CHECKS)/vt_end_cut_$(level).txt \
	    > $(GRADE_VT_CHECKS)/vt_floors_cut_$(level).txt; then echo "  passed, and must not"; exit 1; fi; \
	  grep -E '^FAIL .*cut short' $(GRADE_VT_CHECKS)/vt_floors_cut_$(level).txt \
	    || { cat $(GRADE_VT_CHECKS)/vt_floors_cut_$(level).txt; exit 1; };)

# standard cells' leakage per instance at TT and SS, from the timer, on each level's final database
# $(call grade_vt_leakage_table,LEVEL,CORNER)
define grade_vt_leakage_table
$(GRADE_BUILD)/$(1)/vt/leakage_$(2).sig: $(GRADE)/flow/vt_recover.tcl $(GRADE_SETTINGS_$(1)) $(GRADE_BUILD)/$(1)/6_final.odb FORCE
	$$(stamp)
$(GRADE_BUILD)/$(1)/vt/leakage_$(2).tsv: $(GRADE_BUILD)/$(1)/vt/leakage_$(2).sig
	$$(call grade_vt_session,$(1),leakage_$(2),VT_STEP=leakage VT_FROM=$(GRADE_BUILD)/$(1)/6_final.odb VT_CORNER=$(2) VT_OUT=$$@)
endef
$(foreach level,$(GRADE_VT_LEVELS),$(foreach corner,TT SS,$(eval $(call grade_vt_leakage_table,$(level),$(corner)))))

# Release 1.2's top is read from the tables of its own Vt stage. Release 1.2 ships release 1.0's partition
# unchanged and has no table of it, so the partition's is measured here from its routed database, read only.
GRADE_VT_RELEASE_PARTITION := $(FLOW_BUILD)/trk_cam/6_final.odb
$(GRADE_BUILD)/trk_cam/vt/release_1_2_%.tsv: $(GRADE)/flow/vt_recover.tcl $(GRADE_SETTINGS_trk_cam)
	@test -s $(GRADE_VT_RELEASE_PARTITION) || { echo "leakage: release 1.2's partition $(GRADE_VT_RELEASE_PARTITION) is not built"; exit 1; }
	$(call grade_vt_session,trk_cam,leakage_release_1_2_$*,VT_STEP=leakage VT_FROM=$(GRADE_VT_RELEASE_PARTITION) \
	  SDC=constraints/trk_cam_func.sdc VT_CORNER=$* VT_OUT=$@)

grade_vt_release_trk_cam = $(GRADE_BUILD)/trk_cam/vt/release_1_2_TT.tsv $(GRADE_BUILD)/trk_cam/vt/release_1_2_SS.tsv
grade_vt_release_seoul_trk = $(VT_LEAKAGE)/release_1_2_TT.tsv $(VT_LEAKAGE)/release_1_2_SS.tsv
grade_vt_leakage_tables = $(GRADE_BUILD)/$(1)/vt/leakage_TT.tsv $(GRADE_BUILD)/$(1)/vt/leakage_SS.tsv

# Release 1.2's figures are set beside the speed grade's as a comparison, and a higher figure per cell is noted,
# not failed, because the faster clock may spend leakage. The check fails where release 1.2's tables cannot be
# read, where a table of the speed grade cannot be read, or where SLVT is over 32% of a level's cells.
# $(call grade_vt_leakage,RELEASE_1_2_TABLES,SPEED_GRADE_TABLES,REPORT)
grade_vt_leakage = { python3 scripts/cell_leakage.py --release 1.2 $(1) --release 2.0 $(2) \
	| sed 's/^FAIL  \(release 2\.0 leaks\)/note  \1/' > $(3); grep -q '^1\.2 ' $(3) \
	&& python3 scripts/cell_leakage.py --release 2.0 $(2) --slvt-max 32 >> $(3); }

grade-leakage: $(grade_vt_release_trk_cam) $(foreach level,$(GRADE_VT_LEVELS),$(call grade_vt_leakage_tables,$(level))) scripts/cell_leakage.py
	@status=0; \
	$(foreach level,$(GRADE_VT_LEVELS),echo "$(level):"; \
	  $(call grade_vt_leakage,$(grade_vt_release_$(level)),$(call grade_vt_leakage_tables,$(level)),$(GRADE_BUILD)/$(level)/reports/vt_leakage.txt) \
	    || status=1; \
	  cat $(GRADE_BUILD)/$(level)/reports/vt_leakage.txt;) \
	exit $$status

# The same check must fail on a table with a cell whose leakage is missing, on tables with just over 32% SLVT
# cells, and without release 1.2's tables.
grade-leakage-bad: $(grade_vt_release_trk_cam) $(foreach level,$(GRADE_VT_LEVELS),$(call grade_vt_leakage_tables,$(level))) scripts/cell_leakage.py
	@mkdir -p $(GRADE_VT_CHECKS)
	@$(foreach level,$(GRADE_VT_LEVELS), \
	  echo "$(level), a figure missing:"; \
	  awk -F'\t' 'NR == 2 {print $$1 "\t" $$2 "\t"; next} {print}' $(GRADE_BUILD)/$(level)/vt/leakage_TT.tsv \
	    > $(GRADE_VT_CHECKS)/leakage_gap_$(level).tsv; \
	  if $(call grade_vt_leakage,$(grade_vt_release_$(level)),$(GRADE_VT_CHECKS)/leakage_gap_$(level).tsv \
	    $(GRADE_BUILD)/$(level)/vt/leakage_SS.tsv,$(GRADE_VT_CHECKS)/leakage_gap_$(level).txt); then \
	    echo "  passed, and must not"; exit 1; fi; \
	  grep -E '^FAIL .*unparsed line' $(GRADE_VT_CHECKS)/leakage_gap_$(level).txt \
	    || { cat $(GRADE_VT_CHECKS)/leakage_gap_$(level).txt; exit 1; }; \
	  echo "$(level), SLVT just over 32%:"; \
	  for corner in TT SS; do \
	    awk -F'\t' -v OFS='\t' ' \
	      NR == FNR { if (FNR > 1 && $$2 ~ /_ASAP7_75t_(SL|L|R)$$/ && $$2 !~ /^(TAPCELL|FILLER|DECAP)/) { cells++; if ($$2 ~ /_SL$$/) slvt++ } next } \
	      FNR == 1 { need = int(0.32 * cells) + 1 - slvt; print; next } \
	      need > 0 && $$2 ~ /_ASAP7_75t_(L|R)$$/ && $$2 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_ASAP7_75t_(L|R)$$/, "_ASAP7_75t_SL", $$2); need-- } \
	      {print}' $(GRADE_BUILD)/$(level)/vt/leakage_TT.tsv $(GRADE_BUILD)/$(level)/vt/leakage_$$corner.tsv \
	      > $(GRADE_VT_CHECKS)/leakage_slvt_$(level)_$$corner.tsv; \
	  done; \
	  if $(call grade_vt_leakage,$(grade_vt_release_$(level)),$(GRADE_VT_CHECKS)/leakage_slvt_$(level)_TT.tsv \
	    $(GRADE_VT_CHECKS)/leakage_slvt_$(level)_SS.tsv,$(GRADE_VT_CHECKS)/leakage_slvt_$(level).txt); then \
	    echo "  passed, and must not"; exit 1; fi; \
	  grep -E '^FAIL .*SLVT cells, over 32' $(GRADE_VT_CHECKS)/leakage_slvt_$(level).txt \
	    || { cat $(GRADE_VT_CHECKS)/leakage_slvt_$(level).txt; exit 1; }; \
	  echo "$(level), without release 1.2's tables:"; \
	  if $(call grade_vt_leakage,$(GRADE_VT_CHECKS)/missing_TT.tsv $(GRADE_VT_CHECKS)/missing_SS.tsv,$(call grade_vt_leakage_tables,$(level)),\
	    $(GRADE_VT_CHECKS)/leakage_missing_$(level).txt); then echo "  passed, and must not"; exit 1; fi; \
	  grep -E '^FAIL .*No such file' $(GRADE_VT_CHECKS)/leakage_missing_$(level).txt \
	    || { cat $(GRADE_VT_CHECKS)/leakage_missing_$(level).txt; exit 1; };)
