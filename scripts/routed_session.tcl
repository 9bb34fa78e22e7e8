# Routed block at one corner

proc fail {message} {
  puts "FAIL $::check_name $::corner: $message"
  exit 1
}

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not '$corner'"
}
set work_dir $::env(CHECKS_DIR)
file mkdir $work_dir

# Load the corner's libraries; the SRAM has a typical view only
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*]]
  if {![llength $libs]} {
    fail "no $vt $corner Liberty in $lib_dir"
  }
  foreach lib $libs {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the database and the functional constraints
if {![file exists $::env(ROUTED_DB)]} {
  fail "missing database $::env(ROUTED_DB)"
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
puts "$check_name: [llength [$block getInsts]] instances in $::env(ROUTED_DB), corner $corner"

# Propagate the clocks once the tree is built. A clock port that still
# drives its registers directly means the database is from before the tree.
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 100}]
if {!$::clock_tree_built} {
  puts "$check_name: clk drives $clock_sinks pins directly, so the clocks are ideal"
}
set ::SDC_MODE func
read_sdc $::env(SDC_FILE)

# Parasitics: the flow's SPEF, an extraction here, or a placement estimate
# for a database that is not routed yet
set parasitics extract
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set parasitics $::env(PARASITICS)
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" && $parasitics eq "extract"} {
  set parasitics spef
}
switch -- $parasitics {
  spef {
    if {![file exists $::env(SPEF_FILE)]} {
      fail "missing parasitics $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
    puts "$check_name: parasitics from $::env(SPEF_FILE)"
  }
  extract {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      fail "the database has no routed wires to extract"
    }
    set spef $work_dir/${check_name}_$corner.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "$check_name: parasitics extracted to $spef"
  }
  placement {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts "$check_name: parasitics estimated from placement; the figures are estimates, not sign-off figures"
  }
  default {
    fail "PARASITICS must be extract or placement, not '$parasitics'"
  }
}
