# scan shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: scan_en is held high by the tester for the whole shift, so functional capture paths belong to mode func
set_case_analysis 1 [get_ports scan_en]
