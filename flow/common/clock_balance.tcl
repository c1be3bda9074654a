# ============================================================================
# clock_balance.tcl  --  pad the built clock tree towards one arrival
# ============================================================================
# The tree builder balances each subtree on its own estimate; run R12J's
# registers then spread over 1.50 ns (runs/clock_trial.rst). After the
# build, each register's clock arrival is read from the timer (slow corner,
# placement estimates) and the early branches get buffers in front of them:
#
# - the target is a quantile of the leaf nets' mean register arrival;
# - walking from the leaves up, each net knows the least shortfall of the
#   registers below it, so a branch whose registers are all early is padded
#   once, as high up as possible;
# - walking from the root down, a net whose shortfall exceeds what its
#   ancestors already add gets one buffer for each step ns of it (rounded
#   down after adding the tolerance, at most limit in a round), in front of
#   all its loads, at its driver, of its driver's size;
# - registers still short after that get buffers of their own;
# - a macro clock pin counts as a register clocked lead ns later, so that
#   padding keeps the lead of the macros over their port registers.
#
# Each round ends with the edits made in the database and the estimates
# made again; later rounds keep the first round's target. Buffers are
# placed at their driver and legalized with the rest of the stage.

# latest arrival of a sink pin at the loaded corners: the earlier of rise
# and fall, which is the edge that left the port at time zero
proc clock_sink_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# one buffer of master in front of loads (iterms of one net), at x y um
proc clock_pad_insert {block master loads x y} {
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $loads 0] getNet]
  set index [incr ::clock_pad_count]
  while {[$block findInst "clock_pad_buffer$index"] ne "NULL" || [$block findNet "clock_pad$index"] ne "NULL"} {
    set index [incr ::clock_pad_count]
  }
  set inst [odb::dbInst_create $block $master "clock_pad_buffer$index"]
  set pad_net [odb::dbNet_create $block "clock_pad$index"]
  $pad_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $pad_net
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input $iterm
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  $input connect $net
  $output connect $pad_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $input
}

# One round. Returns {target nets buffers}; target "" takes the quantile.
proc clock_balance_round {block clock target quantile step tolerance limit lead} {
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # tree nets from the root, their child nets and their registers
  set order {}
  set registers [dict create]
  set children [dict create]
  set own [dict create]
  foreach {net depth} [clock_tree_nets $block $clock] {
    lappend order $net
    set sum 0.0
    set count 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[[$iterm getMTerm] getName] ni $::macro_clock_pins} {
          continue
        }
        set arrival [clock_sink_arrival $iterm]
        if {$arrival ne ""} {
          set arrival [expr {$arrival + $lead}]
          set sum [expr {$sum + $arrival}]
          incr count
          dict lappend registers $net [list $iterm $arrival]
        }
        continue
      }
      if {[is_clock_repeater [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            dict lappend children $net [$output getNet]
          }
        }
        continue
      }
      set arrival [clock_sink_arrival $iterm]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
        dict lappend registers $net [list $iterm $arrival]
      }
    }
    if {$count > 0} {
      dict set own $net [expr {$sum / $count}]
    }
  }
  if {$target eq ""} {
    set means [lsort -real [dict values $own]]
    set target [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]
  }

  # least shortfall below each net, children before parents
  set least [dict create]
  foreach net [lreverse $order] {
    set value ""
    if {[dict exists $own $net]} {
      set value [expr {$target - [dict get $own $net]}]
    }
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        if {[dict exists $least $child]} {
          set below [dict get $least $child]
          set value [expr {$value eq "" ? $below : min($value, $below)}]
        }
      }
    }
    if {$value ne ""} {
      dict set least $net $value
    }
  }

  # decisions from the root down, all taken before any edit
  set given [dict create]
  set whole {}
  set subsets {}
  foreach net $order {
    set already [expr {[dict exists $given $net] ? [dict get $given $net] : 0.0}]
    set need [expr {[dict exists $least $net] ? [dict get $least $net] - $already : 0.0}]
    set driver [net_driver_iterm $net]
    set usable [expr {[$net getBTerms] eq "" && $driver ne "NULL"}]
    set master ""
    if {$usable} {
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^sg13g2_buf_(8|16)$} $master]} {
        set master sg13g2_buf_16
      }
    }
    set count [expr {min($limit, int(($need + $tolerance) / $step))}]
    if {$count > 0 && $usable} {
      lappend whole $net $count $master
      set already [expr {$already + $count * $step}]
    }
    if {[dict exists $children $net]} {
      foreach child [dict get $children $net] {
        dict set given $child $already
      }
    }
    if {$usable && [dict exists $registers $net]} {
      set groups [dict create]
      foreach register [dict get $registers $net] {
        lassign $register iterm arrival
        set extra [expr {min($limit, int(($target - $arrival - $already + $tolerance) / $step))}]
        if {$extra > 0} {
          dict lappend groups $extra $iterm
        }
      }
      dict for {extra iterms} $groups {
        if {[llength $iterms] < [llength [net_loads $net]]} {
          lappend subsets $extra $master $iterms
        }
      }
    }
  }

  # edits: a chain of buffers at the driver in front of every load of the
  # net, or at the first register in front of a subset
  set master_of [dict create]
  set buffers 0
  foreach {net count name} $whole {
    set master [[ord::get_db] findMaster $name]
    set loads [net_loads $net]
    lassign [iterm_location [net_driver_iterm $net] $dbu] x y
    for {set i 0} {$i < $count} {incr i} {
      set loads [list [clock_pad_insert $block $master $loads $x $y]]
      incr buffers
    }
  }
  foreach {count name iterms} $subsets {
    set master [[ord::get_db] findMaster $name]
    lassign [iterm_location [lindex $iterms 0] $dbu] x y
    set loads $iterms
    for {set i 0} {$i < $count} {incr i} {
      set loads [list [clock_pad_insert $block $master $loads $x $y]]
      incr buffers
    }
  }
  return [list $target [expr {[llength $whole] / 3}] $buffers]
}

proc balance_clock_tree {block clock quantile step tolerance limit lead rounds} {
  set target ""
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_balance_round $block $clock $target $quantile $step $tolerance $limit $lead] target nets buffers
    puts [format "clock balance %s round %d: target %.3f ns, %d nets padded, %d buffers" $clock $round $target $nets $buffers]
    incr total $buffers
    if {$buffers == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return $total
}
