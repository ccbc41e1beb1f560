read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros, the spares and the revision ties stay in this session, and each cluster gets a
# blockage box at least 8 um wide in place of the placement keep-outs, so that the lattice shows at
# the size of the picture. The database is not written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shown 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^(spare_[a-z][0-9]+)_} $name -> cluster]} {
        set box [$inst getBBox]
        dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr shown
    } elseif {![string match *u_metal_revision* $name]} {
        odb::dbInst_destroy $inst
    }
}

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set margin [expr {round(2.0 * $dbu)}]
dict for {cluster corners} $clusters {
    set xs {}
    set ys {}
    foreach {x1 y1 x2 y2} $corners {
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set centre_x [expr {($x1 + $x2) / 2}]
    set half [expr {max(($x2 - $x1) / 2 + $margin, round(4.0 * $dbu))}]
    odb::dbBlockage_create $block [expr {$centre_x - $half}] [expr {$y1 - $margin}] [expr {$centre_x + $half}] [expr {$y2 + $margin}]
}
puts "picture: [dict size $clusters] spare clusters, $shown spare cells"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(PICTURE_FILE)
