# FLOORPLAN
set site            asap7sc7p5t
set core_margin     1.08
set bank_master     rac_bank
set aspect          1.6             ;# outline width over height; the west strip takes what is left
set channel         12.0            ;# between partitions, at the limit, and beside the outer bank edges
set south_strip     27.0            ;# lookups, response stages and control pins of the bottom banks
set top_strip       24.0            ;# fill stage and fill pins above u_bank1 and u_bank2
set north_strip     5.4             ;# fill pins on the north edge of u_bank3
set hub_width       100.0           ;# two facing pairs of translation macros, two shared alleys

# MACROS
set bottom_banks    {u_bank0 u_bank1 u_bank2}
set north_bank      u_bank3
set control_pin     lk_valid        ;# every bank turns the edge of this pin south
set region_macro    u_region
set region_at       {12.0 60.0}     ;# from the core's corner, within the west strip
set tlb_macros      {u_tlb_way0 u_tlb_way1 u_tlb_way2 u_tlb_way3}
set tlb_notch_gap   4.0             ;# between the last translation macro and the notch pins
set macro_halo      1.08

# PINS
set pin_layer_vertical   M4         ;# pins on west and east facing edges
set pin_layer_horizontal M5         ;# pins on north and south facing edges
set pin_length      0.4
set response_span   58.0            ;# from the core's corner up the west edge; requests above
set response_pins   {rsp_*}
set request_pins    {clk rst_n req_*}
set notch_south_pins {fill_*}
set notch_south_span 70.0
set notch_west_pins {miss_* xlat_* inv_*}
set south_pins      {apb_*}
set scan_pin_span   4.0             ;# each bank's chain pins, below its own scan pins

# POWER
set strap_layer     M5
set strap_width     0.12
set strap_spacing   0.072
set strap_pitch     5.4
set strap_offset    0.3
set m6_width        0.544           ;# the widest strap the LEF allows
set m6_spacing      0.984           ;# with the offset, keeps both rails clear of the banks' pin rows
set m6_pitch        5.4             ;# the banks are judged fed at these crossings with their M5 straps
set m6_offset       2.46
set m7_width        0.544
set m7_spacing      0.096
set m7_pitch        5.4
set m7_offset       2.0
set m7_cut_pitch    0.078           ;# V6 spacing

# TAPS
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# SCAN
set scan_swaps      {DFFHQN SDFH DFFLQN SDFL}
set scan_enable     scan_en
# Chains take their pieces of the placed flops in this order, the farthest bank first.
set scan_chains     {clk {4 5 2 3 0 1 6 7} apb_clk {8}}
set scan_blocks {
  0 {u_bank0 0} 1 {u_bank0 1} 2 {u_bank1 0} 3 {u_bank1 1}
  4 {u_bank2 0} 5 {u_bank2 1} 6 {u_bank3 0} 7 {u_bank3 1}
}
set scan_column     4.32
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
set spare_pitch     31.32           ;# 116 rows
set spare_min_rows  0.05            ;# share of a pitch square in rows that earns it a group

# PLACEMENT
set func_untimed    {scan_out*}     ;# timed in shift mode, cut in the functional SDC
set async_inputs    {rst_n apb_rst_n} ;# asynchronous, bounded by set_max_delay alone
set signal_layers   M2-M7
set clock_layers    M4-M7
set layer_adjustment 0.25
set place_density   0.55

# CLOCK TREE
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_sram_buffer BUFx16f_ASAP7_75t_SL
set clock_sram_lead_ps 40          ;# SRAMs clocked ahead of the registers, for the hold of their inputs
set clock_early_sinks {u_hub.u_fill.g_slot* 20} ;# fill slots ahead of the rest, for the hold of the fill inputs
set clock_ports     {clk apb_clk}
set clock_trunk_taps 12               ;# regions, each under a tap buffer of the trunk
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
set clock_trunk_step 120           ;# um between repeaters of a trunk line, near the least delay a micron on the trunk's rule
set clock_trunk_layers M6:M7
set clock_trunk_rule {M1:M5 *1 M6:M7 *2 M8:M9 *1 Pad *1} ;# widths and spacings of the trunk's rule, by layer
set clock_wire_layer M7               ;# the estimate of the trunk's lines, which are most of the tree's wire
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 40} ;# leaf clusters of up to 32 sinks within 40 um
set clock_max_skew  25              ;# port registers of both levels must sit within 50 ps of one mean
set clock_ndr       half
set bank_clock_reach 80           ;# um from a bank's clock pin to the tree net feeding it, short so the estimate holds after routing
set bank_clock_buffer_delay 35    ;# ps at the slow corner, the new buffer and its wire
set bank_clock_trials 4          ;# sources tried for each bank
set bank_clock_rounds 2
set bank_clock_step 8            ;# ps early at which a pin gets a second buffer
set bank_clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} ;# strong, so the bank sees the sharp edge its view assumes
set scan_enable_budget 0          ;# ps; scan_en moves in shift mode only, and its gates sit early in the tree
set setup_margin    10
set hold_margin     5               ;# flat timing reads hold inside a bank a few ps worse

# ROUTING
set trunk_route_rounds 2           ;# balances of the trunk's lines on the global routes
set route_iterations 64
set route_time_limit 1800       ;# seconds
set filler_cells {}
foreach tag {R L SL} {
  foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${kind}_ASAP7_75t_$tag
  }
}

# ECO
set trunk_routed_rounds 2          ;# balances of the trunk's lines on the routed layout
set eco_hold_margin 2              ;# ps, the sign-off reading against the router's, see the plan
set eco_setup_margin 25            ;# ps, the router's setup read up to 18 ps above sign-off's at the top, on the fill ports
set eco_route_time_limit 900    ;# seconds
set bank_clock_tolerance 6      ;# ps a bank's clock pin may lie off its aim once routed
set bank_clock_routed_rounds 0   ;# times the pins are aimed again on the routed layout; 0 leaves the step out (3 in record port_skew_3)
set bank_clock_trial_sources 3   ;# tree nets tried as the feed of each buffer of a pin's chain
set bank_clock_trial_reach 160   ;# um from the pin to a tried feed's driver
set bank_clock_tree_shift 6      ;# ps a try may move any other tree buffer's output

# FINAL
set unread_inputs {{req_va\[[0-5]\]} {apb_paddr\[[01]\]} apb_penable} ;# line offset, byte address, APB enable
set physical_cells  {TAPCELL* FILLER* DECAP*}
