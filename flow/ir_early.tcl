set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source [file join $flow_dir layer_rc.tcl]
source [file join $flow_dir bumps.tcl]

# The drop is judged at the typical supply, where the workloads' power is counted.
set out_dir $::env(IR_DIR)
set supply $::env(TC_VOLTAGE)
set limit_pct $::env(IR_LIMIT_PCT)
set block [ord::get_db_block]

# FULL-LOAD POWER
# Macros take the specification's figures (1.5 mW a two-clock macro, 2.5 mW a single-port macro
# enabled every cycle) times their enable rate in minimum chunks of 64 beats with every sketch
# lookup hitting. Histogram contexts and position tables work every cycle, the sketch reads four ways
# once a chunk, the fingerprint macro is written and read once a chunk, and the metadata macro takes
# five accesses a chunk.
set macro_power {
    fakeregfile_64x64  {1.5e-3 1.0}
    fakeregfile_128x64 {1.5e-3 1.0}
    fakeram_256x64     {2.5e-3 4.0/64}
    fakeram7_64x256    {2.5e-3 2.0/64}
    fakeram7_128x64    {2.5e-3 5.0/64}
}

# The cells are not placed yet, so their power is spread over the rows by length and drawn through
# each row's tap cells. 50 mW is the estimate for full load: about 13,000 flops at 1.3 fJ of clock
# pin energy a cycle at 1.47 GHz (25 mW), and as much again for the clock tree and switching logic.
set cell_power 50e-3

set total_macro_power 0.0
set taps_by_row {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        lassign [dict get $macro_power $master] peak rate
        set power [expr "$peak * $rate"]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total_macro_power [expr {$total_macro_power + $power}]
    } elseif {[string match TAPCELL* $master]} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [list $x $inst]
    }
}

set row_length 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_length [expr {$row_length + [$box xMax] - [$box xMin]}]
}
set tap_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach entry [dict get $taps_by_row [$box yMin]] {
            lassign $entry x inst
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $inst
            }
        }
    }
    if {![llength $taps]} {
        error "ir: row [$row getName] has no tap cell"
    }
    set row_power [expr {$cell_power * ([$box xMax] - [$box xMin]) / $row_length}]
    foreach inst $taps {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$row_power / [llength $taps]}]
        incr tap_count
    }
}

# FEED POINTS
# Each bump feeds its rail over a pad-sized square on the M9 straps under it.
set pad [dict get [bump_lattice] pad]
set sites [bump_sites]
foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $out_dir/$net.vsrc w]
    foreach site $sites {
        lassign $site site_net x y
        if {$site_net eq $net} {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $voltage]
        }
    }
    close $file
}

# The sign-off drop analysis takes feed points rather than pads, so sources.toml lists three points
# along the rail's M9 strap under each pad.
set points [open $out_dir/sources.toml w]
foreach net {VDD VSS} {
    set listed {}
    foreach site [lsearch -all -inline -index 0 $sites $net] {
        lassign $site site_net x y
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                # Compared in database units, because a strap edge that lies exactly on the pad edge
                # fell outside it in floating point.
                set dbu [$block getDbUnitsPerMicron]
                set centre [expr {[$box xCenter] / double($dbu)}]
                if {abs([$box xCenter] - round($x * $dbu)) <= round($pad / 2 * $dbu)} {
                    foreach offset [list [expr {-$pad / 2 + 2}] 0 [expr {$pad / 2 - 2}]] {
                        lappend listed [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
                    }
                }
            }
        }
    }
    puts $points "sources.$net = \[[join $listed {, }]\]"
}
close $points

# ANALYSIS
set results {}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors
    set worst 0.0
    set file [open $out_dir/$net.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    dict set results $net $worst
}

set failed 0
set report [open $out_dir/ir_early.txt w]
puts $report [format "power: macros %.1f mW, cells %.1f mW, %d taps, supply %.2f V" [expr {1e3 * $total_macro_power}] [expr {1e3 * $cell_power}] $tap_count $supply]
puts $report [format "bumps: %d VDD, %d VSS, pitch %.0f um, pad %.0f um" [llength [lsearch -all -index 0 $sites VDD]] [llength [lsearch -all -index 0 $sites VSS]] [dict get [bump_lattice] pitch] $pad]
puts $report "net  drop_mV  drop_pct  limit_pct"
dict for {net drop} $results {
    set pct [expr {100 * $drop / $supply}]
    puts $report [format "%-4s %7.2f  %8.2f  %9.1f" $net [expr {1e3 * $drop}] $pct $limit_pct]
    if {$pct > $limit_pct} {
        set failed 1
    }
}
close $report
if {$failed} {
    error "ir: the drop is over $limit_pct % of the supply"
}
