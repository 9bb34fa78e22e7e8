# Ester-DFT timing constraints

# Select the mode
# func and shift are the sign-off modes. flow is func with scan_en left free,
# so that the layout also repairs hold on the shift paths. view is func without
# port drivers, for the hand-off timing views.
set mode flow
if {[info exists ::SDC_MODE]} {
    set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
switch -- $mode {
    func - flow - view { set core_period 904.2 }
    shift { set core_period 10000.0 }
    default { error "ester_dft.sdc: unknown mode '$mode'" }
}
set apb_period 10000.0
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Drivers and loads
if {$mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Hold the test controls
switch -- $mode {
    func - view {
        # Functional mode keeps shift and the reset bypass off.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
    shift {
        # Scan shift holds shift on and bypasses the reset synchronizers.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
    }
    flow {
        # The flow leaves scan_en free, so that shift paths are timed and
        # repaired too, and holds only the reset bypass off.
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_half [expr {$core_period / 2.0}]
set apb_half [expr {$apb_period / 2.0}]

# The chain that shifts the APB registers runs on pclk. Every other chain runs on clk.
set apb_chain 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $apb_chain} {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set apb_scan_in [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_out [get_ports "scan_out\[$apb_chain\]"]

# Ports in scan shift: half of each port's clock
if {$mode eq "shift"} {
    set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_mode}]
    set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid trace_*}]
    set_input_delay {*}$core -max $core_half [concat $core_inputs $core_scan_in]
    set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_in]
    set_output_delay {*}$core -max $core_half [concat $core_outputs $core_scan_out]
    set_output_delay {*}$core -min 0 [concat $core_outputs $core_scan_out]

    set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
    set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_input_delay {*}$apb -max $apb_half [concat $apb_inputs $apb_scan_in]
    set_input_delay {*}$apb -min 0 [concat $apb_inputs $apb_scan_in]
    set_output_delay {*}$apb -max $apb_half [concat $apb_outputs $apb_scan_out]
    set_output_delay {*}$apb -min 0 [concat $apb_outputs $apb_scan_out]
} else {
    # Equalizer input, west edge
    set equalizer_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
    set_input_delay {*}$core -max 590 $equalizer_inputs
    set_input_delay {*}$core -min 0 $equalizer_inputs
    set_output_delay {*}$core -max 590 [get_ports s_axis_tready]
    set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

    # Demapper output, east edge
    set demapper_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
    set_output_delay {*}$core -max 400 $demapper_outputs
    set_output_delay {*}$core -min 0 $demapper_outputs
    set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
    set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

    # APB, north edge
    set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
    set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_input_delay {*}$apb -max 5000 $apb_inputs
    set_input_delay {*}$apb -min 0 $apb_inputs
    set_output_delay {*}$apb -max 5000 $apb_outputs
    set_output_delay {*}$apb -min 0 $apb_outputs

    # Bank trace, north edge
    # The trace outputs feed the testbench, and a top may leave them open. Half
    # the core period leaves 425 ps to a register that drives its pin directly,
    # so they stay timed without binding the layout.
    set trace_outputs [get_ports trace_*]
    set_output_delay {*}$core -max $core_half $trace_outputs
    set_output_delay {*}$core -min 0 $trace_outputs

    # Reset and scan, south edge
    set core_controls [concat [get_ports {rst_n scan_en scan_mode}] $core_scan_in]
    set_input_delay {*}$core -max $core_half $core_controls
    set_input_delay {*}$core -min 0 $core_controls
    set_output_delay {*}$core -max $core_half $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
    set apb_controls [concat [get_ports presetn] $apb_scan_in]
    set_input_delay {*}$apb -max $apb_half $apb_controls
    set_input_delay {*}$apb -min 0 $apb_controls
    set_output_delay {*}$apb -max $apb_half $apb_scan_out
    set_output_delay {*}$apb -min 0 $apb_scan_out
}

# Clock-domain crossings
# clk and pclk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on data that the request and acknowledge handshake holds
# stable, so setup is bounded by one core period in every mode and hold has no
# meaning there.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
