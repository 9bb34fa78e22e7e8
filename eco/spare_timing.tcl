# Timing of the spare-gate patch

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
read_db $::env(ROUTED_DB)
set ::SDC_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef

# Report the worst slack of each corner
foreach {corner label} {slow SS fast FF} {
  puts [format "spare_timing: %s %s setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $::SDC_MODE $label \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -max]]
}

# Judge the mode by the timing ECO's margin, as no cell may change here
set margin_ps 2.0
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set verdict [expr {$setup >= $margin_ps && $hold >= $margin_ps ? "PASS" : "FAIL"}]
puts [format "spare_timing: %s %s mode, setup %.1f ps at SS and hold %.1f ps at FF against %.1f ps" \
  $verdict $::SDC_MODE $setup $hold $margin_ps]

# Report the paths through each spare gate in use, setup at SS and hold at FF
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gates [$inst getName]
      }
    }
  }
}
puts "spare_timing: spare gates in use: [join $gates {, }]"
foreach gate $gates {
  set pin [get_pins $gate/Y]
  foreach {corner label kind} {slow SS max fast FF min} {
    set path [lindex [find_timing_paths -through $pin -corner $corner -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
      puts "spare_timing: $::SDC_MODE $gate $label [expr {$kind eq "max" ? "setup" : "hold"}]: no constrained path"
      continue
    }
    puts [format "spare_timing: %s %s %s %s: slack %.1f ps, from %s to %s" $::SDC_MODE $gate $label \
      [expr {$kind eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# Count the registers that rst_n reaches; in func mode scan_mode is 0
set ends {}
foreach path [find_timing_paths -from [get_ports rst_n] -corner slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend ends [get_full_name [$path endpoint]]
}
set ends [lsort -unique $ends]
puts "spare_timing: rst_n reaches [llength $ends] endpoints in $::SDC_MODE mode: [join [lrange $ends 0 4] {, }][expr {[llength $ends] > 5 ? ", ..." : ""}]"

if {$verdict ne "PASS"} {
  exit 1
}
