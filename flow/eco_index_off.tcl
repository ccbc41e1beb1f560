source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] scan_common.tcl]
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X

proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_DIR)/$name.spef
    }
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

proc worst_slacks {} {
    set worst {}
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            lappend worst [get_property [lindex $path 0] slack]
        }
    }
    return $worst
}

extract_for_timing before_eco
slack_line before

# Old gates may be sized only on paths that end under release 1.0's worst setup slack, and old nets
# take hold buffers only at ends under its worst hold slack.
lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
set setup_floor [expr {min($setup_slow, $setup_fast) - 1}]
set hold_floor [expr {min($hold_slow, $hold_fast) - 0.2}]
puts [format "eco: floors: setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]

# CELLS BEFORE
set before {}
set fillers {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} {
        dict set fillers [$inst getName] 1
    }
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# PATCH
source $::env(ECO_PATCH)

set ::touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# An input port drives only its port buffer (a buffer, or a delay cell after hold repair), so new loads
# of a port take the buffer's output.
proc existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the database"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            set master_name [[$buffer getMaster] getName]
            if {![$iterm isInputSignal] || !([string match BUF* $master_name] || [string match HB* $master_name])} {
                continue
            }
            foreach output [$buffer getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
        }
        puts "eco: input port $name has no port buffer, new loads join the port net"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Each constant input gets a tie cell of its own, as the flow gives them.
set tie_count 0
proc tie_net {value} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set name "eco_tie_$::tie_count"
    incr ::tie_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::new_insts $inst
    return $net
}

proc patch_net {reference} {
    lassign $reference kind value
    switch $kind {
        net { return [existing_net $value] }
        new { return [new_net $value] }
        tie { return [tie_net $value] }
    }
    error "eco: unknown reference $reference"
}

# NEW CELLS
# New registers become scan flops at once. Their clock, scan enable and scan input are joined once
# they have a place.
set new_insts {}
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name master_name kind pins

    # Register names keep the escaped brackets of the database's own, so that DEF and SPEF read
    # them as one name and not as a bus bit.
    if {$kind eq "register"} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {$kind eq "register"} {
        set twin [scan_twin $master]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the database"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    dict for {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} {
            dict set new_registers $name [lindex $reference 1]
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        set net [patch_net $reference]
        $iterm connect $net
        touch $net
    }
}

# REWIRED PINS
set swept_from {}
set rewired_loads {}
set port_buffers 0
foreach entry $eco_rewires {
    lassign $entry kind first second reference point
    set net [patch_net $reference]
    touch $net
    if {$kind eq "pin"} {
        set inst [$block findInst $first]
        if {$inst eq "NULL"} {
            error "eco: $first ($point) is not in the database"
        }
        set iterm [$inst findITerm $second]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
            touch $old_net
            set driver [$old_net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend swept_from [[$driver getInst] getName]
            }
        }
        $iterm disconnect
        $iterm connect $net
        if {[lindex $reference 0] eq "net"} {
            lappend rewired_loads $iterm
        }
        continue
    }

    # An output held by a tie cell gets a port buffer like every other output, beside its pin.
    set port [$block findBTerm $first]
    set port_net [$port getNet]
    set tie [$block findInst $second]
    if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
    }
    set buffer_master NULL
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set buffer_master [[$driver getInst] getMaster]
            break
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "eco_output_[regsub -all {[^A-Za-z0-9]} $first _]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    touch $port_net
    incr port_buffers
}
puts "eco: [llength $new_insts] cells created, [llength $eco_rewires] pins rewired, $port_buffers port buffers"

# SWEEP
# A cell goes once none of its outputs has a load, and the cells that fed it are looked at next.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
while {[llength $swept_from]} {
    set inst [$block findInst [lindex $swept_from 0]]
    set swept_from [lrange $swept_from 1 end]
    if {$inst eq "NULL" || ![is_dead $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        touch $net
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [$driver getInst] ne $inst} {
                lappend swept_from [[$driver getInst] getName]
            }
        }
    }
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset ::touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: [llength $removed] dead cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells and pins that it connects to, repeated so that
# chains of new cells settle between their ends.
proc connected_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                lappend points $x $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [$box xMin] [$box yMin]
        }
    }
    return $points
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {inst candidates} {
    set best NULL
    set best_distance 0
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

# A new register is placed on the nearest register of its gated clock, so that the leaf gains no
# long wire and its old registers keep their clock arrival.
set core [$block getCoreArea]
foreach pass {1 2 3 4} {
    foreach inst $new_insts {
        if {[$inst getPlacementStatus] eq "PLACED" && [string match eco_output_* [$inst getName]]} {
            continue
        }
        set points [connected_points $inst]
        if {![llength $points]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $points] / 2}]
        set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[dict exists $new_registers [$inst getName]]} {
            set siblings {}
            foreach name [dict get $new_registers [$inst getName]] {
                if {[$block findInst $name] ne "NULL"} {
                    lappend siblings [$block findInst $name]
                }
            }
            if {[llength $siblings]} {
                $inst setLocation {*}[[nearest $inst $siblings] getLocation]
            }
        }
    }
}

