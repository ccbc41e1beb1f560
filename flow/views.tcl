source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(VIEWS_CORNER)
set top $::env(VIEWS_TOP)
set out_dir $::env(VIEWS_DIR)
set constraints $::env(VIEWS_CONSTRAINTS)

# PARASITICS
# The platform's extraction rules hold one RC model, so every corner gets the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${top}_$corner.spef
read_spef $out_dir/${top}_$corner.spef

# CONSTRAINTS WITHOUT DRIVERS
# A copy of the functional constraints without set_driving_cell, in the views folder, so that the
# timing model does not carry the input driver in its arcs.
set copy_dir $out_dir/sdc_without_drivers
file mkdir $copy_dir
foreach path [glob $constraints/*.sdc] {
    set file [open $path r]
    set lines [split [read $file] \n]
    close $file
    set file [open $copy_dir/[file tail $path] w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $file
}
set ::clock_tree_built 1
source $copy_dir/${top}_func.sdc

# TIMING MODEL
# The model counts from the clock pin, so the source latency is left out. Each corner's library
# has a name of its own, so that a top can load all three side by side.
set_clock_latency -source 0 [all_clocks]

# The router's own timing settings for the model come from the tools' make include. Sign-off and
# the top time the block one input at a time, and the model must do the same.
source $::env(VIEWS_TOOL_SETTINGS)
write_timing_model -corner $corner -library_name ${top}_$corner $out_dir/${top}_$corner.lib
