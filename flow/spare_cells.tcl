# The chains are stitched by location before any spare exists, so that no spare flop joins a chain.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set pitch $::env(SPARE_LATTICE_PITCH)

proc microns {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc rectangle {box} {
    upvar dbu dbu
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc box_of {object} {
    upvar dbu dbu
    rectangle [$object getBBox]
}

# ROWS
# The flow cut the rows at each macro's halo, so a place without rows lies in a macro or its halo.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach row [$block getRows] {
    lassign [box_of $row] x1 y1 x2 y2
    set level [expr {round(($y1 - $core_bottom) / $row_height)}]
    dict lappend row_pieces $level [list $x1 $x2]
    dict set row_orient $level [$row getOrient]
}

# KEEP-OUTS
# Soft blockages and the through-bus and root-gate regions take no lattice point, but their cells
# count for reach.
set keep_outs {}
foreach blockage [$block getBlockages] {
    lappend keep_outs [box_of $blockage]
}
set regions {}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend regions [rectangle $boundary]
    }
}

# FIXED CELLS
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
        lassign [box_of $inst] x1 y1 x2 y2
        dict lappend fixed_pieces [expr {round(($y1 - $core_bottom) / $row_height)}] [list $x1 $x2]
    }
}

# STANDARD-CELL AREA
# A grid of 1 um squares over the core: 0 where no row reaches, 1 where rows reach but the centre
# lies outside them or under a keep-out, and 2 where a cluster may stand. Squares in macros are
# kept apart for the placer's density.
set step 1.0
# Squares are judged by their centres, and the legaliser moves each cluster a little, so clusters are
# planned one square short of the reach.
set planned_reach [expr {$::env(SPARE_REACH) - $step}]
set columns [expr {int(ceil($core_width / $step))}]
set lines [expr {int(ceil($core_height / $step))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_of $inst]
    }
}
set free_squares {}
set row_squares {}
for {set j 0} {$j < $lines} {incr j} {
    set y1 [expr {$core_bottom + $j * $step}]
    set y [expr {$y1 + $step / 2}]
    set centre_level [expr {int(($y - $core_bottom) / $row_height)}]
    set levels {}
    for {set level [expr {int(($y1 - $core_bottom) / $row_height)}]} {$core_bottom + $level * $row_height < $y1 + $step} {incr level} {
        lappend levels $level
    }
    for {set i 0} {$i < $columns} {incr i} {
        set x1 [expr {$core_left + $i * $step}]
        set x [expr {$x1 + $step / 2}]
        set kind 0
        foreach level $levels {
            foreach piece [expr {[dict exists $row_pieces $level] ? [dict get $row_pieces $level] : {}}] {
                if {$kind == 0 && [lindex $piece 0] < $x1 + $step && [lindex $piece 1] > $x1} {
                    set kind 1
                }
                if {$level == $centre_level && $x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
                    set kind 2
                }
            }
        }
        set in_region 0
        foreach box $regions {
            if {[inside $x $y $box]} {
                set in_region 1
            }
        }
        if {$kind == 2 && $in_region} {
            set kind 1
        }
        foreach box $keep_outs {
            if {$kind == 2 && [inside $x $y $box]} {
                set kind 1
            }
        }
        set area($i,$j) $kind
        if {$kind == 2} {
            lappend free_squares $i $j
        }
        if {$kind > 0 && !$in_region} {
            lappend row_squares $i $j
        }
        foreach box $macro_boxes {
            if {[inside $x $y $box]} {
                set in_macro($i,$j) 1
            }
        }
    }
}

