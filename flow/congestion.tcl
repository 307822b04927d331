set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

# PLACED LAYOUT
set design   $::env(DESIGN)
set results  [setting RESULTS build/$design/place]
set sdc_file [setting SDC constraints/$design.func.sdc]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set_thread_count [setting THREADS 4]
source $flow_dir/libraries.tcl
source $flow_dir/$design/settings.tcl

foreach lib $lib_files {
  read_liberty $lib
}
read_db $results/9_detail_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# GLOBAL ROUTE
# A trial route of the placed design, for its overflow and congestion map only;
# nothing is written back. Nets of over 200 pins are left out, because they are
# the clocks and the scan enable, which get their trees later.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -skip_large_fanout_nets 200 -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns > $results/reports/global_route_wns.rpt
report_tns >> $results/reports/global_route_wns.rpt
