# FLOORPLAN
set site            asap7sc7p5t
set core_margin     1.08            ;# four rows, twenty sites
set alleys          {11.43 18.68 10.0} ;# A, B and C, west to east
set band_gap        6.0             ;# between the tag band and the data macros
set track_step      0.048           ;# M4 pitch, so macro pins sit on tracks

# MACROS
set data_macros     {u_data0 u_data1 u_data2 u_data3}
set data_orients    {R0 MY R0 MY}
set check_macro     u_check
set tag_macro       u_tag
set macro_halo      1.08

# PINS
set pin_layer_edge  M5              ;# north and south
set pin_layer_side  M4              ;# west and east
set pin_length      0.4
set quarter_bits    128
set control_pins {
  lk_* rpt_* fl_valid fl_ready fl_va* fl_pid* fl_key* fl_epoch* iv_* clk rst_n
}
set response_pins   {rd_valid rd_ready rd_tag*}
set test_pins       {dg_* err_* scan_*}

# POWER
set strap_layer     M5
set strap_width     0.312           ;# from the M5 width table; the top draws the bank's current along these pins
set strap_spacing   0.072
set strap_pitch     4.32            ;# the first routed bank dropped 0.54% at 5.4
set strap_offset    0.108           ;# VDD keeps the centres of the 0.12 um straps

# TAPS
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# SCAN
set scan_swaps      {DFFHQN SDFH DFFLQN SDFL}
set scan_enable     scan_en
set scan_chains     {clk {0 1}}     ;# clock port and the scan_in bits of its chains
set scan_column     4.32            ;# column width of the stitching order
set sync_first_stage {*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# SPARES
# A group a pitch square, for a change in metal only. Flops come from the
# first flavour, as the swapped scan flops do.
set spare_cells {
  flop SDFHx1_ASAP7_75t_L  2
  nand NAND2x1_ASAP7_75t_R 2
  nor  NOR2x1_ASAP7_75t_R  1
  xor  XOR2x2_ASAP7_75t_R  1
  aoi  AOI22x1_ASAP7_75t_R 1
  inv  INVx2_ASAP7_75t_R   2
  buf  BUFx4_ASAP7_75t_R   1
}
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_pitch     17.28           ;# 64 rows
set spare_min_rows  0.05            ;# share of a pitch square in rows that earns it a group

# PLACEMENT
set func_untimed    {scan_out*}     ;# timed in shift mode, cut in the functional SDC
set async_inputs    {}              ;# asynchronous, bounded by set_max_delay alone
set signal_layers   M2-M5
set clock_layers    M4-M5
set layer_adjustment 0.25
set place_density   0.62

# CLOCK TREE
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_sram_buffer BUFx16f_ASAP7_75t_SL
set clock_sram_lead_ps 40          ;# SRAMs clocked ahead of the registers, for the hold of their inputs
set clock_sram_buffer_delay 25     ;# ps at the slow corner, the SRAM's own buffer and its wire
set clock_sram_reach 40            ;# um from an SRAM's clock pin to the tree net that feeds it
set clock_early_sinks {}
set clock_ports     {clk}
set clock_trunk_taps 0                ;# regions, each under a tap buffer of the trunk
set clock_region_least 400          ;# sinks a region holds at least
set clock_plan_root BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_root_splitters 4         ;# buffers beside the root that start the lines
set clock_root_direct 1            ;# farthest lines that the root drives itself
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_delay 21             ;# ps at the slow corner, one pad buffer and its short wire, as routed
set clock_trim_buffer BUFx2_ASAP7_75t_SL
set clock_trim_delay 12            ;# ps, the finer step of a line's padding
set clock_balance_tolerance 8       ;# ps a branch may lie early against its latest sibling
set clock_balance_rounds 3
set clock_trunk_step 60            ;# um between repeaters of a trunk line
set clock_trunk_layers M4:M5
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 40} ;# leaf clusters of up to 64 sinks within 40 um
set clock_max_skew  40              ;# port registers must sit within 50 ps of the mean
set clock_ndr       half
set scan_enable_budget 450        ;# ps, as the other core inputs
set setup_margin    10
set hold_margin     5               ;# flat timing reads hold inside a bank a few ps worse

# ROUTING
set trunk_route_rounds 2           ;# balances of the trunk's lines on the global routes
set route_iterations 64
set route_time_limit 1200       ;# seconds
set filler_cells {}
foreach tag {R L SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${kind}_ASAP7_75t_$tag
  }
}

# ECO
set trunk_routed_rounds 2          ;# balances of the trunk's lines on the routed layout
set eco_hold_margin 2              ;# ps, the sign-off reading against the router's, see the plan
set eco_setup_margin 0
set eco_route_time_limit 900    ;# seconds

# FINAL
set unread_inputs {}
set physical_cells  {TAPCELL* FILLER* DECAP*}
