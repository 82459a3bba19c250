# synthesis of a level of the 1.2 GHz speed grade: $(call synthesize_grade,LEVEL,OUT_DIR,SDC,PARTITION_LIB,RTL_FILES)
synthesize_grade = PARTITION_LIB=$(4) $(SYNTH) tools/synth_grade_1200.tcl $(1) $(2) $(3) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# options of the simulator that start one module from a random two-state value: $(call random_start,SEED,MODULE)
random_start = --two-state=random:$(1) --two-state-module $(2)

# one bench run kept whatever its verdict, for probes that expect failures: $(call simulate_probe,FILE_LIST,BENCH_TOP,PLUSARGS,LOG)
simulate_probe = $(SIM) -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1
