# glitch power of the routed levels: the timer's SDF, power and IR steps, and the simulator's runs

# SDF at TT with the routed wires: $(call glitch_sdf,TOP,NETLIST,SDC,SPEF,MACRO_LIBS,SDF)
glitch_sdf = GLITCH_TOP=$(1) GLITCH_NETLIST=$(2) GLITCH_SDC=$(3) GLITCH_SPEF=$(4) GLITCH_MACROS="$(5)" GLITCH_SDF=$(6) \
	$(PNR) tools/glitch_sdf.tcl > $(6:.sdf=.log) 2>&1 && test -s $(6) || { tail -20 $(6:.sdf=.log); exit 1; }

# A bench run with a routed netlist under SCOPE, whose SDF must reach every cell, dumped over the windows
# in PLUSARGS: $(call simulate_glitch,FILE_LIST,CONFIG,SCOPE,SDF,PLUSARGS,LOG)
simulate_glitch = $(SIM) -f $(1) --top $(2) --seed 1 +define+GLITCH_SCOPE=$(3) -sdf max:$(3)=$(4) -notimingchecks \
	$(5) > $(6) 2>&1 && grep -q '^GLITCH DONE' $(6) && grep -q 'cells \([0-9]*\)/\1 matched (0 not found, 0 CELLTYPE mismatch)' $(6) \
	|| { tail -20 $(6); exit 1; }

# power of each instance at TT: $(call glitch_power,TOP,NETLIST,SDC,SPEF,MACRO_LIBS,ACTIVITY,TABLE)
glitch_power = GLITCH_TOP=$(1) GLITCH_NETLIST=$(2) GLITCH_SDC=$(3) GLITCH_SPEF=$(4) GLITCH_MACROS="$(5)" \
	GLITCH_ACTIVITY=$(6) GLITCH_POWER=$(7) $(PNR) tools/glitch_power.tcl > $(7:.tsv=.log) 2>&1 && test -s $(7) \
	|| { tail -20 $(7:.tsv=.log); rm -f $(7); exit 1; }

# static drop of both rails at the power of each instance: $(call glitch_ir,LEVEL,BUILD,DATABASE,POWER,OUT_DIR)
glitch_ir = LEVEL=$(1) BUILD_DIR=$(2) GLITCH_DB=$(3) GLITCH_IR_POWER=$(4) GLITCH_IR_OUT=$(5) \
	$(PNR) tools/glitch_ir.tcl > $(5)/ir.log 2>&1 && test -s $(5)/VSS.voltage.csv || { tail -20 $(5)/ir.log; exit 1; }
