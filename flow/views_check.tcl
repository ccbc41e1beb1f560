source $::env(SCRIPTS_DIR)/util.tcl

set part $::env(CHECK_PART)
set corner_name $::env(VIEWS_CORNER)
set top $::env(VIEWS_TOP)
set views $::env(VIEWS_DIR)
set lef $::env(CHECK_LEF)
set out [open $::env(CHECK_FILE) w]
fconfigure $out -buffering line

# PORTS OF THE NETLIST
# The netlist's header gives the ports that the other views must match, bit by bit.
set file [open $views/$top.v r]
set declarations {}
set port_names {}
set port_bits {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
        lappend declarations $line
        lappend port_names $name
        if {$range eq ""} {
            lappend port_bits $name
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend port_bits "$name\[$bit\]"
            }
        }
    }
}
close $file
puts $out "netlist/ports [llength $port_bits]"

if {$part eq "model"} {
    # ABSTRACT
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach path $::env(ADDITIONAL_LEFS) {
        read_lef $path
    }
    read_lef $lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "views check: $lef holds no macro $top"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $out [format "lef/size %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

    # Each signal pin must be a port of the netlist and touch an edge of the block.
    set missing 0
    foreach name $port_bits {
        if {[$master findMTerm $name] eq "NULL"} {
            incr missing
        }
    }
    set signal_pins 0
    set inside 0
    set edges {}
    set supply {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$type in {POWER GROUND}} {
                    dict incr supply "[$term getName]/$layer"
                    continue
                }
                set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                                [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : ""}]
                if {$edge eq ""} {
                    incr inside
                    puts "views check: pin [$term getName] does not reach an edge"
                } else {
                    dict incr edges "$edge/$layer"
                }
            }
        }
        if {$type ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    puts $out "lef/signal_pins $signal_pins"
    puts $out "lef/ports_without_pin $missing"
    puts $out "lef/pins_off_edge $inside"
    dict for {key count} $edges {
        puts $out "lef/edge/$key $count"
    }
    dict for {key count} $supply {
        puts $out "lef/supply/$key $count"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    puts $out "lef/obstructions [join [lsort -unique -dictionary $obstructed] ,]"

    # TIMING MODEL
    read_liberty $views/${top}_$corner_name.lib
    set cell [get_lib_cells ${top}_$corner_name/$top]
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [string map {" " _} [$arc_set role]]
    }
    foreach role {setup hold Reg_Clk_to_Q} {
        puts $out "lib/arcs/$role [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]"
    }

    # WRAPPER
    # One instance of the block, with every port of the netlist wired straight to the top.
    set wrapper $::env(CHECK_DIR)/wrapper.v
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join $port_names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block ([join [lmap name $port_names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper
    puts $out "wrapper/instance_pins [llength [get_pins u_block/*]]"
} else {
    # NETLIST AND PARASITICS
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach path $::env(ADDITIONAL_LEFS) {
        read_lef $path
    }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_verilog $views/$top.v
    link_design $top
    puts $out "netlist/instances [llength [get_cells *]]"

    # Outputs that drive nothing, or no net at all, have no wires, so a driver without parasitics
    # counts only where its net has a load.
    read_spef $views/${top}_$corner_name.spef
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "views check: no annotation report"
    }
    set loaded 0
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
            puts "views check: driver $name lacks parasitics on a net with loads"
            incr loaded
        }
    }
    puts $out "spef/unannotated $unannotated"
    puts $out "spef/unannotated_with_loads $loaded"
}

# TIMING
# A path's slack against a zero port delay gives the port's setup and hold at the pin, and the
# clock-to-output of the block. Each edge at the port is timed on its own, as the model's rise and
# fall tables are.
read_sdc $::env(CHECK_SDC)
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
foreach name $::env(CHECK_PORTS) {
    set port [get_ports $name]
    set direction [get_property $port direction]
    puts $out "port/$name/direction $direction"
    foreach delay {max min} {
        foreach edge {rise fall} {
            set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
            set path [lindex [find_timing_paths $option $port -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} {
                puts $out "port/$name/$delay/$edge none"
                continue
            }
            set slack [get_property $path slack]
            set period [get_property [get_property $path endpoint_clock] period]
            if {$delay eq "max"} {
                set value [expr {$period - $slack}]
            } else {
                set value [expr {$direction eq "input" ? -$slack : $slack}]
            }
            puts $out [format "port/%s/%s/%s %.1f" $name $delay $edge $value]
        }
    }
}
close $out
