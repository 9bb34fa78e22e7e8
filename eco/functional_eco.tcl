# Functional ECO on the routed database

set eco_dir $::env(ECO_DIR)
set results_dir $::env(ECO_RESULTS)
set from $::env(ECO_FROM)
set steps {patch route fill}
if {[lsearch $steps $from] < 0} {
  utl::error FLW 981 "ECO_FROM must be one of $steps, not $from."
}
file mkdir $eco_dir $results_dir
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the slow and the fast corner
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${suffix}_nldm_*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# Start from the release database or from the last saved step
set start_index [lsearch $steps $from]
if {$start_index == 0} {
  read_db $::env(RELEASE_DB)
} else {
  read_db $eco_dir/[lindex $steps [expr {$start_index - 1}]].odb
}
set db [ord::get_db]
set block [ord::get_db_block]
set ::SDC_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

proc step_runs {name} {
  return [expr {[lsearch $::steps $name] >= $::start_index}]
}

proc save_step {name} {
  write_db $::eco_dir/$name.odb
  puts "eco: saved $::eco_dir/$name.odb"
}

# Time the start with the release flow's parasitics, which a clean checkout
# has when the ECO runs, so that the ECO repeats exactly
proc read_release_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  return "the flow's parasitics $::env(ECO_SPEF)"
}

proc report_slack {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps" \
    $label $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

# Net and instance names of the layout, with or without escaped brackets
proc find_net {name} {
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\[ [ \\] ]} $name]]
  }
  return $inst
}

proc touch_net {net} {
  dict set ::touched_nets [$net getName] 1
}

# Patch commands: add a cell of the patched netlist, join an endpoint
proc eco_add {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_net_* $net_name]} {
        utl::error FLW 983 "No net $net_name for $name/$pin."
      }
      set net [odb::dbNet_create $::block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 984 "$master_name has no pin $pin."
    }
    $iterm connect $net
    touch_net $net
  }
  lappend ::added $inst
}

proc eco_join_pin {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "No register $inst_name in the layout."
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 986 "No net $net_name for $inst_name/$pin."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    lappend ::sweep $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
  dict set ::joined_registers $inst_name 1
}

proc eco_join_port {port net_name} {
  utl::error FLW 987 "Output port $port changed its cone, which the ECO does not join."
}

# Remove the gates that drive nothing any more, back from the old cones
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc net_is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc sweep_dead {} {
  set removed {}
  while {[llength $::sweep]} {
    set net [lindex $::sweep 0]
    set ::sweep [lrange $::sweep 1 end]
    if {[catch {$net getName}] || ![net_is_dead $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_logic [$iterm getInst]]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      # Keep a spare gate that the old cone used: it stays in place as a spare
      if {[$inst isDoNotTouch]} {
        puts "eco: kept [$inst getName], which now drives nothing"
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        touch_net $other
        if {[$iterm isInputSignal]} {
          lappend inputs $other
        } else {
          lappend outputs $other
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach other $outputs {
        if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
          dict unset ::touched_nets [$other getName]
          odb::dbNet_destroy $other
        }
      }
      lappend ::sweep {*}$inputs
    }
  }
  return $removed
}

# Put each new cell at the middle of the pins that it connects to, in a few
# rounds, as new cells that only meet new cells have no place at first
proc place_new_cells {cells} {
  foreach round {1 2 3 4} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 988 "New cell [$inst getName] has no placed neighbour."
    }
  }
}

