#!/usr/bin/env tclsh
set lef_at [lsearch -exact $argv -lef]
set lefs [expr {$lef_at < 0 ? {} : [lrange $argv [expr {$lef_at + 1}] end]}]
set argv [expr {$lef_at < 0 ? $argv : [lrange $argv 0 [expr {$lef_at - 1}]]}]
if {[llength $argv] < 1 || [llength $argv] > 2 || ($lef_at >= 0 && ![llength $lefs])} {
    puts stderr "usage: cell_report.tcl NETLIST \[SLVT_LIMIT_PCT\] \[-lef LEF ...\]"
    exit 2
}
lassign $argv netlist limit
set text [read [set channel [open $netlist]]]
close $channel

# SIZES
set size [dict create]
foreach lef $lefs {
    set lef_text [read [set channel [open $lef]]]
    close $channel
    set macro ""
    foreach line [split $lef_text "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set size $macro [expr {$width * $height}]
            set macro ""
        }
    }
}

# COUNT
array set count {standard 0 registers 0 gates 0 L 0 R 0 SL 0 spares 0 spare_registers 0}
set macros {}
set keywords {module input output inout wire reg assign endmodule supply0 supply1}
# An instance line is a master, an instance name and an open parenthesis, which a
# synthesized netlist ends the line with and a routed one follows with the pins.
# Spare cells are counted apart, so the shares are those of the logic.
set area [dict create standard 0.0 spares 0.0]
set unsized {}
foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(} $text] {
    if {$master in $keywords} {
        continue
    }
    if {[string match spare_* $name]} {
        incr count(spares)
        incr count(spare_registers) [regexp {^(DFF|SDF)} $master]
        if {[dict exists $size $master]} {
            dict set area spares [expr {[dict get $area spares] + [dict get $size $master]}]
        } elseif {[llength $lefs]} {
            dict set unsized $master 1
        }
        continue
    }
    if {[llength $lefs]} {
        if {![dict exists $size $master]} {
            dict set unsized $master 1
        } elseif {[regexp {_ASAP7_75t_} $master]} {
            dict set area standard [expr {[dict get $area standard] + [dict get $size $master]}]
        } else {
            dict set area $master [dict get $size $master]
        }
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        incr count(standard)
        incr count($flavour)
        if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
            incr count(registers)
        }
        if {[string match ICG* $master]} {
            incr count(gates)
        }
    } else {
        dict incr macros $master
    }
}

if {$count(standard) == 0} {
    puts stderr "no standard cell found in $netlist"
    exit 1
}

# GATED REGISTERS
# A register is behind a gate when its clock net comes from a gate's output,
# directly or through the buffers and inverters of a clock tree.
set gated {}
set drives {}
foreach {whole master pins} [regexp -all -inline {\n\s*([A-Za-z_]\w*)\s+\S+\s*\(([^;]*)\);} $text] {
    if {[string match ICG* $master] && [regexp {\.GCLK\(\s*([^\s)]+)} $pins -> net]} {
        dict set gated $net 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [regexp {\.A\(\s*([^\s)]+)} $pins -> input]
              && [regexp {\.Y\(\s*([^\s)]+)} $pins -> output]} {
        dict lappend drives $input $output
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] && [regexp {\.CLK\(\s*([^\s)]+)} $pins -> net]} {
        dict incr clocked $net
    }
}
set pending [dict keys $gated]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $drives $net]} {
        foreach output [dict get $drives $net] {
            if {![dict exists $gated $output]} {
                dict set gated $output 1
                lappend pending $output
            }
        }
    }
}
set count(behind) 0
if {[info exists clocked]} {
    dict for {net number} $clocked {
        if {[dict exists $gated $net]} {
            incr count(behind) $number
        }
    }
}

# REPORT
proc share {part whole} {
    if {$whole == 0} {
        return "0.0"
    }
    format %.1f [expr {100.0 * $part / $whole}]
}
puts [format "%-24s %s" netlist $netlist]
puts [format "%-24s %8d" "standard cells" $count(standard)]
puts [format "%-24s %8d" "flip-flops and latches" $count(registers)]
puts [format "%-24s %8d" "clock gates" $count(gates)]
puts [format "%-24s %8d %6s%%" "registers behind gates" $count(behind) [share $count(behind) $count(registers)]]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "%-24s %8d %6s%%" $name $count($flavour) [share $count($flavour) $count(standard)]]
}
puts [format "%-24s %8d %6s%%" "spare cells" $count(spares) [share $count(spares) [expr {$count(standard) + $count(spares)}]]]
puts [format "%-24s %8d" "spare flip-flops" $count(spare_registers)]
dict for {master number} $macros {
    puts [format "%-24s %8d" $master $number]
}
if {[dict size $unsized]} {
    puts stderr "no size in the LEF files for [join [dict keys $unsized] {, }]"
    exit 1
}
if {[llength $lefs]} {
    puts [format "%-24s %12.2f um2" "standard cell area" [dict get $area standard]]
    puts [format "%-24s %12.2f um2" "spare cell area" [dict get $area spares]]
    dict for {master number} $macros {
        puts [format "%-24s %12.2f um2" "$master area" [expr {$number * [dict get $area $master]}]]
    }
}

# SLVT TARGET
set slvt [share $count(SL) $count(standard)]
if {$limit ne "" && $slvt > $limit} {
    puts "SLVT share $slvt% is over the target of $limit%"
    exit 1
}
