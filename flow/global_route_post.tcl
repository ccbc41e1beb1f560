# INPUT PORT BUFFER
# The earlier repairs take out the buffer behind fp_valid, so that the port drives the reorder
# buffer's clock-gate enable directly. A buffer goes back in front of every load that is not
# already a buffer, and stays untouched by the repairs below.
global_route -start_incremental

set block [ord::get_db_block]
set port_net [[$block findBTerm fp_valid] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend port_loads [$iterm getName]
    }
}
if {[llength $port_loads] > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $port_loads] \
        -buffer_name fp_valid_port_buf -net_name fp_valid_port
    set_dont_touch [get_cells fp_valid_port_buf*]
}
puts "grt: fp_valid loads moved behind a port buffer: [llength $port_loads]"

# SLEW AFTER HOLD REPAIR
# Hold buffers that the stage's timing repair adds are never seen by its slew repair, which runs
# first. Slew and capacitance are repaired again with margin, and the timing once more after that.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental

unset_dont_touch [get_cells fp_valid_port_buf*]
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