# Legalize the new cells alone: the start cells are locked meanwhile
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc start_positions {} {
  set positions [dict create]
  foreach inst [$::block getInsts] {
    dict set positions [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $positions
}

# Keep the start cells and the untouched nets from repair
proc hold_start {start} {
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

proc release_start {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# Route again every net of a new cell and every net that changed, with the
# old wires taken off
proc reroute_touched_nets {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          touch_net $net
        }
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $::touched_nets] nets routed again, $destroyed of them with their wires taken off"
}

set setup_margin 15.0
set hold_margin 2.0

set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

if {[step_runs patch]} {
  # Record the start and its fill, then take the fill out
  set fill_file [open $eco_dir/start_fill.tcl w]
  set start_fill {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getSourceType]]
    }
  }
  puts $fill_file [list set start_fill $start_fill]
  close $fill_file
  remove_fillers
  set start [start_positions]
  set start_file [open $eco_dir/start_cells.tcl w]
  puts $start_file [list set start_cells $start]
  close $start_file
  set source [read_release_parasitics]
  puts "eco: timing the start with $source"
  report_slack "release database"

  # Apply the patch and sweep the old cones
  # Incremental global routing follows every change from here on.
  global_route -start_incremental
  set ::added {}
  set ::sweep {}
  set ::touched_nets [dict create]
  set ::joined_registers [dict create]
  source $eco_dir/eco_patch.tcl
  set removed [sweep_dead]
  set ::new_cells [dict create]
  foreach inst $::added {
    dict set ::new_cells [$inst getName] 1
  }

  # Record the patch's size ahead of placement and routing
  set masters [dict create]
  foreach inst $::added {
    dict incr masters [[$inst getMaster] getName]
  }
  set patch [open $eco_dir/patch.json w]
  puts $patch "{"
  puts $patch "  \"cells_added\": [llength $::added],"
  puts $patch "  \"cells_removed\": [llength $removed],"
  puts $patch "  \"nets_changed\": [dict size $::touched_nets],"
  puts $patch "  \"registers_changed\": [dict size $::joined_registers],"
  puts $patch "  \"masters_added\": {[join [lmap {name count} $masters {format {"%s": %d} $name $count}] {, }]},"
  puts $patch "  \"cells_removed_by_name\": \[[join [lmap entry $removed {format {"%s"} [string map {\\ \\\\} [lindex $entry 0]]}] {, }]\]"
  puts $patch "}"
  close $patch
  set patch [open $eco_dir/patch.json]
  puts [read $patch]
  close $patch
  puts "eco: patch of [llength $::added] cells added, [llength $removed] removed, [dict size $::touched_nets] nets changed, [dict size $::joined_registers] registers changed, in $eco_dir/patch.json"
  set net_file [open $eco_dir/touched_nets.txt w]
  puts $net_file [join [dict keys $::touched_nets] \n]
  close $net_file

  # Place the new cells beside their pins, then legally, and route the
  # changed nets globally
  place_new_cells $::added
  legalize_new_cells
  reroute_touched_nets

  # Repair what the new logic breaks, on global routes. The start cells and
  # the nets that the patch left alone are kept from repair, so that it only
  # buffers and sizes new logic.
  global_route -start_incremental
  hold_start $start
  estimate_parasitics -global_routing
  report_slack "patched, before repair"
  repair_design -max_utilization 90
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  release_start

  # Put back any start cell that repair shifted, and legalize the new cells
  # around the start cells
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      dict set ::new_cells $name 1
      continue
    }
    lassign [dict get $start $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored start cells put back in place after repair"
  legalize_new_cells
  reroute_touched_nets
  estimate_parasitics -global_routing
  report_slack "patched, after repair"
  set net_file [open $eco_dir/touched_nets.txt w]
  puts $net_file [join [dict keys $::touched_nets] \n]
  close $net_file
  save_step patch
}

if {[step_runs route]} {
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas
    detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  }
  save_step route
}

if {[step_runs fill]} {
  # Put the start's fill back where no new cell stands, under its own
  # names, and fill the gaps that are left with new fill
  source $eco_dir/start_cells.tcl
  source $eco_dir/start_fill.tcl
  set new_by_row [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend new_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set kept_fill 0
  set dropped_fill 0
  foreach entry $start_fill {
    lassign $entry name master_name x y orient source
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $new_by_row $y]} {
      foreach span [dict get $new_by_row $y] {
        lassign $span left other_right
        if {$left < $right && $x < $other_right} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr dropped_fill
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setSourceType $source
    $inst setPlacementStatus PLACED
    incr kept_fill
  }
  puts "eco: $kept_fill fill cells of the start kept, $dropped_fill taken out for new cells"
  filler_placement -prefix ECO_FILL_ $fill_cells
  global_connect
  write_db $results_dir/6_1_fill.odb
  puts "eco: wrote $results_dir/6_1_fill.odb"

  # Count what moved against the start
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
      continue
    }
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
      incr moved
      puts "eco: moved $name from $x $y $orient to $new_x $new_y [$inst getOrient]"
    }
  }
  set removed 0
  dict for {name entry} $start_cells {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set net_file [open $eco_dir/touched_nets.txt]
  set rerouted [llength [split [string trim [read $net_file]] \n]]
  close $net_file

  # Time the result with the flow's extraction, read back as the final
  # report does, since timing takes no parasitics straight from it
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_dir/fill.spef
  read_spef -corner slow $eco_dir/fill.spef
  read_spef -corner fast $eco_dir/fill.spef
  lassign [report_slack "ECO database, extracted here"] setup hold
  puts [format "eco: setup SS %.1f ps, hold FF %.1f ps; cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    $added $removed $resized $moved $rerouted]
}
