# INPUT PORT BUFFERS
# The earlier repairs can take out the buffer behind an input port, so that the port drives logic or
# flop pins directly: fp_valid lost its buffer to the reorder buffer's clock-gate enable, and in run
# l5-7 rst_n to the reset synchronisers' clears and their test-mode multiplexers. A buffer goes back in
# front of every load of such a port that is not already a buffer or an inverter (for fp_valid, every
# load that is not a buffer), and stays untouched by the repairs below. Clock ports have their trees,
# and test_mode and scan_en are held by case analysis in every functional mode.
global_route -start_incremental

set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk tck test_mode scan_en}} {
        continue
    }
    set kept [expr {[$bterm getName] eq "fp_valid" ? {^BUF} : {^(BUF|HB|INV)}}]
    set port_loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![regexp $kept [[[$iterm getInst] getMaster] getName]]} {
            lappend port_loads [$iterm getName]
        }
    }
    if {[llength $port_loads] > 0} {
        set name [regsub -all {[][]} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $port_loads] \
            -buffer_name ${name}_port_buf -net_name ${name}_port
        lappend port_buffers {*}[get_cells ${name}_port_buf*]
        puts "grt: [$bterm getName] loads moved behind a port buffer: [llength $port_loads]"
    }
}
if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
}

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

if {[llength $port_buffers] > 0} {
    unset_dont_touch $port_buffers
}

# REROUTE AROUND THE CONGESTION
# An incremental route with no edits reroutes the nets through gcells still over capacity, with their
# neighbours. The repairs above end with one such round. Three more took the edges over capacity from 8
# to 6 on the global route of run l5-9 and from 16 to 8 on that of run l8-14, all of it in the first.
for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    global_route -end_incremental
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