# Returns how many squares of cell area within reach of a cluster centre no cluster reaches yet, and
# marks them unless asked only to count.
proc cover {x y {mark 1}} {
    upvar area area covered covered core_left core_left core_bottom core_bottom step step planned_reach reach \
        columns columns lines lines
    set gained 0
    set span [expr {int(ceil($reach / $step))}]
    set ci [expr {int(($x - $core_left) / $step)}]
    set cj [expr {int(($y - $core_bottom) / $step)}]
    for {set j [expr {max(0, $cj - $span)}]} {$j <= min($lines - 1, $cj + $span)} {incr j} {
        for {set i [expr {max(0, $ci - $span)}]} {$i <= min($columns - 1, $ci + $span)} {incr i} {
            if {$area($i,$j) == 0 || [info exists covered($i,$j)]} {
                continue
            }
            if {hypot($core_left + ($i + 0.5) * $step - $x, $core_bottom + ($j + 0.5) * $step - $y) <= $reach} {
                if {$mark} {
                    set covered($i,$j) 1
                }
                incr gained
            }
        }
    }
    return $gained
}

proc square_kind {x y} {
    upvar area area core_left core_left core_bottom core_bottom step step
    set i [expr {int(($x - $core_left) / $step)}]
    set j [expr {int(($y - $core_bottom) / $step)}]
    if {[info exists area($i,$j)]} {
        return $area($i,$j)
    }
    return 0
}

# LATTICE
# The lattice is centred on the core, with as few columns and lines as leave the core's edges within
# reach halfway between two points.
set edge_margin [expr {sqrt($planned_reach * $planned_reach - $pitch * $pitch / 4)}]
set lattice_columns [expr {int(ceil(($core_width - 2 * $edge_margin) / $pitch)) + 1}]
set lattice_lines [expr {int(ceil(($core_height - 2 * $edge_margin) / $pitch)) + 1}]
set lattice_x [expr {$core_left + ($core_width - ($lattice_columns - 1) * $pitch) / 2}]
set lattice_y [expr {$core_bottom + ($core_height - ($lattice_lines - 1) * $pitch) / 2}]
set points {}
set blocked {}
for {set line 0} {$line < $lattice_lines} {incr line} {
    for {set column 0} {$column < $lattice_columns} {incr column} {
        set x [expr {$lattice_x + $column * $pitch}]
        set y [expr {$lattice_y + $line * $pitch}]
        set index [expr {$line * $lattice_columns + $column}]
        if {[square_kind $x $y] == 2} {
            lappend points [list $x $y $index]
            cover $x $y
        } else {
            lappend blocked [list $x $y $index]
        }
    }
}

# A point in a macro, halo, band or keep-out moves to the nearest free square, and is kept only where
# it reaches cell area that no other cluster reaches. Soft blockages bind global placement alone, and
# the legaliser leaves cells under them (the port buffers in the centre gap of the histogram row). A
# point therefore goes to the nearest row square outside the bands instead, blockage or not, where
# that reaches more.
proc nearest {x y squares} {
    upvar core_left core_left core_bottom core_bottom step step
    set best {}
    foreach {i j} $squares {
        set distance [expr {hypot($core_left + ($i + 0.5) * $step - $x, $core_bottom + ($j + 0.5) * $step - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$core_left + ($i + 0.5) * $step}] [expr {$core_bottom + ($j + 0.5) * $step}]]
        }
    }
    lrange $best 1 2
}

# The candidate that reaches most is taken first, until none reaches anything new.
set candidates {}
foreach point $blocked {
    lassign $point x y index
    foreach squares [list $free_squares $row_squares] {
        lappend candidates [list {*}[nearest $x $y $squares] $index]
    }
}
set moved 0
while {1} {
    set best {0}
    foreach candidate $candidates {
        set gained [cover {*}[lrange $candidate 0 1] 0]
        if {$gained > [lindex $best 0]} {
            set best [list $gained $candidate]
        }
    }
    if {[lindex $best 0] == 0} {
        break
    }
    lassign [lindex $best 1] x y index
    cover $x $y
    lappend points [list $x $y $index]
    set candidates [lsearch -all -inline -not -index 2 $candidates $index]
    incr moved
}

set points [lmap point [lsort -integer -index 2 $points] { lrange $point 0 1 }]
set lattice_count [llength $points]

