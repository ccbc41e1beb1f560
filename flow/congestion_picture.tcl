read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# GCELL USAGE
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "picture: $::env(PICTURE_DEF) has no gcell grid"
}
set tech [[ord::get_db] getTech]
set dump [open $::env(PICTURE_GRID)]
set count 0
while {[gets $dump line] >= 0} {
    lassign $line name x y capacity usage
    set layer [$tech findLayer $name]
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
    incr count
}
close $dump
if {!$count} {
    error "picture: $::env(PICTURE_GRID) is empty"
}

# HEAT MAP
# Usage over reduced capacity of the horizontal layers, which carry the overflow, from 85% to 105%.
# Standard cells, names and supply wires are left out, so that the map and the macros stay readable.
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing DisplayMin 85
gui::set_heatmap Routing DisplayMax 105
gui::set_heatmap Routing ShowLegend 1
set hidden {
    Instances/StdCells/Buffers/Inverters/Timing\ opt.
    Instances/StdCells/Buffers/Inverters/Netlist
    Instances/StdCells/Combinational
    Instances/StdCells/Sequential
    Instances/StdCells/Clock\ tree/Buffer/Inverter
    Instances/StdCells/Clock\ tree/Clock\ gate
    Instances/StdCells/Level\ shifter
    Instances/Physical/Fill\ cell
    Instances/Physical/Endcap
    Instances/Physical/Welltap
    Instances/Physical/Tie\ high/low
    Instances/Physical/Antenna
    Instances/Physical/Other
    Misc/Instances/Names
    Misc/Instances/Pins
    Misc/Instances/Blockages
    Blockages/Placement
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend hidden Layers/$layer
}
set options [list -display_option [list {Heat Maps/Routing Congestion} true]]
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE_FILE)
