# ============================================================================
# fgu_shift.sdc   Scan shift mode constraints, times in ps
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clocks from one source in shift, so the two domains
# are timed together and the lockup latch into the ring flops is checked.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports lsu_*]

# ============================================================================
# Mode
# ============================================================================
# Every flop shifts, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Scan ports
# ============================================================================
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max 4000 $scan_inputs
set_input_delay {*}$core_edge -min 0    $scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

# Chain 7 ends on ring clock flops.
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[7]}]

# ============================================================================
# Functional ports
# ============================================================================
set issue_ports [get_ports pick_*]
set_input_delay {*}$core_edge -max 530 $issue_ports
set_input_delay {*}$core_edge -min 0   $issue_ports

set completion_ports [get_ports cmpl_*]
set_output_delay {*}$core_edge -max 530 $completion_ports
set_output_delay {*}$core_edge -min 0   $completion_ports

set load_ports [get_ports {lsu_ld_valid lsu_ld_tid* lsu_ld_rd* lsu_ld_data*}]
set_input_delay {*}$core_edge -max 590 $load_ports
set_input_delay {*}$core_edge -min 0   $load_ports

set store_ports [get_ports {lsu_ld_ready* lsu_st_*}]
set_output_delay {*}$core_edge -max 590 $store_ports
set_output_delay {*}$core_edge -min 0   $store_ports

set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0    $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# Reset pins at their own clock edges
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# Both resets are asynchronous at the pin and clear their two-flop
# synchronizers, so their paths are bounded to one core cycle with no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================
# Configuration bits enter the core clock through their own synchronizers.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins *sync_stage1*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins *sync_stage1*/D]

# The snapshot toggle enters the ring clock through its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_pins *sync_stage1*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins *sync_stage1*/D]

# The counter snapshot is loaded every 64 core cycles and copied by the ring
# clock only after the toggle has passed its synchronizer, so it is stable.
set_max_delay 1176 -ignore_clock_latency -from [get_cells *snapshot_count*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells *snapshot_count*] -to [get_clocks ring_clk]