# PIN CHANNELS
# A channel lies between two macros side by side whose gap is narrower than the lattice pitch and
# has pins on at least one face. Where no lattice cluster stands in its rows, it gets one of its own
# halfway along.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc face_pins {macro side} {
    upvar dbu dbu
    lassign [box_of $macro] x1 y1 x2 y2
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [box_of $iterm] px1 py1 px2 py2
        if {($side eq "west" && $px1 < $x1 + 1.0) || ($side eq "east" && $px2 > $x2 - 1.0)} {
            incr count
        }
    }
    return $count
}

set channel_count 0
set channel_points {}
foreach west $macros {
    lassign [box_of $west] wx1 wy1 wx2 wy2
    set east {}
    foreach other $macros {
        lassign [box_of $other] ox1 oy1 ox2 oy2
        if {$other ne $west && $ox1 >= $wx2 && min($wy2, $oy2) > max($wy1, $oy1)
            && ($east eq "" || $ox1 < [lindex [box_of $east] 0])} {
            set east $other
        }
    }
    if {$east eq ""} {
        continue
    }
    lassign [box_of $east] ex1 ey1 ex2 ey2
    if {$ex1 - $wx2 >= $pitch || [face_pins $west east] + [face_pins $east west] == 0} {
        continue
    }
    incr channel_count
    set channel [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
    set squares {}
    foreach {i j} $free_squares {
        set x [expr {$core_left + ($i + 0.5) * $step}]
        set y [expr {$core_bottom + ($j + 0.5) * $step}]
        if {[inside $x $y $channel]} {
            lappend squares $x $y
        }
    }
    set served 0
    foreach point $points {
        if {[inside {*}$point $channel]} {
            set served 1
        }
    }
    if {$served || ![llength $squares]} {
        continue
    }
    set middle_x [expr {([lindex $channel 0] + [lindex $channel 2]) / 2}]
    set middle_y [expr {([lindex $channel 1] + [lindex $channel 3]) / 2}]
    set best {}
    foreach {x y} $squares {
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lappend channel_points [lrange $best 1 2]
    cover {*}[lrange $best 1 2]
}

# REACH
# Row area that the lattice and channel clusters still leave beyond reach, such as the corners of the
# centre gap, gets clusters of its own, each where it reaches most.
set open_squares {}
foreach {i j} $row_squares {
    if {![info exists covered($i,$j)]} {
        lappend open_squares $i $j
    }
}
set reach_points {}
while {[llength $open_squares]} {
    set best {0}
    foreach {i j} $open_squares {
        set x [expr {$core_left + ($i + 0.5) * $step}]
        set y [expr {$core_bottom + ($j + 0.5) * $step}]
        set gained [cover $x $y 0]
        if {$gained > [lindex $best 0]} {
            set best [list $gained $x $y]
        }
    }
    cover {*}[lrange $best 1 2]
    lappend reach_points [lrange $best 1 2]
    set remaining {}
    foreach {i j} $open_squares {
        if {![info exists covered($i,$j)]} {
            lappend remaining $i $j
        }
    }
    set open_squares $remaining
}

# REVISION TIE PAIRS
# The two tie cells of each revision bit stand side by side, fixed at the centre of the bit's loads,
# so that a metal-only change moves the bit from one cell to the other.
proc fits {x y width} {
    upvar row_pieces row_pieces fixed_pieces fixed_pieces core_bottom core_bottom row_height row_height \
        area area core_left core_left step step
    set level [expr {round(($y - $core_bottom) / $row_height)}]
    set in_row 0
    foreach piece [expr {[dict exists $row_pieces $level] ? [dict get $row_pieces $level] : {}}] {
        if {$x >= [lindex $piece 0] - 1e-6 && $x + $width <= [lindex $piece 1] + 1e-6} {
            set in_row 1
        }
    }
    if {!$in_row || [square_kind $x $y] != 2 || [square_kind [expr {$x + $width}] $y] != 2} {
        return 0
    }
    foreach piece [expr {[dict exists $fixed_pieces $level] ? [dict get $fixed_pieces $level] : {}}] {
        if {$x < [lindex $piece 1] - 1e-6 && $x + $width > [lindex $piece 0] + 1e-6} {
            return 0
        }
    }
    return 1
}

set revision_bits {}
foreach inst [$block getInsts] {
    if {[string match *u_metal_revision* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        dict lappend revision_bits [regsub {u_(high|low)$} [$inst getName] {}] $inst
    }
}
foreach bit [lsort -dictionary [dict keys $revision_bits]] {
    set pair [dict get $revision_bits $bit]
    if {[llength $pair] != 2} {
        error "revision: $bit has [llength $pair] tie cells, not a pair"
    }
    if {[string match TIELO* [[[lindex $pair 0] getMaster] getName]]} {
        set pair [lreverse $pair]
    }
    set loads {}
    foreach tie $pair {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [$load getInst]
                    }
                }
            }
        }
    }
    if {![llength $loads]} {
        error "revision: $bit drives nothing"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [box_of $load] x1 y1 x2 y2
        set sum_x [expr {$sum_x + ($x1 + $x2) / 2}]
        set sum_y [expr {$sum_y + ($y1 + $y2) / 2}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]

    set width 0.0
    foreach tie $pair {
        set width [expr {$width + double([[$tie getMaster] getWidth]) / $dbu}]
    }
    set spot {}
    set base_level [expr {round(($centre_y - $core_bottom) / $row_height)}]
    set base_x [expr {$core_left + $site_width * round(($centre_x - $width / 2 - $core_left) / $site_width)}]
    for {set offset 0} {$offset < 200 && $spot eq ""} {incr offset} {
        foreach level [list [expr {$base_level - $offset}] [expr {$base_level + $offset}]] {
            set y [expr {$core_bottom + $level * $row_height}]
            for {set shift 0} {$shift < 200 && $spot eq ""} {incr shift} {
                foreach x [list [expr {$base_x - $shift * $site_width}] [expr {$base_x + $shift * $site_width}]] {
                    if {[fits $x $y $width]} {
                        set spot [list $x $y $level]
                        break
                    }
                }
            }
            if {$spot ne ""} {
                break
            }
        }
    }
    if {$spot eq ""} {
        error "revision: no room for $bit near its loads"
    }
    lassign $spot x y level
    foreach tie $pair {
        $tie setOrient [dict get $row_orient $level]
        $tie setLocation [microns $x] [microns $y]
        $tie setPlacementStatus FIRM
        set next [expr {$x + double([[$tie getMaster] getWidth]) / $dbu}]
        dict lappend fixed_pieces $level [list $x $next]
        set x $next
    }
    puts [format "revision: %s fixed at %.3f %.3f um, %d loads" [string trimright [string map {\\ {}} $bit] .] [lindex $spot 0] $y [llength $loads]]
}

