# glitch IR of the speed grade's levels, with its own settings: $(call glitch_ir_grade,LEVEL,BUILD,DATABASE,POWER,OUT_DIR)
glitch_ir_grade = LEVEL=$(1) BUILD_DIR=$(2) GLITCH_DB=$(3) GLITCH_IR_POWER=$(4) GLITCH_IR_OUT=$(5) \
	$(PNR) tools/glitch_ir_grade_1200.tcl > $(5)/ir.log 2>&1 && test -s $(5)/VSS.voltage.csv || { tail -20 $(5)/ir.log; exit 1; }
