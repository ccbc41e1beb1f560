source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/before_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/before_eco.spef
}

proc slack_line {label} {
    set figures {}
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            lappend figures [format "%s %s %.1f ps" $check $corner [get_property [lindex $path 0] slack]]
        }
    }
    puts "eco: $label: [join $figures {, }]"
}
slack_line before

# CELLS BEFORE
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Sign-off read hold at FF about 2 ps below the flow's extraction on the same layout, and the input
# ports' hold paths were the ones left short. The round keeps 12 ps so that sign-off sees the
# 7.6 ps of the earlier layout or more.
set hold_margin 12
remove_fillers
global_route -start_incremental

# The input port buffers that the global-route stage put back stay as they are (run l5-7, rst_n).
set port_buffers [get_cells -quiet *_port_buf*]
if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
}

# A gate fed by a revision tie has a constant output, and the resizer repairs no constant net, so the
# placer may leave such a gate far from its loads. In run l8-6 an INVx1 stood 94 um from the read
# multiplexer and its output broke the slew limit at SS (0.388 against 0.32 ns). Each such gate moves
# beside its loads, so that the long wire is the tie's, and detailed placement below legalises it.
foreach tie [$block getInsts] {
    if {![string match *u_metal_revision* [$tie getName]] || ![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    foreach tie_pin [$tie getITerms] {
        if {![$tie_pin isOutputSignal] || [$tie_pin getNet] eq "NULL"} {
            continue
        }
        foreach gate_pin [[$tie_pin getNet] getITerms] {
            set gate [$gate_pin getInst]
            if {![$gate_pin isInputSignal] || [$gate getPlacementStatus] ne "PLACED"} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach pin [$gate getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$pin getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set box [[$load getInst] getBBox]
                        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                        incr count
                    }
                }
            }
            if {$count} {
                $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                puts "eco: [$gate getName] moved beside its $count loads"
            }
        }
    }
}

repair_timing -hold -hold_margin $hold_margin

# An endpoint that the repair leaves short (RSZ-0064) gets one more delay cell in front of its pin, where
# its setup slack allows: below half the margin, or below the margin on a path from an input port, which
# sign-off reads about 2 ps lower than this round. In run l5-1 the first flop of scan chain 5 stayed at
# 4.2 ps here, with no row room found beside it (RSZ-9913), and read -0.4 ps at FF once routed. Detailed
# placement below makes the room. A flop in a band region is passed over, since the cell would join its
# region, whose rows are full (DPL-0038 in run l5-4).
set fenced {}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        dict set fenced [string map {\\ {}} [$inst getName]] 1
    }
}
set short {}
foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set pin_name [get_full_name $pin]
        if {[dict exists $fenced [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]} {
            continue
        }
        set slack [get_property $path slack]
        set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
        if {$slack >= $hold_margin / 2.0 && !$from_port} {
            continue
        }
        set setup [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {![dict exists $short $pin_name] && [get_property [lindex $setup 0] slack] >= 100.0} {
            dict set short $pin_name [list $pin $slack $corner]
        }
    }
}
dict for {pin_name entry} $short {
    lassign $entry pin slack corner
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_floor -net_name hold_floor
    puts [format "eco: delay cell before %s, hold %.1f ps at %s" $pin_name $slack $corner]
}

# DELAY CELLS ON LATE PATHS
# The hold repairs of the earlier stages leave delay cells on paths that turn late once routed. In run
# l8-15 the 40 worst setup endpoints at SS were input port paths (thru_in_data, idx_rsp_ref) with 48 to
# 69 ps of hold slack at FF against this round's 12, and thru_in_data[474] missed setup by 1.6 ps behind
# four delay cells. On each endpoint under the setup margin, every delay cell of its late path steps to
# a faster one (HB4 to HB3 to HB2 to HB1 to a plain BUFx2), and a step is taken back where the worst hold
# path through the cell would fall under the margin. Only masters change, so the wires stay valid.
set faster {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2}
set late_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(SETUP_SLACK_MARGIN) -sort_by_slack] {
    lappend late_endpoints [get_property $path endpoint]
}
set swaps 0
foreach endpoint $late_endpoints {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
            continue
        }
        while {[regexp {^(HB[1-4]xp67)_ASAP7_75t_(.*)$} [get_property $cell ref_name] -> size vt]} {
            set old [get_property $cell ref_name]
            replace_cell $cell [dict get $faster $size]_ASAP7_75t_$vt
            set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0] slack]
            if {$hold < $hold_margin} {
                replace_cell $cell $old
                break
            }
            incr swaps
        }
    }
}
puts "eco: $swaps delay cells made faster on [llength $late_endpoints] endpoints under the setup margin"

# A level whose test-mode tree and hold buffers drive long wires repairs slew and capacitance on the
# extracted wires too, ahead of the setup repair. The stage before it judged them on estimates.
set repair_slew [expr {[info exists ::env(ROUTE_ECO_REPAIR_DESIGN)] && $::env(ROUTE_ECO_REPAIR_DESIGN)}]
if {$repair_slew} {
    # The functional constraints hold test_mode at 0, and the repair passes over a net that a case
    # holds, so the test-mode tree is repaired with the case lifted.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
if {[llength $port_buffers] > 0} {
    unset_dont_touch $port_buffers
}
detailed_placement

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING
# The router's report of this round is written even when nothing was touched, so that the route
# check always reads one.
set drc_report $::env(ECO_DIR)/eco_router_violations.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $drc_report -verbose 1
} else {
    close [open $drc_report w]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# OUTPUTS
write_db $::env(ECO_ODB)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/after_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/after_eco.spef
}
slack_line after
if {$repair_slew} {
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators
}
