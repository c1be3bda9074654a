# ============================================================================
# util.tcl  --  small helpers shared by the flow stages
# ============================================================================

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# instances of one macro master
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# bank number from the generate index in an instance path
proc bank_index {name} {
  if {[regexp {\[(\d+)\]} $name -> index]} {
    return $index
  }
  if {[regexp {(\d+)} $name -> index]} {
    return $index
  }
  error "no bank number in $name"
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# a macro's lower-left corner at x, y (um) in the given orientation, fixed
proc place_macro_at {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# the output pin that drives a net, or NULL for a port or an undriven net
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# flip-flop of the kit, scan or plain
proc is_register {master_name} {
  return [regexp {^sg13g2_s?dfrbp} $master_name]
}

# loads of a net that count against a fanout limit: antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Clock network by netlist walk
# ----------------------------------------------------------------------------
# A cell that passes the clock on: buffer, inverter or clock gate
proc is_clock_repeater {master_name} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_\d+$} $master_name]
}

# {net depth} for every net from a clock port down through repeaters,
# breadth first; depth counts the repeaters above the net
proc clock_tree_nets {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set found {}
  set queue [list [$bterm getNet] 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    lappend found $net $depth
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![is_clock_repeater [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return $found
}

# input ports that carry a clock of the loaded constraints
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input" && $name ni $ports} {
        lappend ports $name
      }
    }
  }
  return $ports
}

# PREFIX_slow.spef and PREFIX_fast.spef from the extraction in memory, its
# capacitance scaled by the factor of each corner
proc write_corner_spefs {prefix scale} {
  set applied 1.0
  foreach corner {slow fast} {
    set factor [expr {[dict get $scale $corner] / $applied}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set applied [dict get $scale $corner]
    write_spef ${prefix}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Wire estimates and the repair slew limit
# ----------------------------------------------------------------------------
# The platform's per-layer and per-wire RC, with every capacitance scaled by
# cap_scale. The scale makes placement and global-route estimates agree with
# extraction: on run R5's routed core the slow corner's extracted wire
# capacitance was 1.35 times the placement estimate over all nets (1.17 to
# 1.22 below 30 fF, 1.38 to 1.48 from 30 to 180 fF).
proc read_wire_rc {path cap_scale} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set commands 0
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc } $line]} {
      continue
    }
    if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[expr {$value * $cap_scale}]$tail"
    }
    eval $line
    incr commands
  }
  if {$commands == 0} {
    error "no RC settings found in $path"
  }
  puts "wire RC: $commands settings from $path, capacitance x $cap_scale"
}

# Repair keeps data slew under limit ns, well inside the Liberty limit of
# 2.5 ns at the slow corner. Run R5's worst sign-off path lost 2.4 and
# 1.4 ns in two gates of drive 1 and 2 that kept 0.25 and 0.42 pF of routed
# wire (3.1 and 2.1 ns of slew) within the Liberty limit at global route;
# run R8b's worst global-route path lost 1.4 ns the same way. Clock nets are
# not repaired here.
proc limit_data_slew {limit} {
  set_max_transition $limit [current_design]
}
