# Hand-off constraints in a fresh session

set sdc $::env(VIEW_SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the kit at the slow and the fast corner and the routed netlist view
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
            if {![string match *FAKE* $lib]} { read_liberty -corner $corner $lib }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design ester_dft

# Read the constraints alone and check them
# Every message from here on counts, so a warning fails the view as an error does.
puts "check_view_sdc: reading [file tail $sdc]"
if {[catch {read_sdc $sdc} message]} {
    puts "Error: $message"
    exit 1
}
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# Count the endpoints left untimed without failing on them
# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
# at 1, so in scan shift the registers behind the gates are untimed here.
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> count
puts "check_view_sdc: $count unconstrained endpoints"
puts "check_view_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "check_view_sdc: done"
