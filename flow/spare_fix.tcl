set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_LATTICE_PITCH)
set reach $::env(SPARE_REACH)

proc centre {inst} {
    upvar dbu dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# FIXED CELLS
# From here on no step may move a spare or a revision tie.
set spares {}
set revision_ties 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        dict set spares $name $inst
    } elseif {[string match *u_metal_revision* $name] && [string match TIE* [[$inst getMaster] getName]]} {
        incr revision_ties
    } else {
        continue
    }
    $inst setPlacementStatus FIRM
}

# LIST OF SPARES
set list [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $list "cluster instance master x_um y_um"
set clusters {}
foreach name [lsort -dictionary [dict keys $spares]] {
    set inst [dict get $spares $name]
    if {![regexp {^(spare_[cp][0-9]+)_} $name -> cluster]} {
        error "spares: $name belongs to no cluster"
    }
    set box [$inst getBBox]
    puts $list [format "%s %s %s %.3f %.3f" $cluster $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $list

# A cluster's centre is the middle of the box around its cells.
set centres {}
set buckets {}
foreach cluster [dict keys $clusters] {
    set boxes [dict get $clusters $cluster]
    if {[llength $boxes] != 15} {
        error "spares: $cluster holds [llength $boxes] cells after detailed placement, not 15"
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {($y1 + $y2) / 2.0 / $dbu}]
    dict set centres $cluster [list $x $y]
    dict lappend buckets "[expr {int($x / $pitch)}] [expr {int($y / $pitch)}]" $cluster
}
puts "spares: [dict size $clusters] clusters of 15 cells and $revision_ties revision tie cells fixed"

# REACH
# Each cell is measured to the centres of the clusters in the nine lattice squares about it, and to
# all of them where none lies within a pitch.
set worst {0 {} {}}
set beyond 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_WELLTAP" || [dict exists $spares [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set near {}
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {int($x / $pitch) + $i}] [expr {int($y / $pitch) + $j}]"
            if {[dict exists $buckets $key]} {
                lappend near {*}[dict get $buckets $key]
            }
        }
    }
    set nearest {}
    foreach search [list $near [dict keys $centres]] {
        foreach cluster $search {
            lassign [dict get $centres $cluster] cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $cluster]
            }
        }
        if {$nearest ne "" && [lindex $nearest 0] <= $pitch} {
            break
        }
    }
    if {[lindex $nearest 0] > $reach} {
        incr beyond
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list [lindex $nearest 0] [lindex $nearest 1] [$inst getName]]
    }
}
puts [format "spares: worst reach %.1f um against %.1f, from %s to %s, %d cells beyond" \
    [lindex $worst 0] $reach [lindex $worst 1] [lindex $worst 2] $beyond]
