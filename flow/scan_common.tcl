# Scan procedures for the swap, the stitch and the reorder

# Synchronizer flip-flops keep their plain masters and stay out of the chains.
set ::scan_keep_patterns {u_core_reset[./]* u_apb_reset[./]* *_sync[./]*}

proc scan_kept {name} {
  foreach pattern $::scan_keep_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_flip_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
}

# Find the clock port behind a net through buffers, inverters and clock
# gates, or "" where there is none
proc clock_source {net} {
  if {[info exists ::clock_source_of($net)]} {
    return $::clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set input [$inst findITerm A]
      } else {
        break
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
      break
    }
  }
  set ::clock_source_of($net) $source
  return $source
}

proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  return [clock_source [$clock_pin getNet]]
}

# Find the output that the chain continues from
proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Find the driver of a net behind buffers and inverters: an instance, or "port"
proc data_driver {net} {
  foreach bterm [$net getBTerms] {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [data_driver [$input getNet]]
      }
    }
    return $inst
  }
  return ""
}

# List the flip-flops and ports that reach a net through at most depth gates
proc data_sources {net depth} {
  set driver [data_driver $net]
  if {$driver eq "" || $driver eq "port" || [is_flip_flop [[$driver getMaster] getName]] || $depth == 0} {
    return [list $driver]
  }
  set sources {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources {*}[data_sources [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $sources
}

# Follow a port's net through the input buffer that the flow put behind it
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $name."
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}
