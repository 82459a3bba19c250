# core clock
create_clock -name core_clk -period 940 [get_ports clk]

# The operands come straight from registers of the lane, so they arrive early in the cycle.
set_input_delay 50 -clock core_clk [get_ports {a* b* negate addend*}]
