# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The bank's timing views are written without the driving cell (flow/views.tcl
# sets bank_views), because the top times the real drivers of these pins and a
# driver here would be counted into every arc of the view.
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every bank output leaves a flop and every input enters one after little logic,
# so the top keeps 450 ps of the period outside the bank on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [all_inputs -no_clocks]

# The top's registers launch the lookup, fill, invalidation and ready inputs at
# least 40 ps after the bank's mean clock at the fast corner, so these inputs keep
# 30 ps of it. The diagnostic bus, the reset and the scan ports keep none, because
# the top reaches them within 10 ps or from its own pins. Flat timing's hold proves
# both figures across the levels.
set_input_delay {*}$outside -min 30 [get_ports {lk_valid lk_id* lk_va* lk_pid* lk_key* lk_group* lk_tag* lk_region_ok
  fl_valid fl_va* fl_pid* fl_key* fl_epoch* fl_data* iv_start iv_pid* iv_key* iv_epoch* rd_ready rpt_ready}]
set_input_delay {*}$outside -min 0 [get_ports {dg_valid dg_write dg_sel* dg_addr* dg_lane* dg_wdata* rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
