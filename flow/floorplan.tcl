source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set scan_growth 0.0
set scan_count 0
foreach {inst twin} [scan_candidates $block] {
    set master [$inst getMaster]
    set grown [expr {double([$twin getWidth]) * [$twin getHeight] - double([$master getWidth]) * [$master getHeight]}]
    set scan_growth [expr {$scan_growth + $grown / $dbu / $dbu}]
    incr scan_count
}

# UTILISATION
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {($cell_area + $scan_growth + $macro_area) / $core_area}]

puts [format "floorplan: cells %d, area %.1f um2" $cell_count $cell_area]
puts [format "floorplan: scan flops %d, growth %.1f um2" $scan_count $scan_growth]
puts [format "floorplan: macros %d, area %.1f um2" $macro_count $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $core_width $core_height $core_area]
puts [format "floorplan: utilisation %.2f%% against %.0f%%" [expr {100 * $utilisation}] [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]]

# REVISION TIE CELLS
# The tie pairs of the metal-programmable revision and their bit nets are left as they are, so that
# tie fan-out repair neither drops the tie with the open output nor gives each load a tie of its own.
set revision_cells [get_cells -quiet -filter "ref_name =~ TIE*" *u_metal_revision*]
if {[llength $revision_cells]} {
    set revision_nets {}
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $revision_cells -filter "direction == output"]] {
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend revision_nets $net
        }
    }
    set_dont_touch $revision_cells
    set_dont_touch $revision_nets
    puts "floorplan: [llength $revision_cells] revision tie cells and [llength $revision_nets] bit nets set dont_touch"
}