# CLOCKS, SCAN ENABLE AND CHAINS
# A new register takes the leaf of its nearest sibling, the register on the same gated clock.
set to_stitch {}
dict for {name siblings} $new_registers {
    set inst [$block findInst $name]
    set candidates {}
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} {
            error "eco: sibling $sibling of $name is not in the database"
        }
        lappend candidates $other
    }
    set sibling [nearest $inst $candidates]
    set clock_net [[$sibling findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    if {[$inst findITerm SI] ne "NULL"} {
        lappend to_stitch $inst
    }
}

# Scan inputs reached from a net through buffers and inverters, and scan output ports.
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# Scan flops of one chain in shift order, from its scan input port to its scan output port.
proc chain_flops {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "eco: no port scan_in\[$index\]"
    }
    set net [$port getNet]
    set flops {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "eco: chain $index forks or stops after [llength $flops] flops"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                error "eco: chain $index ends at $object"
            }
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

# Chains are traced before any new flop joins them.
set chains_of_clock {}
set chain_members {}
set chain_of_flop {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops [chain_flops $block $index]
    dict set chain_members $index $flops
    foreach flop $flops {
        dict set chain_of_flop [$flop getName] $index
    }
    dict lappend chains_of_clock [clock_source [[lindex $flops 0] findITerm CLK]] $index
}

set scan_by_clock {}
dict for {clock chains} $chains_of_clock {
    foreach index $chains {
        dict lappend scan_by_clock $clock {*}[dict get $chain_members $index]
    }
}

# The shift path into a flop gets a delay cell beside it, because the flop ahead of it may sit on a
# leaf that differs by the skew of the tree.
set scan_delay_cell HB4xp67_ASAP7_75t_R
set scan_delays 0
proc delayed_scan_input {flop net} {
    global block db scan_delay_cell scan_delays new_insts
    set delay [odb::dbInst_create $block [$db findMaster $scan_delay_cell] "eco_scan_delay_$scan_delays"]
    set delayed [odb::dbNet_create $block "eco_scan_delay_net_$scan_delays"]
    incr scan_delays
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $delay setLocation {*}[$flop getLocation]
    $delay setPlacementStatus PLACED
    lappend new_insts $delay
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $delayed
    foreach touched_net [list $net $delayed] {
        touch $touched_net
    }
}

proc output_net {flop} {
    global block
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
    }
    return $net
}

