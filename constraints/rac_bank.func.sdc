# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode runs with scan off, so the scan muxes and clock gates pass functional data only.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rac_bank.common.sdc]
