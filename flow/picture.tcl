# Layout picture

# Take the routed layout and write an 800 px picture unless told otherwise
set root [file dirname [file dirname [file normalize [info script]]]]
array set picture [list \
  PICTURE_DEF $root/build/flow/results/asap7/ester_dft/base/6_final.def \
  PICTURE_PNG $root/build/layout/ester_dft.png \
  PICTURE_WIDTH 800 \
  FLOW_HOME /opt/orfs/flow]
foreach name [array names picture] {
  if {[info exists ::env($name)]} {
    set picture($name) $::env($name)
  }
}

set platform $picture(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $picture(PICTURE_DEF)

# Show the macros, their pin channels and the clock tree, and leave out the
# tracks, the power grid and the signal wires, which would cover the rest
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false

# Colour the units so that the floorplan reads at a glance
set groups {
  0 u_lane_pair_0*
  0 u_lane_pair_1*
  1 u_sequencer*
  2 u_crossbar*
  3 u_fill* 3 u_input_port*
  4 u_drain* 4 u_output_port*
  5 u_twiddle_unit*
  6 u_sets* 6 u_registers* 6 u_apb_slave*
  7 u_data_bank_*
}
# PICTURE_HIGHLIGHT_FILE, when given, names a file of instances and nets
# (lines "inst NAME" or "net NAME") to show alone in one colour, over the
# signal wires of those nets, in place of the units' colours
if {[info exists ::env(PICTURE_HIGHLIGHT_FILE)]} {
  set highlight [open $::env(PICTURE_HIGHLIGHT_FILE)]
  set shown 0
  while {[gets $highlight line] >= 0} {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line kind name
    set type [dict get {inst Inst net Net} $kind]
    if {$type eq "Inst"} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        puts "picture: no instance $name"
        exit 1
      }
      lappend zoom_boxes [$inst getBBox]
    }
    if {$type eq "Net" && [[ord::get_db_block] findNet $name] eq "NULL"} {
      puts "picture: no net $name"
      exit 1
    }
    select -type $type -name $name -highlight 1
    incr shown
  }
  close $highlight
  puts "picture: $shown instances and nets highlighted"
} else {
  foreach {colour pattern} $groups {
    select -type Inst -name $pattern -highlight $colour
  }
}

# Save the die, or the part of it that PICTURE_AREA names (um), or the
# highlighted instances with PICTURE_ZOOM um round them
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_ZOOM)] && [info exists zoom_boxes] && [llength $zoom_boxes] > 0} {
  set margin $::env(PICTURE_ZOOM)
  set xs {}
  set ys {}
  foreach box $zoom_boxes {
    lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
  puts "picture: area $area"
}
file mkdir [file dirname $picture(PICTURE_PNG)]
file delete -force $picture(PICTURE_PNG)
save_image -area $area -width $picture(PICTURE_WIDTH) $picture(PICTURE_PNG)
if {![file exists $picture(PICTURE_PNG)]} {
  puts "picture: no image written to $picture(PICTURE_PNG)"
  exit 1
}
puts "picture: wrote $picture(PICTURE_PNG)"
