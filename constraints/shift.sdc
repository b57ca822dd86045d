# Ararat-WM scan shift mode (ps, fF)

# Core period, for the reset bound only. The 1.2 GHz timing ECO sets CORE_PERIOD_PS to 833.3.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 869.5
}

# Clocks
# The tester shifts both domains at 100 MHz from one source, in phase.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Core clock ports, 50%
# scan_en is not held here, so that its input delay times the tree to every SE pin, the clock
# gates' test enables and the scan-output gates. The functional paths are then timed at the
# shift period as well.
set core_inputs [get_ports {trv_valid trv_lane_valid* trv_result* seq_valid seq_kind* seq_wave* seq_pc* seq_mask* iss_ready scan_en scan_in*}]
set core_outputs [get_ports {trv_ready seq_ready seq_applied seq_applied_wave* iss_valid iss_wave* iss_pc* iss_mask* iss_swap iss_partner* wb_* scan_out*}]
set_input_delay {*}$core_reference -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Scan-output gates
# The gates pass a chain's end only while scan_en is high, and the tester keeps scan_en high
# for a whole shift cycle before it first samples scan_out. The path from scan_en to scan_out
# therefore gets two shift periods, since the two port budgets use up the first one.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out*]

# AXI4-Lite, 50%
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_reference -max [expr {0.50 * $shift_period}] $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max [expr {0.50 * $shift_period}] $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Resets
# Both reset pins are asynchronous and enter a two-flop synchronizer in their own domain.
# Bound the wire to the first stage by one core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# No clock launches the reset pins, so a hold check on them means nothing.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
