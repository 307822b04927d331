# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK: WEST PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {req_* rsp_ready}]
set west_outputs [get_ports -filter "direction == output" {req_ready rsp_*}]
set_input_delay {*}$core -max 500 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 500 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# CLK: HOST-INTERFACE PORTS
set host_inputs [get_ports -filter "direction == input" {fill_* miss_* xlat_* inv_*}]
set host_outputs [get_ports -filter "direction == output" {fill_* miss_* xlat_* inv_*}]
set_input_delay {*}$core -max 400 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 400 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# APB_CLK: APB PORTS
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Both resets assert at once through their synchronizers, which also time the release.
# One core period keeps each pin close to its synchronizer, and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB_CLK AND CLK CROSSING
# The four-phase request and acknowledge pass through synchronizers, and the address,
# data and read result are held while the request is up. One core period bounds
# their skew, and hold between the unrelated clocks does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
