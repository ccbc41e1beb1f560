source [file join [file dirname [info script]] bumps.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bumps land on M9, which also carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Each rail reaches the M5 straps of its net through a stack that takes one M4 track. Under a VDD and
# VSS pair the stacks of both nets fall into the same gcell columns. A level that interleaves the
# straps sets their centres 28 M5 tracks (1.344 um) apart, about half the pitch, so that each column
# carries the stacks of one net.
set m5_spacing 0.072
if {[info exists ::env(M5_STRAPS_INTERLEAVED)] && $::env(M5_STRAPS_INTERLEAVED)} {
    set m5_spacing 1.224
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing $m5_spacing -pitch 2.7 -offset 0.3

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 5.4 -offset 2.7
# Straps of 2 um need 1 um of spacing, which sets the M8 pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -offset 0.5

# M9 carries a VDD and VSS pair centred on each bump column and four more pairs between columns.
# The offset places the centre of the pair's first strap.
set lattice [bump_lattice]
set m9_width 2.0
set m9_spacing 2.0
set m9_pitch [expr {[dict get $lattice pitch] / 5}]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set first_strap [expr {[dict get $lattice centre_x] - $core_left - ($m9_width + $m9_spacing) / 2}]
set m9_offset [expr {fmod(fmod($first_strap, $m9_pitch) + $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
# The rails lie between M4 tracks, so a stack centred on a rail takes two M4 tracks under every M5
# strap. On the tracks it takes one.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Macros stand R0 or MY, so their M4 supply bars run east-west under the M5 straps.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -default -voltage_domains CORE -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