# CLUSTERS
# Every cluster holds the same cells, laid out in three rows about its centre for the legaliser.
set kinds {
    {sdff SDFHx1 dffasr DFFASRHQNx1}
    {xor2 XOR2x1 aoi22 AOI22x1 oai22 OAI22x1 buf4 BUFx4f delay HB1xp67}
    {inv2_0 INVx2 inv2_1 INVx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 tiehi TIEHIx1 tielo TIELOx1}
}
set dont_touch_kinds {inv2_0 inv2_1 nand2_0 nand2_1 nor2_0 nor2_1 aoi22 oai22 xor2 buf4 delay tiehi tielo}
set suffix _ASAP7_75t_L
set db [ord::get_db]

set clusters {}
set index 0
foreach point [concat $points $reach_points] {
    lappend clusters [format spare_c%02d $index] $point
    incr index
}
set index 0
foreach point $channel_points {
    lappend clusters [format spare_p%02d $index] $point
    incr index
}

set spare_area 0.0
set masters {}
foreach {cluster point} $clusters {
    lassign $point centre_x centre_y
    set high [odb::dbNet_create $block ${cluster}_high]
    set low [odb::dbNet_create $block ${cluster}_low]
    set level [expr {round(($centre_y - $core_bottom) / $row_height) - 1}]
    set cells {}
    foreach row $kinds {
        set row_width 0.0
        foreach {kind master_name} $row {
            set row_width [expr {$row_width + double([[$db findMaster $master_name$suffix] getWidth]) / $dbu}]
        }
        set x [expr {$core_left + $site_width * round(($centre_x - $row_width / 2 - $core_left) / $site_width)}]
        set y [expr {$core_bottom + $level * $row_height}]
        foreach {kind master_name} $row {
            set master [$db findMaster $master_name$suffix]
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {[[$iterm getMTerm] getName] in {SETN RESETN} ? $high : $low}]
                }
            }
            if {$kind eq "tiehi"} {
                [$inst findITerm H] connect $high
            } elseif {$kind eq "tielo"} {
                [$inst findITerm L] connect $low
            }
            if {[dict exists $row_orient $level]} {
                $inst setOrient [dict get $row_orient $level]
            }
            $inst setLocation [microns $x] [microns $y]
            $inst setPlacementStatus PLACED
            if {$kind in $dont_touch_kinds} {
                lappend cells [$inst getName]
            }
            set x [expr {$x + double([$master getWidth]) / $dbu}]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            dict incr masters $master_name
        }
        incr level
    }
    # The flops stay free: the clock tree builder stops on a register under dont_touch.
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets [list ${cluster}_high ${cluster}_low]]
}
global_connect

