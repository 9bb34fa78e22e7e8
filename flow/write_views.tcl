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

        # Take the activity of the workload's simulation
        # The power falls back on the default activity for every pin that the
        # record misses, so a record that covers less than sign-off's 95% of
        # the pins fails the view.
        set handle [open $::env(ACTIVITY_WINDOW)]
        set window [read $handle]
        close $handle
        if {![regexp {"scope": "([^"]+)"} $window - scope]} {
            error "write_views.tcl: $::env(ACTIVITY_WINDOW) names no scope"
        }
        read_saif -scope $scope $::env(ACTIVITY_FILE)
        report_activity_annotation > $ir_dir/annotation.txt
        set handle [open $ir_dir/annotation.txt]
        set annotation [read $handle]
        close $handle
        set counted 0
        set missed 0
        foreach {- source pins} [regexp -all -line -inline {^(\w+)\s+(\d+)$} $annotation] {
            if {$source eq "unannotated"} {
                set missed $pins
            } else {
                incr counted $pins
            }
        }
        if {$counted == 0 || $counted < 0.95 * ($counted + $missed)} {
            error "write_views.tcl: the activity covers $counted pins and misses $missed, under 95%"
        }
        puts [format "ir: activity of %d pins read, %d (%.2f%%) without" $counted $missed [expr {100.0 * $missed / ($counted + $missed)}]]
        report_power -digits 4 -format json > $ir_dir/power.json
        set srams [get_cells -filter "ref_name == fakeram_256x64" *]
        report_power -instances $srams -digits 6 -format json > $ir_dir/srams.json

        # Add the assumed access power to each SRAM
        # The SRAM model carries its clock and pin energies but not a full
        # access, so each SRAM draws its computed power plus the assumed one,
        # as in sign-off.
        source $ir_dir/feed.tcl
        set handle [open $ir_dir/srams.json]
        set report [read $handle]
        close $handle
        set count 0
        foreach {- name watts} [regexp -all -inline {"name": "([^"]+)",[^\}]*"total": ([-+.0-9eE]+)} $report] {
            set_pdnsim_inst_power -inst $name -power [expr {$watts + $sram_mw * 1e-3}]
            incr count
        }
        if {$count != [llength $srams]} {
            error "write_views.tcl: [llength $srams] SRAMs, $count read back from srams.json"
        }
        puts "ir: $count SRAMs at their computed power plus $sram_mw mW each"

        # Solve each rail from its bump feed
        foreach net {VDD VSS} {
            analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv
        }
    }

    default {
        error "write_views.tcl: unknown VIEW_STEP '$step'"
    }
}
