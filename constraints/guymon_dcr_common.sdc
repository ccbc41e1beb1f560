# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PROPAGATED CLOCKS
# The flow sources the mode file again after the clock tree is built, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10 %.
set sram_cells [get_lib_cells */fake*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACES
set core_edge [at_mean_arrival clk]

# ingest and fingerprint
set_input_delay {*}$core_edge -max 270 [get_ports {ing_tdata* ing_tvalid ing_tuser* fp_data* fp_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {ing_tdata* ing_tvalid ing_tuser* fp_data* fp_valid}]
set_output_delay {*}$core_edge -max 270 [get_ports {ing_tready fp_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {ing_tready fp_ready}]

# descriptors
set_input_delay {*}$core_edge -max 305 [get_ports desc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports desc_ready]
set_output_delay {*}$core_edge -max 305 [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {desc_data* desc_valid}]

# index requests, replies and flush
set index_inputs [get_ports {idx_req_ready idx_rsp_valid idx_rsp_tag* idx_rsp_hit idx_rsp_ref* idx_flush_ack}]
set index_outputs [get_ports {idx_req_valid idx_req_tag* idx_req_fp* idx_rsp_ready idx_flush_req}]
set_input_delay {*}$core_edge -max 370 $index_inputs
set_input_delay {*}$core_edge -min 0 $index_inputs
set_output_delay {*}$core_edge -max 370 $index_outputs
set_output_delay {*}$core_edge -min 0 $index_outputs

# through bus
set_input_delay {*}$core_edge -max 340 [get_ports {thru_in_valid thru_in_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {thru_in_valid thru_in_data*}]
set_output_delay {*}$core_edge -max 340 [get_ports {thru_out_valid thru_out_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {thru_out_valid thru_out_data*}]

# FABRIC CLOCK INTERFACE
set fabric_edge [at_mean_arrival hclk]
set ahb_budget [expr {0.5 * $hclk_period}]

# AHB-Lite, with hresetn, which the address-phase capture flops also read as a synchronous clear
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# TEST CLOCK INTERFACE
set tap_edge [at_mean_arrival tck]

# TAP, with tdo launched on the falling edge of tck
set_input_delay {*}$tap_edge -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max 4000 [get_ports tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo]

# SCAN PORTS
# Chain 15 holds the hclk flops and chains 0 to 14 the clk flops, so each scan port is timed against
# the clock of its own chain. The chains carry data only in shift mode, but the ports keep the same
# quarter period outside the block in every mode (1.0 ns of the 4.0 ns shift clock), so that no scan
# path is left unconstrained.
set scan_share 0.25
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max [expr {$scan_share * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max [expr {$scan_share * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max [expr {$scan_share * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max [expr {$scan_share * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
# rst_n reaches only the core's reset synchronisers and, in test mode, their bypass. One core period bounds the wire.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n asserts asynchronously and releases through two flops, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# hresetn also clears the fabric reset synchroniser asynchronously, and one hclk period bounds that wire.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to [all_registers -async_pins]
# That clear is released through two flops, so its removal check is not needed.
set_false_path -hold -from [get_ports hresetn] -to [all_registers -async_pins]
# Through that clear hresetn also reaches the core's synchroniser of the fabric reset level, which may
# change at any time. That wire has the clear's own bound of one hclk period from the pin, since the
# pin's bus budget alone is half an hclk period, over the core period of the clocked crossings.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to [get_clocks clk]

# trst_n clears the TAP state and instruction flops directly. TMS is high while it rises, so one tck period bounds it.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# The TAP leaves reset only through TMS, so the removal of trst_n needs no hold check.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# Configuration crosses from hclk as held data behind a synchronised load pulse. One core period lets it settle before the pulse.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# The held configuration is taken only after the synchronised pulse, so its hold is not timed.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Counters and status cross to hclk as snapshots behind a synchronised pulse. One core period lets them settle.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# The snapshot is taken only after the synchronised pulse, so its hold is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The MBIST start crosses from tck the same way, and one core period bounds the held instruction.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# The start is taken only after its synchronised pulse, so its hold is not timed.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST results return to tck as held levels, bounded by one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# The TAP captures the results only while they stand still, so their hold is not timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
