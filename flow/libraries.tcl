# CELLS AND MACROS
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
set lib_files {}
foreach {vt tag} {RVT R LVT L SLVT SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend lib_files $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
foreach master $sram_masters {
  lappend lef_files $lef_dir/$master.lef
  lappend lib_files $lib_dir/$master.lib
}

# The top places the bank as a block, from the views written by the bank's own run.
if {$design eq "rac_top"} {
  lappend lef_files [setting BANK_LEF build/rac_bank/views/rac_bank.lef]
  lappend lib_files [setting BANK_LIB build/rac_bank/views/rac_bank.lib]
}

# Scan flops stay barred so that repair never adds one, and the swap names its masters itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
