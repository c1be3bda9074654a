# ============================================================================
# check_floorplan.tcl  --  placed core held to its floorplan and scan targets
# ============================================================================
# Usage: ODB=build/bbrx_core/placed.odb openroad -exit scripts/check_floorplan.tcl
source flow/common/util.tcl
source flow/common/padring.tcl
source flow/bbrx_core/setup.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar failures failures
  puts "FLOORPLAN FAIL $message"
  incr failures
}

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan's accounting: cells and macros over the core
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization < $check_util_min || $utilization > $check_util_max} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization $check_util_min $check_util_max]
}

# ----------------------------------------------------------------------------
# Macros: count, orientation, pin edge facing a channel, halo kept clear
# ----------------------------------------------------------------------------
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
# Banks in rows 0 and 2 (from the north) face south (R0), rows 1 and 3 and
# the survivor macros face north (MX), so every pin edge meets a channel.
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    set wanted [expr {[bank_index $name] / 2 % 2 ? "MX" : "R0"}]
  } else {
    set wanted MX
  }
  if {$orient ni {R0 MX}} {
    fail "$name orientation $orient"
  } elseif {$orient ne $wanted} {
    fail "$name orientation $orient, planned $wanted"
  }
}

set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro halos"
}

# ----------------------------------------------------------------------------
# Pins: side and order
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc pin_side {bterm} {
  upvar die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# every signal pin on the edge of its pad, as the pad ring lists them
set expected_side {}
set north_order {}
foreach edge {north south west east} {
  foreach pad $pads($edge) {
    if {![is_supply_pad $pad]} {
      dict set expected_side [pad_port $pad] $edge
      if {$edge eq "north"} {
        lappend north_order [pad_port $pad]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  if {![dict exists $expected_side $name]} {
    fail "pin $name has no side in the plan"
  } elseif {$side ne [dict get $expected_side $name]} {
    fail "pin $name on the $side edge, planned [dict get $expected_side $name]"
  }
}

# no pin faces a macro that stands within a channel's width of its edge
set macro_shadows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_shadows [list [$inst getName] \
      [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [pin_side $bterm]
  foreach shadow $macro_shadows {
    lassign $shadow macro x0 y0 x1 y1
    set faces 0
    switch $side {
      south { set faces [expr {$y0 < $min_channel && $px > $x0 && $px < $x1}] }
      north { set faces [expr {$y1 > $die_y1 - $min_channel && $px > $x0 && $px < $x1}] }
      west  { set faces [expr {$x0 < $min_channel && $py > $y0 && $py < $y1}] }
      east  { set faces [expr {$x1 > $die_x1 - $min_channel && $py > $y0 && $py < $y1}] }
    }
    if {$faces} {
      fail "pin [$bterm getName] faces macro $macro on the $side edge"
    }
  }
}

set last_x -1
foreach name $north_order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "north pin $name missing"
    continue
  }
  set x [pin_x $bterm]
  if {$x <= $last_x} {
    fail "north pin $name out of board order"
  }
  set last_x $x
}

# ----------------------------------------------------------------------------
# Routing layers in the flow settings
# ----------------------------------------------------------------------------
if {[lindex $signal_layers 0] ne "Metal2" || [lindex $signal_layers end] ne "Metal5"} {
  fail "signal layers $signal_layers, planned Metal2 to Metal5"
}

# ----------------------------------------------------------------------------
# Scan chains: traced from scan_in to scan_out, counted and balanced
# ----------------------------------------------------------------------------
# A chain steps from a scan flop's SCD through its Q, or through a lockup
# latch's D to its Q, looking through any buffers that repair put on a net.
proc buffer_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
    return [[$inst findITerm X] getNet]
  }
  return NULL
}

proc chain_next {net port_name} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
          ($pin eq "D" && [string match sg13g2_dll* $master])} {
        return [list $inst [[$inst findITerm Q] getNet]]
      }
      set buffered [buffer_output $iterm]
      if {$buffered ne "NULL"} {
        lappend nets $buffered
      }
    }
  }
  return {}
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set last_flop ""
  set ended 0
  while {$net ne "NULL" && $flops < 100000} {
    set step [chain_next $net "scan_out\[$chain\]"]
    if {$step eq "end"} {
      set ended 1
      break
    }
    if {$step eq {}} {
      break
    }
    lassign $step inst net
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
      set last_flop [$inst getName]
    }
  }
  if {!$ended} {
    fail "scan chain $chain does not reach scan_out\[$chain\] (stopped after $flops flops)"
  } elseif {[string match $scan_sync_first $last_flop]} {
    fail "scan chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $flops
  incr stitched $flops
}
puts "scan chains: lengths $lengths"
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_chains} {
  fail "scan chains unequal: $lengths"
}

# every scan flop in a chain, and its SCE on the scan_en tree
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] scan flops are in no chain"
}
set enabled 0
set nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr enabled
    }
    set buffered [buffer_output $iterm]
    if {$buffered ne "NULL"} {
      lappend nets $buffered
    }
  }
}
if {$enabled != $scan_flops} {
  fail "[expr {$scan_flops - $enabled}] scan flops have SCE off the scan_en tree"
}

# ----------------------------------------------------------------------------
# Bank registers at their macro pins
# ----------------------------------------------------------------------------
# Every read register (on an A_DOUT net) and request register (driving an
# input pin) lies within bank_register_reach um of the pins it serves, and
# each bank has all 64 read registers and its request registers wired to
# the macro with at most buffers between (repair buffers the mask
# registers, which drive 32 pins each).
proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_register [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc registers_ahead {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach load [net_loads [lindex $nets $index]] {
      set inst [$load getInst]
      if {[is_register [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set banks_seen 0
foreach inst [expr {$bank_pin_registers ? [macros_of $block $bank_master] : {}}] {
  incr banks_seen
  set served {}
  set reads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      foreach register [registers_ahead $net] {
        dict lappend served $register $point
        incr reads
      }
    } else {
      set register [register_behind $net]
      if {$register ne "NULL"} {
        dict lappend served $register $point
      }
    }
  }
  if {$reads < 64} {
    fail "bank [$inst getName]: [expr {64 - $reads}] A_DOUT pins without a read register on their net"
  }
  if {[dict size $served] < 64 + $bank_request_registers} {
    fail "bank [$inst getName]: [dict size $served] registers at its pins, expected [expr {64 + $bank_request_registers}]"
  }
  dict for {register points} $served {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set box [$register getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sum_x / [llength $points]) \
                        + abs(([$box yMin] + [$box yMax]) / 2 - $sum_y / [llength $points])}]
    if {[um $distance] > $bank_register_reach} {
      fail [format "bank register %s %.0f um from its macro pins" [$register getName] [um $distance]]
    }
  }
}
if {$bank_pin_registers && $banks_seen != 8} {
  fail "$banks_seen banks of $bank_master, expected 8"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
