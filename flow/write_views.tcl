# Hand-off views

set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc read_corner {corner {scene ""}} {
    set libs {}
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $::lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*]] {
            if {![string match *FAKE* $lib]} { lappend libs $lib }
        }
    }
    lappend libs $::lib_dir/fakeram_256x64.lib
    foreach lib $libs {
        if {$scene eq ""} {
            read_liberty $lib
        } else {
            read_liberty -corner $scene $lib
        }
    }
}

switch -- $step {
    abstract {
        # Write the abstract with every used layer blocked
        read_db $::env(FINAL_DB)
        write_abstract_lef -bloat_occupied_layers $views/ester_dft.lef
    }

    extract {
        # Extract the routed block once
        # The kit has one set of extraction rules, so the max RC file for SS
        # and the min RC file for FF hold the same extraction.
        read_db $::env(FINAL_DB)
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $views/ester_dft_max.spef
    }

    timing {
        # Write one corner's timing model
        # Each corner runs in a session of its own, because a session with
        # several corners gives the fast model the slow clock-to-output.
        set corner $::env(VIEW_CORNER)
        read_corner $corner
        read_db $::env(FINAL_DB)
        read_spef $::env(VIEW_SPEF)

        # The view mode leaves out the port drivers, which the model would
        # count into every arc.
        set ::SDC_MODE view
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        write_timing_model -library_name ester_dft_$corner $views/ester_dft_$corner.lib
    }

    sdc {
        # Write one mode's constraints as the routed block resolves them
        # Both corners are loaded, so that the register that stands for the
        # mean clock arrival is chosen to suit the slow and the fast corner.
        set mode $::env(VIEW_MODE)
        define_corners SS FF
        foreach corner {SS FF} {
            read_corner $corner $corner
        }
        read_db $::env(FINAL_DB)
        foreach corner {SS FF} {
            read_spef -corner $corner $::env(VIEW_SPEF)
        }
        set ::SDC_MODE $mode
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        write_sdc -digits 4 $::env(VIEW_SDC)
    }

    ir {
        # Load the block at the typical corner in functional mode
        read_corner TT
        read_db $::env(FINAL_DB)
        read_spef $::env(VIEW_SPEF)
        set ::SDC_MODE func
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set ir_dir $::env(IR_DIR)
        report_power -digits 4 -format json > $ir_dir/power.json
        set srams [get_cells -filter "ref_name == fakeram_256x64" *]
        report_power -instances $srams -digits 4 -format json > $ir_dir/srams.json

        # Give each SRAM its assumed power, which its model does not carry
        source $ir_dir/feed.tcl
        foreach sram $srams {
            set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {$sram_mw * 1e-3}]
        }
        puts "ir: [llength $srams] SRAMs at $sram_mw mW each"

        # Solve each rail from its bump feed
        foreach net {VDD VSS} {
            analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv
        }
    }

    default {
        error "write_views.tcl: unknown VIEW_STEP '$step'"
    }
}