# Each new flop joins the chain of its clock just ahead of the nearest scan flop, so its shift wire
# stays short and no chain gets a new end.
set stitched {}
foreach inst $to_stitch {
    set name [$inst getName]
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_by_clock $clock]} {
        error "eco: $name is clocked from '$clock', which has no chain"
    }
    set next [nearest $inst [dict get $scan_by_clock $clock]]
    set index [dict get $chain_of_flop [$next getName]]
    set enable [[$next findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    set shift_net [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $shift_net
    foreach net [list $enable $shift_net] {
        touch $net
    }
    delayed_scan_input $next [output_net $inst]
    set members [dict get $chain_members $index]
    set position [lsearch -exact $members $next]
    dict set chain_members $index [linsert $members $position $inst]
    dict set chain_of_flop $name $index
    lappend stitched "$name $clock $index [$next getName] [expr {[distance $inst $next] / $dbu}]"
}

# CHAIN BALANCE
# The chains of a clock are consecutive strips of one location order, so moving the boundary
# between two neighbouring chains rewires only flops that sit next to each other. Each boundary
# moves by the flops that the chain before it lacks against the balanced length.

# The pin at which a chain's path to its scan output port leaves the logic. Buffers on that path may
# also drive functional loads (slew repair of release 1.0), so the walk back from the port stops at
# the first net with another load, and only what lies behind the returned pin serves the port alone.
proc port_entry {port} {
    set pin $port
    set net [$port getNet]
    while 1 {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1} {
            return $pin
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $pin
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

proc move_pin {pin net} {
    if {[$pin getNet] ne "NULL"} {
        touch [$pin getNet]
        $pin disconnect
    }
    $pin connect $net
    touch $net
}

set boundaries {}
dict for {clock chains} $chains_of_clock {
    set total 0
    set order {}
    foreach index $chains {
        set length [llength [dict get $chain_members $index]]
        incr total $length
        lappend order [list $index $length]
    }
    set base [expr {$total / [llength $chains]}]
    set longer [expr {$total % [llength $chains]}]
    set target {}
    set rank 0
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        dict set target [lindex $entry 0] [expr {$rank < $longer ? $base + 1 : $base}]
        incr rank
    }

    foreach index [lrange $chains 0 end-1] following [lrange $chains 1 end] {
        if {$following != $index + 1} {
            error "eco: chains $index and $following of $clock are not neighbours"
        }
        set shift [expr {[dict get $target $index] - [llength [dict get $chain_members $index]]}]
        if {$shift == 0} {
            continue
        }
        set members [dict get $chain_members $index]
        set next_members [dict get $chain_members $following]
        set entry [port_entry [$block findBTerm "scan_out\[$index\]"]]
        if {$shift < 0} {
            # The last flops of this chain go ahead of the next chain's first.
            set count [expr {-$shift}]
            set moved [lrange $members end-[expr {$count - 1}] end]
            set kept [lrange $members 0 end-$count]
            set first_moved [lindex $moved 0]
            set head [lindex $next_members 0]
            set from_port [[$head findITerm SI] getNet]
            set from_kept [[$first_moved findITerm SI] getNet]
            set from_moved [output_net [lindex $moved end]]
            move_pin [$first_moved findITerm SI] $from_port
            move_pin $entry $from_kept
            delayed_scan_input $head $from_moved
            dict set chain_members $index $kept
            dict set chain_members $following [concat $moved $next_members]
        } else {
            # The next chain's first flops go behind this chain's last.
            set count $shift
            set moved [lrange $next_members 0 [expr {$count - 1}]]
            set rest [lrange $next_members $count end]
            set first_rest [lindex $rest 0]
            set from_port [[[lindex $moved 0] findITerm SI] getNet]
            set from_moved [[$first_rest findITerm SI] getNet]
            set from_tail [output_net [lindex $members end]]
            move_pin [$first_rest findITerm SI] $from_port
            move_pin $entry $from_moved
            delayed_scan_input [lindex $moved 0] $from_tail
            dict set chain_members $index [concat $members $moved]
            dict set chain_members $following $rest
        }
        set tail [lindex [dict get $chain_members $index] end]
        if {[is_first_sync_stage $tail]} {
            error "eco: chain $index would end on the synchroniser stage [$tail getName]"
        }
        lappend boundaries "$index $following $shift"
    }
    foreach index $chains {
        if {[llength [dict get $chain_members $index]] != [dict get $target $index]} {
            error "eco: chain $index holds [llength [dict get $chain_members $index]] flops, not [dict get $target $index]"
        }
    }
}

set report [open $eco_dir/scan_insertions.txt w]
puts $report "flop clock chain ahead_of distance_um"
puts $report [join $stitched \n]
puts $report "\nchain next_chain flops_moved_back"
puts $report [join $boundaries \n]
puts $report "\nchain flops"
dict for {index members} $chain_members {
    puts $report "$index [llength $members]"
}
close $report
puts "eco: [llength $stitched] new flops stitched into chains of their own clock"
puts "eco: [llength $boundaries] chain boundaries moved to balance the chains"

# LEGALISATION
# Only new and resized cells may move: every other cell is LOCKED around the placer and gets its
# own status back afterwards.
proc legalise {movable} {
    set block [ord::get_db_block]
    set held {}
    set free {}
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $free [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED UNPLACED}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
# Every net on a new, resized or moved cell loses its wires, and so does every net that the
# patch changed.
proc destroy_wires {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
    set count 0
    foreach name [dict keys $::touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc route_round {name before} {
    set count [destroy_wires $before]
    global_route -end_incremental
    set report $::env(ECO_DIR)/${name}_router_violations.rpt
    # The router stops a call once its count no longer falls. A further call goes on from its wires,
    # so it is called again while the count still falls.
    # Where the count stops falling, the nets that the violations name lose their wires and are
    # routed again from a new global route. The call after that starts from more violations, so it
    # never leads to a second rip-up, and the last call is never followed by one.
    set violations -1
    set ripped_last 0
    set calls 8
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -output_drc $report -verbose 1
        set last $violations
        set violations [count_violations $report]
        file copy -force $report $::env(ECO_DIR)/${name}_call${call}_router_violations.rpt
        puts "eco: $name: router call $call left $violations violations"
        if {$violations == 0} {
            break
        }
        if {$ripped_last || $call == $calls} {
            set ripped_last 0
            continue
        }
        if {$last >= 0 && $violations * 10 > $last * 8} {
            set ripped_last 1
            set ripped [violation_nets $report]
            global_route -start_incremental
            foreach net $ripped {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            global_route -end_incremental
            puts "eco: $name: [llength $ripped] nets at the violations routed again"
            incr count [llength $ripped]
        }
    }
    file copy -force $report $::env(ECO_DIR)/router_violations.rpt
    puts "eco: $name: $count nets routed again, $violations router violations"
    return $count
}

proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report r]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $file
    return [dict values $nets]
}

proc count_violations {report} {
    set violations 0
    set file [open $report r]
    foreach line [split [read $file] \n] {
        if {[string match violation* [string trim $line]]} {
            incr violations
        }
    }
    close $file
    return $violations
}

# TIMING REPAIR
# Every net of release 1.0 is dont_touch, so repair buffers only the new logic and the isolation
# buffers' nets, and every old cell is LOCKED while it runs. New paths are given the setup slack that
# release 1.0 signed off with, and the hold margin is the route stage's. Each round runs on the
# extraction of the routed patch. A round before the first route, on estimated wires, crowded the
# reorder buffer so that the router no longer closed there.
set setup_margin 30
set hold_margin 12
set_dont_use $::env(DONT_USE_CELLS)

proc is_sizable_old {inst} {
    set master [$inst getMaster]
    expr {[dict exists $::before [$inst getName]] && ![$master isFiller] && ![$master isBlock]
          && [$inst findITerm CLK] eq "NULL" && ![string match clk* [$inst getName]]
          && ![regexp {^(TIE|ICG)} [$master getName]]}
}

# A cell that a former round legalised keeps its size, so that no old cell ends up moved at its
# first size.
proc late_old_cells {} {
    set cells {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::setup_floor] {
            foreach point [get_property $path points] {
                if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm]} {
                    continue
                }
                if {$iterm eq "" || $iterm eq "NULL"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_sizable_old $inst] && [$inst getLocation] eq [lindex [dict get $::before [$inst getName]] 1]} {
                    dict set cells [$inst getName] 1
                }
            }
        }
    }
    dict keys $cells
}

