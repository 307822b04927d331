set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF),
# and the SRAM views last.
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
flow_source $env(SYNTH_RC)

# DESIGN
foreach block $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$env(SYNTH_FILES)
set_reset_inputs $env(SYNTH_RESETS)

# REGISTERS
# Registers keep their names, their polarity and their constant or equal twins, so
# that the sign-off comparison with the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# Synthesis times cells 5% later than sign-off does, to leave room for what placement loses.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set_timing_derate -late -cell_delay 1.10

# CLOCK GATES
# Gates that the RTL instantiates (rac_clock_gate) stay, also where their enable is constant.
set instantiated [get_cells -quiet -hierarchical *u_icg]
if {[llength $instantiated]} {
    set_dont_touch $instantiated
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# REPORTS
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 -digits 1 > $out/$top.paths.txt
report_check_types > $out/$top.electrical.txt
report_self_check > $out/$top.self_check.txt
