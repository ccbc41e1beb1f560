read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the cells that the ECO added stay in this session, beside the macros, so they stand out
# against the empty rows. The database is not written.
set file [open $::env(PICTURE_CELLS) r]
set eco_cells {}
foreach name [split [string trim [read $file]] \n] {
    dict set eco_cells $name 1
}
close $file
set block [ord::get_db_block]
set shown 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $eco_cells [$inst getName]]} {
        incr shown
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "picture: $shown ECO cells shown"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(PICTURE_FILE)