proc early_old_nets {} {
    set nets {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::hold_floor] {
            if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm]} {
                continue
            }
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [[$iterm getNet] getName]
            if {[dict exists $::old_nets $net]} {
                dict set nets $net 1
            }
        }
    }
    dict keys $nets
}

proc repair_round {} {
    set block [ord::get_db_block]
    set state {}
    set old_cells {}
    set held {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $::before [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend old_cells [$inst getName]
            if {[$inst getPlacementStatus] in {PLACED UNPLACED}} {
                lappend held $inst [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
            }
        }
    }
    set hold_nets [early_old_nets]
    set frozen_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [dict exists $::old_nets [$net getName]] && [$net getName] ni $hold_nets} {
            lappend frozen_nets [$net getName]
        }
    }
    puts "eco: repair: [llength $hold_nets] old nets open to hold repair"
    set_dont_touch [get_cells $old_cells]
    set_dont_touch [get_nets $frozen_nets]

    # dont_touch alone left the repair free to move old cells along late paths, so every old cell
    # is LOCKED while it runs.
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    repair_timing -setup -setup_margin $::setup_margin

    # Old gates on the paths that still miss may change size, never place or connection. Those
    # that no longer fit are legalised with the new cells and listed as resized.
    set late [late_old_cells]
    if {[llength $late]} {
        puts "eco: repair: [llength $late] old cells on late paths may be sized"
        unset_dont_touch [get_cells $late]
        foreach name $late {
            [$block findInst $name] setPlacementStatus PLACED
        }
        repair_timing -setup -setup_margin $::setup_margin -sequence {size vt_swap}
        repair_timing -hold -hold_margin $::hold_margin
        foreach name $late {
            [$block findInst $name] setPlacementStatus LOCKED
        }
        set_dont_touch [get_cells $late]
    }

    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    unset_dont_touch [get_cells $old_cells]
    unset_dont_touch [get_nets $frozen_nets]

    # An old cell that kept its width stands where it stood.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $state $name] && [dict get $state $name] eq $now} {
            continue
        }
        if {[dict exists $::before $name]} {
            set first [[ord::get_db] findMaster [lindex [dict get $::before $name] 0]]
            if {[$first getWidth] == [[$inst getMaster] getWidth]} {
                continue
            }
        }
        lappend changed $inst
    }
    legalise $changed
    return $state
}

