# CLOCKS
# The functional periods, with each clock ideal at the block's pin and propagated inside it.
create_clock -name clk -period 680 [get_ports clk]
create_clock -name hclk -period 2724 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]

# The crossings between the clocks are bounded in the mode constraints. Here only the port paths
# are compared, so the clocks are kept apart to leave the reports to them.
set_clock_groups -asynchronous -group clk -group hclk -group tck

# TEST PINS
# Functional mode, in which the timing models were written.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
# The derates of the mode constraints. The block's input checks in the model already carry them,
# and its clock-to-output arcs take them here as cell delays, as at the top.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet */fake*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# CORE CLOCK INTERFACES
# Every port is timed from its clock at the pin with nothing spent outside, so that a path's slack
# gives the block's own share of the cycle. The model and the block are read the same way.
set core_inputs [get_ports -filter "direction == input" {ing_* fp_* desc_* idx_* thru_*}]
set core_outputs [get_ports -filter "direction == output" {ing_* fp_* desc_* idx_* thru_*}]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs

# FABRIC CLOCK INTERFACE
set ahb_inputs [get_ports -filter "direction == input" {ahb_*}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay 0 -clock hclk $ahb_inputs
set_output_delay 0 -clock hclk $ahb_outputs

# TEST CLOCK INTERFACE
set_input_delay 0 -clock tck [get_ports {tms tdi}]
set_output_delay 0 -clock tck [get_ports tdo]
