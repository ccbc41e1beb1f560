read_db $::env(RESULTS_DIR)/6_final.odb

set top $::env(VIEWS_TOP)
set out_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]

# SUPPLY PINS
# The grid makes pins of the M9 straps only. The M8 straps under them become pins of the same
# nets, so that the top sees both layers on which its bumps and grid can land.
foreach name {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $pin setPlacementStatus FIRM
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/$top.full.lef

# OBSTRUCTIONS
# The abstract blocks every layer in use over the whole die, implants and supply layers included.
# Only the signal layers stay blocked, so that the M8 and M9 pins remain open to the top.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set file [open $out_dir/$top.full.lef r]
set lines [split [string trimright [read $file] \n] \n]
close $file

set kept {}
set in_obstructions 0
set keep 1
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
        set keep [expr {$layer in $signal_layers}]
    } elseif {$in_obstructions && $words eq "END"} {
        set in_obstructions 0
        set keep 1
    }
    if {$keep} {
        lappend kept $line
    }
}
set file [open $out_dir/$top.lef w]
puts $file [join $kept \n]
close $file
file delete $out_dir/$top.full.lef
