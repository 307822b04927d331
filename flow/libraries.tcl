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

# The SRAMs have one view for every corner, and a library name may be read only
# once, so the fast corner reads a run-time copy under another library name.
set fast_lib_files {}
set copies [file normalize [setting LIB_COPIES build/$design/libs]]
file mkdir $copies
foreach lib $lib_files {
  set name [file rootname [file tail $lib]]
  if {$name in $sram_masters} {
    set copy $copies/${name}_fast.lib
    set text [read_text $lib]
    regsub {library\s*\(\s*([^)\s]+)\s*\)} $text {library (\1_fast)} text
    if {![file exists $copy] || [read_text $copy] ne $text} {
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
    }
    lappend fast_lib_files $copy
  } else {
    lappend fast_lib_files [string map {_SS_ _FF_} $lib]
  }
}

# The top places the bank as a block, from the views written by the bank's own run.
if {$design eq "rac_top"} {
  lappend lef_files [setting BANK_LEF build/rac_bank/views/rac_bank.lef]
  set bank_lib [setting BANK_LIB build/rac_bank/views/rac_bank_ss.lib]
  set bank_lib_fast [setting BANK_LIB_FF build/rac_bank/views/rac_bank_ff.lib]
  lappend lib_files $bank_lib
  lappend fast_lib_files $bank_lib_fast
}

# Scan flops stay barred so that repair never adds one, and the swap names its masters itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# The delay cells are let back in for hold repair. The SRAM inputs need about
# 50 ps of hold and the bank's inputs some 40 ps at the fast corner, which took
# about 9,000 plain buffers in the bank.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
