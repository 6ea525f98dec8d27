# Brenta-SMI functional mode

# Times are in ps and loads in fF, as in the ASAP7 Liberty.

# clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view and takes a 10% derate on its delays and setup time.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

# Functional mode holds scan_en low, and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test_mode low to keep both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Find the mean clock arrivals
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# Compute array ports
set array_inputs [get_ports {rd*_ready wr*_valid wr*_data*}]
set array_outputs [get_ports {rd*_valid rd*_data* rd*_last wr*_ready}]
set_input_delay {*}$core_outside -max 470 $array_inputs
set_input_delay {*}$core_outside -min 0 $array_inputs
set_output_delay {*}$core_outside -max 470 $array_outputs
set_output_delay {*}$core_outside -min 0 $array_outputs

# DMA line port
set dma_inputs [get_ports {dma_req_valid dma_req_write dma_req_row* dma_req_data* dma_rsp_ready}]
set dma_outputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_data*}]
set_input_delay {*}$core_outside -max 590 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 590 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# APB port
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Split the scan ports by chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Scan ports
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# scan_in carries no functional data, so its setup check is cut. Its hold check stays, because the flow repairs hold in this mode and the same path shifts at 10 ns.
set_false_path -setup -from [get_ports scan_in*]

# The tester reads scan_out only during shift. Its setup check is cut and its hold check kept, as for scan_in.
set_false_path -setup -to [get_ports scan_out*]

# Stop on a pattern that matches nothing
proc require {command patterns} {
    foreach pattern $patterns {
        if {![llength [$command -quiet $pattern]]} {
            error "$command finds nothing for $pattern"
        }
    }
    return [$command $patterns]
}

# Reset inputs
set core_reset_stages [require get_pins {u_core_reset/u_sync/sync_stage1*/D}]
set apb_reset_stages [require get_pins {u_apb/u_apb_reset/u_sync/sync_stage1*/D}]

# rst_core_n reaches only its synchronizer while test_mode is low. Its delay is bounded to one clk_core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_stages

# rst_core_n has no hold check because the synchronizer's first stage may sample it at any phase.
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_stages

# presetn reaches only its synchronizer while test_mode is low, and it takes the same bound as rst_core_n.
set_max_delay 1176 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stages

# presetn has no hold check because the synchronizer's first stage may sample it at any phase.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stages

# Crossings into clk_core
set core_sync_stages [require get_pins {u_cdc/u_request_sync/sync_stage1*/D u_cdc/u_apb_reset_sync/sync_stage1*/D}]
set descriptor_registers [require get_cells {u_apb/indirect* u_apb/source* u_apb/base* u_apb/loop*}]

# Start toggles and the APB reset handshake enter two-stage synchronizers. Their delay is bounded to one clk_core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_stages

# A synchronizer resolves any phase, and these inputs need no hold check.
set_false_path -hold -from [get_clocks pclk] -to $core_sync_stages

# Descriptor fields change only while their stream is idle and are loaded after the synchronized start. They take the same bound.
set_max_delay 1176 -ignore_clock_latency -from $descriptor_registers -to [get_clocks clk_core]

# Descriptor fields are stable when loaded and need no hold check.
set_false_path -hold -from $descriptor_registers -to [get_clocks clk_core]

# Crossings into pclk
set apb_sync_stages [require get_pins {u_cdc/u_ack_sync/sync_stage1*/D u_cdc/u_active_sync/sync_stage1*/D u_cdc/u_core_reset_sync/sync_stage1*/D}]

# Acknowledge toggles, active levels and the core reset handshake are bounded to one clk_core period,
# so that each reaches its synchronizer well within a pclk cycle and the start and completion bounds of
# the interface hold. Their order no longer matters to the handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $apb_sync_stages

# A synchronizer resolves any phase, and these inputs need no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $apb_sync_stages
