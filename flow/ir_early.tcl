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

# CELL POWER
# The full-load estimate is 50 mW for release 1.0's 12,896 flops: 1.3 fJ of clock pin energy a cycle
# at 1.47 GHz, about 25 mW, and as much again for the clock tree and switching logic. That is
# 3.88 uW a flop, and the estimate follows the design's own flop count.
set flop_power 3.88e-6

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

set total_macro_power 0.0
set flops 0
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
        set tap_power([$inst getName]) 0.0
    } elseif {[is_flop $inst]} {
        incr flops
    }
}
set cell_power [expr {$flops * $flop_power}]

# THROUGH BUS BANDS
# Each stage of the through bus is bound to a narrow band and takes a beat every cycle at full load.
# In the full-load power split the bus's own cells drew 6.72 mW over its 1,026 flops and the clock
# tree outside the units 27.4 mW over 12,878 flops, which gives 6.55 + 2.13, about 8.7 uW a bus flop.
set bus_flop_power 8.7e-6

# The band's cells are placed evenly over the band's rows for this analysis only, so that the band's
# power enters the rails where it will be drawn. Drawn through the few taps inside the band, the same
# power gathered on a few rail points and overstated the drop. The database is never written.
set band_power 0.0
set band_lines {}
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
    set name [$region getName]
    if {![string match thru_stage* $name]} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set cells [$region getRegionInsts]
    set band_flops 0
    foreach inst $cells {
        if {[is_flop $inst]} {
            incr band_flops
        }
    }

    set spans {}
    set span_length 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
            continue
        }
        set left [expr {max([$row_box xMin], [$box xMin])}]
        set right [expr {min([$row_box xMax], [$box xMax])}]
        if {$right > $left} {
            lappend spans [list $row $left $right]
            incr span_length [expr {$right - $left}]
        }
    }
    if {![llength $spans]} {
        error "ir: band $name has no row"
    }

    # Cells are stepped evenly along the band's rows, taken one after another.
    set power [expr {$band_flops * $bus_flop_power}]
    set step [expr {double($span_length) / [llength $cells]}]
    set position [expr {$step / 2}]
    set spans_left $spans
    set offset 0
    foreach inst $cells {
        lassign [lindex $spans_left 0] row left right
        while {$position >= $offset + $right - $left && [llength $spans_left] > 1} {
            incr offset [expr {$right - $left}]
            set spans_left [lrange $spans_left 1 end]
            lassign [lindex $spans_left 0] row left right
        }
        set row_box [$row getBBox]
        set site_width [$row getSpacing]
        set x [expr {$left + int($position - $offset)}]
        set x [expr {min($x, $right - [[$inst getMaster] getWidth])}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus PLACED
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / [llength $cells]}]
        set position [expr {$position + $step}]
    }
    set band_power [expr {$band_power + $power}]
    lappend band_lines [format "band: %s, %d cells, %d flops, %.1f mW, box (%.3f %.3f) (%.3f %.3f) um" \
        $name [llength $cells] $band_flops [expr {1e3 * $power}] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {![llength $band_lines]} {
    error "ir: the floorplan has no through-bus band"
}

# The rest of the cell power is spread over the rows by length.
set spread_power [expr {$cell_power - $band_power}]
if {$spread_power < 0} {
    error "ir: the through-bus bands draw more than the cell estimate"
}
set row_length 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_length [expr {$row_length + [$box xMax] - [$box xMin]}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach entry [dict get $taps_by_row [$box yMin]] {
            lassign $entry x inst
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps [$inst getName]
            }
        }
    }
    if {![llength $taps]} {
        error "ir: row [$row getName] has no tap cell"
    }
    set row_power [expr {$spread_power * ([$box xMax] - [$box xMin]) / $row_length}]
    foreach tap $taps {
        set tap_power($tap) [expr {$tap_power($tap) + $row_power / [llength $taps]}]
    }
}

set tap_count 0
foreach tap [array names tap_power] {
    if {$tap_power($tap) > 0} {
        set_pdnsim_inst_power -inst $tap -power $tap_power($tap)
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
    set worst {0.0 0.0 0.0}
    set file [open $out_dir/$net.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [lrange [split $line ,] end-2 end] x y voltage
        if {![string is double -strict $voltage]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y]
        }
    }
    close $file
    dict set results $net $worst
}

set failed 0
set report [open $out_dir/ir_early.txt w]
puts $report [format "power: macros %.1f mW, cells %.1f mW (%d flops), %d taps, supply %.2f V" [expr {1e3 * $total_macro_power}] [expr {1e3 * $cell_power}] $flops $tap_count $supply]
puts $report [join $band_lines \n]
puts $report [format "bumps: %d VDD, %d VSS, pitch %.0f um, pad %.0f um" [llength [lsearch -all -index 0 $sites VDD]] [llength [lsearch -all -index 0 $sites VSS]] [dict get [bump_lattice] pitch] $pad]
puts $report "net  drop_mV  drop_pct  limit_pct  worst_x_um  worst_y_um"
dict for {net worst} $results {
    lassign $worst drop x y
    set pct [expr {100 * $drop / $supply}]
    puts $report [format "%-4s %7.2f  %8.2f  %9.1f  %10.3f  %10.3f" $net [expr {1e3 * $drop}] $pct $limit_pct $x $y]
    if {$pct > $limit_pct} {
        set failed 1
    }
}
close $report
if {$failed} {
    error "ir: the drop is over $limit_pct % of the supply"
}
