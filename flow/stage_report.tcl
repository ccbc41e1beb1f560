source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# PARASITICS
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(REPORT_STAGE), parasitics from [file tail $parasitics]"

# SLACK BY CORNER
foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $report [format "%s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $corner [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    }
}

# CLOCK GATE ENABLES
# Every gate's enable must meet its setup at SS with the tree in place. The unit root and stage gates
# see the clock earliest, so they are listed by name.
set enables {}
set root_enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend enables [get_pins "[$inst getName]/ENA"]
        if {[regexp {u_(root|s[0-9]|f[0-9]|total)_gate} [$inst getName]]} {
            lappend root_enables [get_pins "[$inst getName]/ENA"]
        }
    }
}
set gate_paths [find_timing_paths -path_delay max -corner slow -to $enables -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set gate_failing 0
foreach path $gate_paths {
    if {[get_property $path slack] < 0} {
        incr gate_failing
    }
}
puts $report [format "clock gate enables at slow: %d gates, worst setup slack %.1f ps, %d failing" [llength $enables] [get_property [lindex $gate_paths 0] slack] $gate_failing]
foreach path [find_timing_paths -path_delay max -corner slow -to $root_enables -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "  unit gate %-40s setup slack %7.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# CLOCK TREE
set buffers 0
set inverters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
        incr buffers
    } elseif {[string match INV* $master]} {
        incr inverters
    }
}
puts $report "clock tree: $buffers buffers, $inverters inverters"

# The trunk from the clk pin runs through single buffers to the first cell that branches, which is
# the root of the tree.
set die [$block getDieArea]
set net [[$block findBTerm clk] getNet]
set trunk {}
while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        break
    }
    set box [$inst getBBox]
    lappend trunk [format "%s (%.1f, %.1f)" [[$inst getMaster] getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set net [[$inst findITerm Y] getNet]
}
puts $report [format "clock trunk: %s; die centre (%.1f, %.1f); root net %s drives %d pins" [join $trunk " -> "] \
    [expr {[$die xCenter] / double($dbu)}] [expr {[$die yCenter] / double($dbu)}] [$net getName] [llength [$net getITerms]]]
foreach corner $::env(CORNERS) {
    with_output_to_variable latency { report_clock_latency -clock clk -corner $corner -digits 1 }
    with_output_to_variable skew { report_clock_skew -clock clk -corner $corner -digits 1 }
    puts $report "clock latency at $corner:"
    puts $report [string trim $latency]
    puts $report "clock skew at $corner:"
    puts $report [string trim $skew]
}

# MACRO CLOCK PINS
set worst_slew 0.0
set worst_pin ""
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getFirstOutput] eq "NULL"
                || ![string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
            continue
        }
        incr macro_pins
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts $report [format "macro clock pins: %d, largest slew %.1f ps at %s" $macro_pins $worst_slew $worst_pin]

# THRESHOLD VOLTAGES
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
puts $report [format "cells: %d, %.1f um2" $counted $cell_area]
puts $report [format "threshold voltages: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $counted}]]

# WORST PATHS
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > [file rootname $::env(REPORT_FILE)].setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > [file rootname $::env(REPORT_FILE)].hold_$corner.txt
}
close $report
