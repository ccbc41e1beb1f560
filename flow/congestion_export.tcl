read_db $::env(CONGESTION_ODB)
write_def $::env(CONGESTION_DEF)

# GCELL USAGE
# The picture is drawn in a session that cannot read this database, so the usage and the reduced
# capacity of every gcell on the signal layers go to a text file beside the DEF.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion: $::env(CONGESTION_ODB) holds no global route"
}
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set out [open $::env(CONGESTION_GRID) w]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
        continue
    }
    set over 0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            puts $out "[$layer getName] $x $y $capacity $usage"
            if {$usage > $capacity} {
                incr over
            }
        }
    }
    puts [format "congestion: %s %d gcells over capacity" [$layer getName] $over]
}
close $out
