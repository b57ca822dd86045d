# Ararat-WM functional mode (ps, fF)

# Core period. The 1.2 GHz timing ECO sets CORE_PERIOD_PS to 833.3.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 869.5
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# The compute unit divides the core clock by two with rising edges aligned. The period is
# derived from the core period so that every path between the two clocks keeps exactly one
# core cycle (2 x 833.3 is 1666.6, never the rounded 1666.7).
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays and timing checks take twice the
# derate of the cells. OpenSTA scales a hold check by the early factor, so the early check
# factor is 1.10 to widen the hold time as well (50 to 55 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Scan held off
# Functional mode holds scan_en low, so the scan flops capture their data inputs and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Traversal return, 40%
set trv_inputs [get_ports {trv_valid trv_lane_valid* trv_result*}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $trv_inputs
set_input_delay {*}$core_reference -min 0 $trv_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports trv_ready]
set_output_delay {*}$core_reference -min 0 [get_ports trv_ready]

# Wave arrival, 45%
set seq_inputs [get_ports {seq_valid seq_kind* seq_wave* seq_pc* seq_mask*}]
set seq_outputs [get_ports {seq_ready seq_applied seq_applied_wave*}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $seq_inputs
set_input_delay {*}$core_reference -min 0 $seq_inputs
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $seq_outputs
set_output_delay {*}$core_reference -min 0 $seq_outputs

# Issue, 45%
set iss_outputs [get_ports {iss_valid iss_wave* iss_pc* iss_mask* iss_swap iss_partner*}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports iss_ready]
set_input_delay {*}$core_reference -min 0 [get_ports iss_ready]
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $iss_outputs
set_output_delay {*}$core_reference -min 0 $iss_outputs

# Register-file write-back, 55%
set wb_outputs [get_ports {wb_valid wb_wave* wb_group* wb_lane_mask* wb_home* wb_data*}]
set_output_delay {*}$core_reference -max [expr {0.55 * $core_period}] $wb_outputs
set_output_delay {*}$core_reference -min 0 $wb_outputs

# AXI4-Lite, 50% of the AXI period
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_reference -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Scan, 50%
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Resets
# Both reset pins are asynchronous and enter a two-flop synchronizer in their own domain.
# Bound the wire to the first stage by one core period instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No clock launches the reset pins, so a hold check on them means nothing.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
