# ============================================================================
# annotation.tcl  --  drivers that the SPEF leaves out
# ============================================================================

# Pins and ports that drive a loaded net with no parasitics. An unconnected
# macro output drives nothing and is not counted.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {[llength $net] == 0} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend found $name
    }
  }
  return $found
}

# An input port reaches its pad's pad pin through the bond pad on top of
# it, with no wire, so such a port net has no parasitics of its own.
proc pad_only_port {name} {
  if {[llength [get_ports -quiet $name]] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach pin $loads {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_IOPad* $cell] || [get_property $pin lib_pin_name] ne "pad"} {
      return 0
    }
  }
  return 1
}

# Both levels linked flat. The chip's SPEF goes first: the core's, read
# after it under u_core, is then joined to it at the core's pins, so each
# net across the boundary carries both wires. Read the other way round,
# the chip's network replaces the core's part of those nets.
proc read_levels {core_netlist core_spef chip_netlist chip_spef} {
  read_verilog $core_netlist
  read_verilog $chip_netlist
  link_design bbrx_chip
  if {$chip_spef ne "" && [file exists $chip_spef]} {
    read_spef $chip_spef
  }
  if {$core_spef ne "" && [file exists $core_spef]} {
    read_spef -path u_core $core_spef
  }
}

# loaded drivers without parasitics, pad-only input ports aside
proc unannotated_flat {} {
  set missing {}
  set pad_ports 0
  foreach name [unannotated_drivers] {
    if {[pad_only_port $name]} {
      incr pad_ports
    } else {
      lappend missing $name
    }
  }
  puts "$pad_ports input ports reach only their pad's pad pin, with no wire"
  return $missing
}
