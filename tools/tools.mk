# tools and pinned thread counts
SYNTH_THREADS = 8
PNR_THREADS = 8
SIM_THREADS = 4
EQUIV_THREADS = 8

SYNTH = TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) gatesyn
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM = poppy sim --threads $(SIM_THREADS)
EQUIV = eqcheck

# synthesis: $(call synthesize,LEVEL,OUT_DIR,SDC,PARTITION_LIB,RTL_FILES)
synthesize = PARTITION_LIB=$(4) $(SYNTH) tools/synth_$(1).tcl $(2) $(3) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# simulation: $(call simulate,FILE_LIST,BENCH_TOP,PLUSARGS,LOG)
simulate = $(SIM) -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 && grep -q 'BENCH PASS' $(4) \
	|| { tail -20 $(4); exit 1; }

# equivalence of a netlist with the RTL:
# $(call prove,TOP,NETLIST,WORK_DIR,BLACK_BOXES,STAGES_DIR,SCAN,RTL_FILES)
prove = EQUIV_THREADS=$(EQUIV_THREADS) tools/prove.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7)

# one multiply array alone: $(call synthesize_array,TOP,OUT_DIR,SDC,RTL_FILES)
synthesize_array = $(SYNTH) tools/synth_array.tcl $(2) $(3) $(1) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# its SDF at TT, without wires: $(call array_sdf,TOP,NETLIST,SDC,SDF)
array_sdf = ARRAY_TOP=$(1) ARRAY_NETLIST=$(2) ARRAY_SDC=$(3) ARRAY_SDF=$(4) $(PNR) tools/array_sdf.tcl > $(4:.sdf=.log) 2>&1 \
	&& test -s $(4) || { tail -20 $(4:.sdf=.log); exit 1; }

# A gate-level run with the SDF's max delays, which must reach every cell, or with the specify
# blocks off: $(call simulate_gates,FILE_LIST,BENCH_TOP,SDF,PLUSARGS,LOG), SDF empty for zero delay
simulate_gates = $(SIM) -f $(1) --top $(2) --seed 1 \
	$(if $(3),-sdf max:$(2).dut=$(3),-nospecify) $(4) > $(5) 2>&1 && grep -q 'BENCH PASS' $(5) \
	$(if $(3),&& grep -q 'matched (0 not found, 0 CELLTYPE mismatch)' $(5)) || { tail -20 $(5); exit 1; }
