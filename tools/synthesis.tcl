# Ester-DFT synthesis

lassign $argv file_list sdc out_dir threads
set top ester_dft
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# Read the slow corner
# LVT is the base flavour and SLVT is allowed where it pays. RVT is not read.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar cells the flow must not use
# Platform: thin and delay cells, scan flops and clock gates (scan is swapped in
# after the floorplan, clock gates come only from the RTL wrapper).
# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQN has an asynchronous set and
# reset that no scan flop has, and latches are not used.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
}

# Keep every register and macro as written
# The sign-off RTL check pairs registers by name, so none may be joined, dropped
# as constant or stored inverted.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the design
set files {}
foreach line [split [read [set channel [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept"

# Build and write
# -provable leaves out the rewrites that the equivalence checker finds hardest,
# and the hints folder holds the stages and the fate of every register.
synthesize -provable -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
