# Hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Write the abstract once, from the final layout
if {$corner eq "abstract"} {
    read_db $::env(FINAL_DB)
    write_abstract_lef -bloat_occupied_layers $views/ester_dft.lef
    exit
}

# Write one corner's timing model
# Each corner runs in a session of its own, because a session with several
# corners gives the fast view the slow clock-to-output.
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# The view mode leaves out the port drivers, which the model would count into every arc.
set ::SDC_MODE view
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ester_dft_$corner $views/ester_dft_$corner.lib
