set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# The first library sets the units and gives the flops and clock buffers, so LVT comes first and the macros last.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Modules are grouped by the hierarchy for the reports, while logic is optimised over their borders.
set_keep_hierarchy -all -across

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# KEPT CELLS AND NETS
# A list that matches nothing stops the run, so a renamed instance cannot leave its cells unkept.
foreach {kind patterns} [list cells $::env(SYNTH_DONT_TOUCH_CELLS) nets $::env(SYNTH_DONT_TOUCH_NETS)] {
    if {$patterns eq ""} {
        continue
    }
    set objects [get_$kind $patterns]
    if {![llength $objects]} {
        error "no $kind match $patterns, which are to be kept"
    }
    set_dont_touch $objects
    puts "kept [llength $objects] $kind: $patterns"
}

# Port budgets count from the mean clock arrival at the registers, while gatesyn counts a port delay on
# an ideal clock from the source and charges it the depth of its estimated tree. A zero latency makes it
# count from the registers, as the constraints mean.
set_clock_latency 0 [all_clocks]

# gatesyn leaves case analysis out of its timing, so it would time hresetn through the test-mode bypass of
# its reset synchroniser into the whole hclk domain and the AHB outputs. Its one functional path, into the
# address-phase flops, is a gate deep, so hresetn is left out of synthesis timing.
set_false_path -from [get_ports hresetn]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

# CELL COUNTS
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
set macro_area 0.0
set unit_cells [dict create]
set unit_area [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    set unit [lindex [split [get_full_name $cell] ./] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    dict incr unit_cells $unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property $cell area]}]
    if {[string match fake* $name]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set slvt_share [expr {$standard ? double([dict get $counts SLVT]) / $standard : 0.0}]

# The estimate of the layout lists its latest path first.
set estimate [open $out_dir/estimate.txt r]
set estimated_slack none
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate

set summary [open $out_dir/summary.txt w]
puts $summary "top $top"
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary [format "slvt_share %.4f" $slvt_share]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "estimated_slack_ps %s" $estimated_slack]
close $summary

set table [open $out_dir/units.txt w]
puts $table [format "%-14s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $table [format "%-14s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $table

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# The specification allows SLVT on at most a quarter of the cells.
if {$slvt_share > $::env(SYNTH_SLVT_LIMIT)} {
    puts stderr [format "SLVT share %.1f %% is over the limit of %.1f %%" [expr {100 * $slvt_share}] [expr {100 * $::env(SYNTH_SLVT_LIMIT)}]]
    exit 1
}