puts [format "spares: %d clusters, %d on the %.0f um lattice (%d of them moved off macros and keep-outs), %d in pin channels and %d for row area out of reach" \
    [expr {[llength $clusters] / 2}] $lattice_count $pitch $moved [llength $channel_points] [llength $reach_points]]
puts "spares: $channel_count macro pin channels, [llength $channel_points] of them with rows that no lattice cluster serves"
puts "spares: cells [join [lmap {name count} $masters {format {%s %d} $name $count}] {, }]"

# UTILISATION
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "spares: start utilisation %.2f%% without spares, %.2f%% with their %.1f um2" \
    [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $spare_area) / $core_area}] $spare_area]

# DENSITY
# As the placer counts it: cell area with the placement padding, in the pitch-sized bin about each
# cluster, over the bin's area outside the macros.
set padding [expr {2 * $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) * $site_width}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set i [expr {int((($x1 + $x2) / 2 - $core_left) / $step)}]
    set j [expr {int((($y1 + $y2) / 2 - $core_bottom) / $step)}]
    set width [expr {$x2 - $x1 + ([$inst getPlacementStatus] eq "PLACED" ? $padding : 0)}]
    set placed_area($i,$j) [expr {([info exists placed_area($i,$j)] ? $placed_area($i,$j) : 0) + $width * ($y2 - $y1)}]
}
set dense 0
set half [expr {int($pitch / $step / 2)}]
foreach {cluster point} $clusters {
    lassign $point x y
    set occupied 0.0
    set room 0.0
    set ci [expr {int(($x - $core_left) / $step)}]
    set cj [expr {int(($y - $core_bottom) / $step)}]
    for {set j [expr {$cj - $half}]} {$j < $cj + $half} {incr j} {
        for {set i [expr {$ci - $half}]} {$i < $ci + $half} {incr i} {
            if {[info exists area($i,$j)] && ![info exists in_macro($i,$j)]} {
                set room [expr {$room + $step * $step}]
            }
            if {[info exists placed_area($i,$j)]} {
                set occupied [expr {$occupied + $placed_area($i,$j)}]
            }
        }
    }
    set density [expr {$room > 0 ? $occupied / $room : 0}]
    if {$density > $::env(PLACE_DENSITY)} {
        puts [format "spares: %s at %.1f %.1f um in a dense bin, %.2f against %.2f" $cluster $x $y $density $::env(PLACE_DENSITY)]
        incr dense
    }
}
puts "spares: $dense clusters in bins over the placement density"
