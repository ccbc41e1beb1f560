set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set centre_x [expr {double([$die xMax]) / $dbu / 2}]
set centre_y [expr {double([$die yMax]) / $dbu / 2}]

# Macro x positions keep the site grid and put R0 pins on M5 tracks (0.432 um). Macro y positions are
# whole rows and put the M4 pins on tracks (2.16 um).
set x_grid 0.432
set y_grid 2.16
set channel 5.4
set halo_x $::env(MACRO_ROWS_HALO_X)
set strip_height 2.16
set band_height 4.32

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

proc snap_down {value grid} {
    expr {$grid * floor($value / $grid + 1e-9)}
}

proc microns {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}

proc place {inst x y orient} {
    upvar dbu dbu
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-60s %-2s %8.3f %8.3f  %s" [$inst getName] $orient [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [[$inst getMaster] getName]]
}

# A pair faces its pins across a channel with the west macro mirrored. Returns the east edge.
proc place_pair {west east x y} {
    upvar dbu dbu x_grid x_grid channel channel
    place $west $x $y MY
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set east_x [snap_up [expr {$x + $width + $channel}] $x_grid]
    place $east $east_x $y R0
    expr {$east_x + double([[$east getMaster] getWidth]) / $dbu}
}

# A soft blockage keeps global placement out, and leaves the room to buffers placed later. A strip on
# the logic side of each macro row keeps room for the hold buffers of the macro inputs.
proc keep_out {x1 y1 x2 y2} {
    upvar dbu dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    $blockage setSoft
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    if {![dict size $found]} {
        error "macros: no instance of $master_name"
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc height_of {inst} {
    upvar dbu dbu
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# HISTOGRAM ROW
# Lanes 0 to LANES/2 - 1 lie west of the through bus, the others east of it in mirror order, and each
# lane's two contexts form a facing pair. Port registers keep a column at each end of the row.
set contexts [dict create]
foreach inst [macros_of $block fakeregfile_64x64] {
    if {![regexp {g_lane\\?\[([0-9]+)\\?\].*g_context\\?\[([01])\\?\]} [$inst getName] -> lane context]} {
        error "macros: [$inst getName] names no lane and context"
    }
    dict set contexts $lane $context $inst
}
set lanes [dict size $contexts]
set west_lanes [expr {$lanes / 2}]
set port_column [snap_up [expr {14.0 + $halo_x + 1.0}] $x_grid]
set row_y [snap_up $core_bottom $y_grid]
set width [expr {double([[[dict get $contexts 0 0] getMaster] getWidth]) / $dbu}]
set pair_pitch [snap_up [expr {[snap_up [expr {$width + $channel}] $x_grid] + $width}] $x_grid]

set x [snap_up [expr {$core_left + $port_column}] $x_grid]
for {set lane 0} {$lane < $west_lanes} {incr lane} {
    set west_end [place_pair [dict get $contexts $lane 0] [dict get $contexts $lane 1] $x $row_y]
    set x [expr {$x + $pair_pitch}]
}
set east_start [snap_down [expr {$core_right - $port_column - ($lanes - $west_lanes) * $pair_pitch}] $x_grid]
set x $east_start
for {set lane $west_lanes} {$lane < $lanes} {incr lane} {
    set east_end [place_pair [dict get $contexts $lane 0] [dict get $contexts $lane 1] $x $row_y]
    set x [expr {$x + $pair_pitch}]
}
set row_top [expr {$row_y + [height_of [dict get $contexts 0 0]]}]
if {$east_start - $west_end < 14.0 + 2 * $halo_x} {
    error "macros: the histogram row leaves [expr {$east_start - $west_end}] um at the centre"
}
keep_out [expr {$core_left + $port_column}] $row_top $west_end [expr {$row_top + $strip_height}]
keep_out $east_start $row_top $east_end [expr {$row_top + $strip_height}]

# Lane logic drawn into the gap between the two halves of the row would reach its pins only over the
# macros, on M6 alone, so global placement keeps out of the gap.
keep_out [expr {$west_end + $halo_x}] $row_y [expr {$east_start - $halo_x}] $row_top

# For the same reason lane logic in the west port column reaches its pins only across context 0 of
# lane 0, on M6 beside the AHB wires from the centre. Global placement keeps to a strip along the west
# edge of the column, for the ingest capture registers.
set port_strip 6.48
keep_out [expr {$core_left + $port_strip}] $row_y [expr {$core_left + $port_column - $halo_x}] $row_top
puts [format "macros: histogram row %.3f to %.3f um, centre gap %.3f um" $row_y $row_top [expr {$east_start - $west_end}]]

# SKETCH
# Four ways in two facing pairs in the north-west corner, above the fingerprint pins.
set ways [macros_of $block fakeram_256x64]
set sketch_y [snap_down [expr {$core_top - [height_of [lindex $ways 0]]}] $y_grid]
set x [snap_up $core_left $x_grid]
foreach {west east} $ways {
    set sketch_end [place_pair $west $east $x $sketch_y]
    set x [snap_up [expr {$sketch_end + 0.001}] $x_grid]
}
keep_out $core_left [expr {$sketch_y - $strip_height}] $sketch_end $sketch_y

# THROUGH-BUS BANDS
# Stage 1 sits under the north pins and stage 2 over the south macro row, each spanning its pins.
proc pin_span {block pattern} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    list $low $high
}

proc fed_by_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc clock_gate_of {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return NULL
}

proc band {block name x1 y1 x2 y2 insts} {
    upvar dbu dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    $region setRegionType INCLUSIVE
    foreach inst $insts {
        $region addInst $inst
    }
    puts [format "macros: region %s %.3f %.3f %.3f %.3f with %d cells" $name $x1 $y1 $x2 $y2 [llength $insts]]
}

set stage1 {}
set stage2 {}
set stage1_gates {}
set stage2_gates {}
foreach inst [$block getInsts] {
    if {![regexp {(^|[./])u_thru[./]} [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set gate [clock_gate_of $inst]
    if {[fed_by_port [$inst findITerm D]]} {
        lappend stage1 $inst
        if {$gate ne "NULL"} { dict set stage1_gates $gate 1 }
    } else {
        lappend stage2 $inst
        if {$gate ne "NULL"} { dict set stage2_gates $gate 1 }
    }
}
lassign [pin_span $block thru_in*] low high
set top_band_y [expr {$core_top - $band_height}]
set top_band_top $core_top

# Stage 1 draws the densest cell power of the block. Where the last bump row lies far below the north
# edge, the band is centred on that row instead, on the row grid, and the bus wires run down to it.
if {[info exists ::env(THRU_STAGE1_ON_BUMP_ROW)] && $::env(THRU_STAGE1_ON_BUMP_ROW)} {
    source [file join [file dirname [info script]] bumps.tcl]
    set lattice [bump_lattice]
    set bump_row_y [dict get $lattice row_y]
    set bump_pitch [dict get $lattice pitch]
    set last_row [expr {$bump_row_y + $bump_pitch * floor(($core_top - $band_height / 2 - $bump_row_y) / $bump_pitch)}]
    set site_height 0.27
    set top_band_y [expr {$core_bottom + [snap_down [expr {$last_row - $band_height / 2 - $core_bottom}] $site_height]}]
    set top_band_top [expr {$top_band_y + $band_height}]
    puts [format "macros: stage-1 band on the bump row at y %.3f um" $last_row]
}
band $block thru_stage1 [expr {double($low) / $dbu}] $top_band_y [expr {double($high) / $dbu}] $top_band_top [concat $stage1 [dict keys $stage1_gates]]
lassign [pin_span $block thru_out*] low high
set bottom_band_y [expr {$row_top + $strip_height}]
band $block thru_stage2 [expr {double($low) / $dbu}] $bottom_band_y [expr {double($high) / $dbu}] [expr {$bottom_band_y + $band_height}] [concat $stage2 [dict keys $stage2_gates]]

# POSITION TABLES
# Two pairs, one above the other, against the east side of the through-bus corridor. This macro's M4
# supply bars end 48 nm from its pin edge, and with the pins facing west (R0) the router left
# end-of-line and spacing faults at every pin, so all four stand MY with their pins facing east.
# Only M6 crosses a table, and most wires that cross the column run on to the reorder logic. The
# pairs are therefore 4.32 um further apart than the keep-out strip and halo need, which gives
# those wires M2 and M4 tracks between the pairs. A strip in front of the west faces keeps cells
# out of the gcells where these wires climb to M6.
set tables [macros_of $block fakeregfile_128x64]
set pair_gap [expr {$strip_height + $::env(MACRO_ROWS_HALO_Y) + 4.32}]
lassign [pin_span $block thru_in*] low high
set tables_x [snap_up [expr {double($high) / $dbu + $halo_x + $strip_height}] $x_grid]
set table_width [expr {double([[[lindex $tables 0] getMaster] getWidth]) / $dbu}]
set table_height [height_of [lindex $tables 0]]
set table_y [snap_down [expr {$core_top - $table_height}] $y_grid]
set north_row [expr {[info exists ::env(TABLES_ON_NORTH_ROW)] && $::env(TABLES_ON_NORTH_ROW)}]
if {$north_row} {
    # With four lanes east of the bus, the east half carries more near-match and reorder traffic
    # than a column of tables in its middle lets through on M6. The tables then stand in one row
    # along the north edge, each with its pins facing east into the channel before the next, so
    # that nothing has to cross them.
    set x $tables_x
    foreach table $tables {
        place $table $x $table_y MY
        set tables_end [expr {$x + $table_width}]
        set x [snap_up [expr {$tables_end + $channel}] $x_grid]
    }
    keep_out $tables_x [expr {$table_y - $strip_height}] $tables_end $table_y
} else {
    foreach {west east} $tables {
        place $west $tables_x $table_y MY
        set east_x [snap_up [expr {$tables_x + $table_width + $channel}] $x_grid]
        place $east $east_x $table_y MY
        set tables_end [expr {$east_x + $table_width}]
        keep_out $tables_x [expr {$table_y - $strip_height}] $tables_end $table_y
        keep_out [expr {$tables_x - $halo_x - $strip_height}] $table_y [expr {$tables_x - $halo_x}] [expr {$table_y + $table_height}]
        set table_y [snap_down [expr {$table_y - $pair_gap - $table_height}] $y_grid]
    }
}

# REORDER BUFFER
# Both macros in the north-east corner with their pins to the west, where the reorder logic sits.
# The fingerprint macro has 521 pins on its 46.8 um face, about 11 a um against 6 to 8 on the other
# macros, so its keep-out is twice the strip, which leaves the pin wires room to fan out on M4.
set fingerprints [lindex [macros_of $block fakeram7_64x256] 0]
set metadata [lindex [macros_of $block fakeram7_128x64] 0]
set width [expr {double([[$fingerprints getMaster] getWidth]) / $dbu}]
set fingerprints_x [snap_down [expr {$core_right - $width}] $x_grid]
set metadata_width [expr {double([[$metadata getMaster] getWidth]) / $dbu}]
set metadata_x [snap_down [expr {$core_right - $metadata_width}] $x_grid]
if {$north_row} {
    # Beside a row of tables, the metadata macro takes the north-east corner, its pins facing the last
    # table's across the channel, and the fingerprint macro stands on the east edge below the row.
    set fingerprints_y [snap_down [expr {$table_y - $strip_height - $::env(MACRO_ROWS_HALO_Y) - [height_of $fingerprints]}] $y_grid]
    set metadata_y [snap_down [expr {$core_top - [height_of $metadata]}] $y_grid]
    set fingerprints_top [expr {$fingerprints_y + [height_of $fingerprints]}]
    set metadata_top $core_top
} else {
    set fingerprints_y [snap_down [expr {$core_top - [height_of $fingerprints]}] $y_grid]
    set metadata_y [snap_down [expr {$fingerprints_y - [height_of $metadata]}] $y_grid]
    set fingerprints_top $core_top
    set metadata_top $fingerprints_y
}
place $fingerprints $fingerprints_x $fingerprints_y R0
place $metadata $metadata_x $metadata_y R0
keep_out [expr {$fingerprints_x - 2 * $strip_height}] $fingerprints_y $fingerprints_x $fingerprints_top
keep_out [expr {$metadata_x - $strip_height}] $metadata_y $metadata_x $metadata_top

# ROOT CLOCK GATES
# The unit root gates and their enable flops sit at the die centre, where the clock tree has its root.
set root_cells {}
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])(u_root_gate[./]|root_enable_q)} [$inst getName]]} {
        lappend root_cells $inst
    }
}
if {![llength $root_cells]} {
    error "macros: no root clock gates found"
}
set half_width 4.32
set half_height 2.16
band $block root_gates [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}] $root_cells