legalise $new_insts

# ISOLATION BUFFERS
# A net of release 1.0 that the patch loads again drives its new loads through a buffer of its own
# beside the driver, so that its old paths see one more pin. Without it the new loads hung up to
# 30 um of wire on the request counter's nets, and repair could only buffer those old nets again.
# Over 12 loads, a second level of buffers is placed at the centres of groups of loads. The buffers
# are made once the new cells stand on legal sites, so that each group's buffer sits among its loads.
proc load_groups {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
    set second [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
    concat [load_groups $first $size] [load_groups $second $size]
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc isolation_buffer {master location input loads} {
    set block [ord::get_db_block]
    set name "eco_isolation_$::isolation_count"
    incr ::isolation_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::new_insts $inst
    lappend ::isolation_insts $inst
    touch $input
    touch $output
    return $output
}

set new_loads {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend rewired_loads $iterm
        }
    }
}
foreach iterm $rewired_loads {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || ![dict exists $old_nets [$net getName]]} {
        continue
    }
    dict lappend new_loads [$net getName] $iterm
}

set isolation_count 0
set isolation_insts {}
set isolated_nets 0
dict for {name loads} $new_loads {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_location [[$driver getInst] getLocation]
    } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set driver_location [list [$box xMin] [$box yMin]]
    } else {
        continue
    }
    # One load beside the driver costs the old net no more than a buffer would.
    if {[llength $loads] == 1} {
        lassign $driver_location x1 y1
        lassign [[[lindex $loads 0] getInst] getLocation] x2 y2
        if {abs($x1 - $x2) + abs($y1 - $y2) < 15 * $dbu} {
            continue
        }
    }
    incr isolated_nets
    if {[llength $loads] <= 12} {
        set master [expr {[llength $loads] <= 4 ? "BUFx2_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
        isolation_buffer $master $driver_location $net $loads
        continue
    }
    set trunk [isolation_buffer BUFx6f_ASAP7_75t_SL $driver_location $net {}]
    foreach group [load_groups $loads 12] {
        isolation_buffer BUFx4f_ASAP7_75t_SL [centre $group] $trunk $group
    }
}
puts "eco: $isolated_nets nets of release 1.0 drive their new loads through $isolation_count isolation buffers"

legalise $isolation_insts

# FIRST ROUTE
set rerouted [route_round patch_route $before]
extract_for_timing patch
slack_line "after the patch"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

for {set round 1} {$round <= 5} {incr round} {
    lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
    if {min($setup_slow, $setup_fast) >= $setup_margin - 5 && min($hold_slow, $hold_fast) >= $hold_floor} {
        break
    }
    set ::touched {}
    global_route -start_incremental
    set state [repair_round]
    incr rerouted [route_round repair_route_$round $state]
    extract_for_timing repair_$round
    slack_line "after repair round $round"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# FIGURES
set added 0
set resized 0
set moved 0
set list [open $eco_dir/eco_cells.txt w]
set resized_list [open $eco_dir/resized_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        puts $list $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        puts $resized_list $name
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set gone 0
set removed_list [open $eco_dir/removed_cells.txt w]
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL" && ![dict exists $fillers $name]} {
        incr gone
        puts $removed_list $name
    }
}
close $list
close $resized_list
close $removed_list
puts "eco: cells added $added, removed $gone, resized $resized, moved $moved, nets routed again $rerouted"

write_db $::env(ECO_ODB)
extract_for_timing after_eco
slack_line after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
