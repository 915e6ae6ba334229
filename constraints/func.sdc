# main clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan_en is held low by the chip, so shift paths and the clock gates' test enable stay out of this mode
set_case_analysis 0 [get_ports scan_en]
