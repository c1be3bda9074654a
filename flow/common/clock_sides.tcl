# ============================================================================
# clock_sides.tcl  --  a gated clock subtree for each side of a bank pair
# ============================================================================
# The tree builder takes wires as straight lines, and a gated subtree whose
# registers lie on both sides of a bank pair then crosses the pair, while
# the router leads each crossing round the pair's end through the central
# column: in run R15 bank 5's gate lay north of the bank 3 and bank 5 pair
# with its macro pin and 30 of its registers south of it, and each of those
# registers hung behind its own chain of five repeaters round the pair
# (4.5 ns to 4.7 ns of clock at slow, extracted, against 3.65 ns for the
# gate's registers north of it); bank 7's subtree crossed the same pair
# three times on its way to its registers north of it (4.92 ns).
#
# On the routed core, the register and macro clock pins of each clock gate
# are grouped as clock_gate_split.tcl groups them: the groups see each other
# in a straight line only round the macros. A group is late when its
# registers' mean arrival is more than a set figure after that of the
# gate's first group, which is the group that holds the gate's macro pins,
# or the largest when it has none.
#
# - Where the first group is the largest, the gate and its subtree stay,
#   and each late group is taken off it: the tree cells left without a
#   sink below them go, and the group gets a copy of the gate at its
#   centre, with the same enable inputs and its clock from a net of the
#   ungated tree on its own side, and a tree of its own.
# - Where the macro pins lie in a smaller group and a group is late, the
#   whole subtree is taken down: the gate moves to the centre of the macro
#   pins' group, keeps them (so each macro stays on the gate of the RTL),
#   and each further group gets a copy as above.
#
# Under each gate so placed the registers are clustered by place, eight to
# a leaf buffer, the leaves eight to a buffer above them, up to one root
# beside the gate; each macro clock pin hangs behind one buffer of its own
# at the pin. The new groups are then padded towards the median arrival of
# the registers that were not moved, and each macro pin towards its lead
# over its group's registers. New cells are placed at their cluster's
# centre and legalized with the ECO.

# loads {x y iterm} cut in two along the longer side until each part has
# at most size loads and spans at most span um (half perimeter)
proc side_clusters {loads size span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [side_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [side_clusters [lrange $sorted $half end] $size $span]]
}

proc side_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc side_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# a new cell of master (a name) at x y um, its output on a new net;
# returns the cell
proc side_cell {block master prefix x y} {
  set dbu [$block getDbUnitsPerMicron]
  set index [incr ::clock_side_count]
  while {[$block findInst "${prefix}_buffer$index"] ne "NULL" || [$block findNet "${prefix}$index"] ne "NULL"} {
    set index [incr ::clock_side_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_buffer$index"]
  set net [odb::dbNet_create $block "${prefix}$index"]
  $net setSigType CLOCK
  [side_output $inst] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Sinks, tree cells and nets below a gate. Returns {sinks cells nets ok};
# ok is 0 when the subtree holds another gate or a load that is not a
# register or macro clock pin.
proc gate_subtree {gate macro_pins} {
  set sinks {}
  set cells {}
  set nets {}
  set ok 1
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
        lappend cells $inst
        set output [side_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isBlock] && [[$iterm getMTerm] getName] in $macro_pins} {
        lappend sinks $iterm
      } elseif {[regexp {lgcp} $name] || [$master isBlock]} {
        set ok 0
      } else {
        # a register's or a lockup latch's clock pin
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells $nets $ok]
}

# nets of the ungated tree of a clock port: {net driver_inst} for nets
# driven by a buffer, reached without passing a gate
proc ungated_tree_nets {block port} {
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set output [side_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet] $inst
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc side_pin_arrival {inst term} {
  set pin [get_pins -quiet "[$inst getName]/$term"]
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

proc side_mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Builds a tree from driver_net to loads {x y iterm} (register clock pins),
# each buffer at its cluster's centre. Returns the top buffers' inputs.
proc side_tree {block loads leaf_master trunk_master size span} {
  set level $loads
  set master $leaf_master
  while {1} {
    set clusters [side_clusters $level $size $span]
    set next {}
    foreach cluster $clusters {
      lassign [points_centre $cluster] x y
      set buffer [side_cell $block $master clock_side $x $y]
      set net [[side_output $buffer] getNet]
      foreach load $cluster {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend next [list $x $y [side_input $buffer]]
    }
    set level $next
    set master $trunk_master
    # each level up may span the whole group
    set span 1e9
    if {[llength $level] <= 1} {
      return $level
    }
  }
}

# Pads: n buffers of master in series in front of the loads of one net
# (iterms), at x y um. Returns the first buffer's input.
proc side_pad {block master loads n x y} {
  set front $loads
  for {set i 0} {$i < $n} {incr i} {
    set net [[lindex $front 0] getNet]
    set buffer [side_cell $block $master clock_side_pad $x $y]
    set pad_net [[side_output $buffer] getNet]
    foreach iterm $front {
      $iterm disconnect
      $iterm connect $pad_net
    }
    [side_input $buffer] connect $net
    set front [list [side_input $buffer]]
  }
}

# The whole step. Returns the number of gates rebuilt.
proc rebuild_gate_sides {block obstacles core macro_pins settings} {
  dict with settings {}
  set dbu [$block getDbUnitsPerMicron]
  set regions [free_rectangles $obstacles $core]
  set ungated [ungated_tree_nets $block $port]

  # median register arrival outside the gates rebuilt: the target
  set plans {}
  set gated_sinks {}
  set port_nets {}
  foreach {net depth} [clock_tree_nets $block $port] {
    dict set port_nets [$net getName] 1
  }
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL" ||
        ![dict exists $port_nets [[$clock_input getNet] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [gate_subtree $inst $macro_pins] sinks cells nets ok
    if {!$ok || [llength $sinks] == 0} {
      continue
    }
    set loads {}
    set arrivals {}
    foreach iterm $sinks {
      lassign [iterm_location $iterm $dbu] x y
      lappend loads [list $x $y $iterm]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set arrival [side_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set groups [visible_groups $loads $regions $obstacles]
    set kept [list [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      if {[llength $group] >= $min_loads} {
        lappend kept $group
      } else {
        lset kept 0 [concat [lindex $kept 0] $group]
      }
    }
    if {[llength $kept] < 2} {
      continue
    }
    # the group that holds the macro pins keeps the gate
    set macro_groups {}
    set index 0
    foreach group $kept {
      foreach load $group {
        if {[[[[lindex $load 2] getInst] getMaster] isBlock]} {
          lappend macro_groups $index
        }
      }
      incr index
    }
    set macro_groups [lsort -unique $macro_groups]
    if {[llength $macro_groups] > 1} {
      puts [format "clock sides: %s, macro pins in %d groups: left" [$inst getName] [llength $macro_groups]]
      continue
    }
    set mode partial
    if {[llength $macro_groups] == 1 && [lindex $macro_groups 0] != 0} {
      set first [lindex $macro_groups 0]
      set kept [concat [list [lindex $kept $first]] [lreplace $kept $first $first]]
      set mode full
    }
    # each group's mean register arrival; a further group is late when its
    # mean is more than min_spread after the first group's
    set means {}
    foreach group $kept {
      set values {}
      foreach load $group {
        set iterm [lindex $load 2]
        if {![[[$iterm getInst] getMaster] isBlock]} {
          set arrival [side_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
          if {$arrival ne ""} {
            lappend values $arrival
          }
        }
      }
      lappend means [side_mean $values]
    }
    set late {}
    foreach group [lrange $kept 1 end] mean [lrange $means 1 end] {
      if {$mean ne "" && [lindex $means 0] ne "" && $mean - [lindex $means 0] > $min_spread} {
        lappend late $group
      }
    }
    set figures [join [lmap group $kept mean $means {format "%d at %s" [llength $group] \
      [expr {$mean eq "" ? "-" : [format "%.3f" $mean]}]}] ", "]
    if {[llength $late] == 0 && !($mode eq "full" && [lindex $means 0] ne "" &&
        [lindex $means 0] - [tcl::mathfunc::min {*}[lmap mean $means {expr {$mean eq "" ? 1e9 : $mean}}]] > $min_spread)} {
      puts [format "clock sides: %s, groups (sinks at mean ns) %s: left" [$inst getName] $figures]
      continue
    }
    if {$mode eq "full"} {
      set moved $kept
    } else {
      set moved [concat [list {}] $late]
    }
    puts [format "clock sides: %s, groups (sinks at mean ns) %s: %s, %d groups built" \
      [$inst getName] $figures [expr {$mode eq "full" ? "whole subtree built again" : "late groups moved"}] \
      [llength [lsearch -all -not $moved {}]]]
    lappend plans [list $inst $mode $moved $cells $nets [side_pin_arrival $inst CLK]]
    foreach group $moved {
      foreach load $group {
        dict set gated_sinks "[[[lindex $load 2] getInst] getName]" 1
      }
    }
  }
  set others {}
  foreach {net depth} [clock_tree_nets $block $port] {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_register [[$inst getMaster] getName]] && ![dict exists $gated_sinks [$inst getName]]} {
        set arrival [side_pin_arrival $inst CLK]
        if {$arrival ne ""} {
          lappend others $arrival
        }
      }
    }
  }
  set others [lsort -real $others]
  set target [lindex $others [expr {[llength $others] / 2}]]
  puts [format "clock sides: %d gates to rebuild; target %.3f ns, the median of %d other registers" \
    [llength $plans] $target [llength $others]]
  if {[llength $plans] == 0} {
    return 0
  }

  # taps: ungated nets with their driver's output arrival, noted before
  # any change
  set taps {}
  foreach {net driver} $ungated {
    set arrival [side_pin_arrival $driver [[[side_output $driver] getMTerm] getName]]
    lassign [iterm_location [side_output $driver] $dbu] x y
    lappend taps [list $net $arrival $x $y]
  }

  # take the subtrees down and build them again
  set built {}
  foreach plan $plans {
    lassign $plan gate mode kept cells nets clock_arrival
    set master [$gate getMaster]
    foreach group $kept {
      foreach load $group {
        [lindex $load 2] disconnect
      }
    }
    if {$mode eq "full"} {
      foreach cell $cells {
        odb::dbInst_destroy $cell
      }
      [$gate findITerm GCLK] disconnect
      foreach net [lsort -unique $nets] {
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    } else {
      # tree cells left without a sink below them go, with the dummy loads
      # that the builder hung on their nets
      set pruned 0
      set changed 1
      set cell_names [lmap cell $cells {$cell getName}]
      while {$changed} {
        set changed 0
        foreach cell_name $cell_names {
          set cell [$block findInst $cell_name]
          if {$cell eq "NULL"} {
            continue
          }
          set output [side_output $cell]
          set net [$output getNet]
          set real 0
          set dummies {}
          if {$net ne "NULL"} {
            foreach iterm [net_loads $net] {
              set load [$iterm getInst]
              set load_output [side_output $load]
              if {[regexp {^sg13g2_inv_\d+$} [[$load getMaster] getName]] &&
                  ($load_output eq "NULL" || [$load_output getNet] eq "NULL")} {
                lappend dummies $load
              } else {
                incr real
              }
            }
          }
          if {$real > 0 || $net eq "NULL" && [regexp {^sg13g2_inv_\d+$} [[$cell getMaster] getName]]} {
            continue
          }
          foreach dummy $dummies {
            odb::dbInst_destroy $dummy
          }
          odb::dbInst_destroy $cell
          if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
          }
          incr pruned
          set changed 1
        }
      }
      puts "clock sides: [$gate getName]: $pruned tree cells left without sinks taken out"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set index 0
    foreach group $kept {
      if {[llength $group] == 0} {
        incr index
        continue
      }
      lassign [points_centre $group] gx gy
      if {$index == 0} {
        set target_gate $gate
      } else {
        set name "[$gate getName]_side$index"
        set target_gate [odb::dbInst_create $block $master $name]
        foreach iterm [$gate getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} {
            continue
          }
          if {[$iterm getNet] ne "NULL" && [$mterm getName] ne "CLK"} {
            [$target_gate findITerm [$mterm getName]] connect [$iterm getNet]
          }
        }
      }
      # the clock from the ungated net on the group's side nearest in
      # arrival to the gate's own clock, counting distance against it
      set own [net_driver_iterm $clock_net]
      set tap_net $clock_net
      set best ""
      if {$own ne "NULL"} {
        lassign [iterm_location $own $dbu] ox oy
        if {[path_is_clear [list $ox $oy $gx $gy] $obstacles] && abs($ox - $gx) + abs($oy - $gy) <= $tap_reach} {
          set best 0.0
        }
      }
      # within the reach first, then at any distance on the same side
      foreach reach [list $tap_reach 1e9] {
        if {$best ne ""} {
          break
        }
        foreach tap $taps {
          lassign $tap net arrival x y
          if {$arrival eq "" || [llength [net_loads $net]] >= $max_fanout} {
            continue
          }
          set distance [expr {abs($x - $gx) + abs($y - $gy)}]
          if {$distance > $reach || ![path_is_clear [list $x $y $gx $gy] $obstacles]} {
            continue
          }
          set cost [expr {abs($arrival - $clock_arrival) + $distance * $tap_cost}]
          if {$best eq "" || $cost < $best} {
            set best $cost
            set tap_net $net
          }
        }
      }
      if {$best eq ""} {
        puts [format "clock sides: no tap on the side of %s at (%.0f, %.0f): its clock stays on %s" \
          [$target_gate getName] $gx $gy [$clock_net getName]]
      }
      if {[[$target_gate findITerm CLK] getNet] ne "NULL"} {
        [$target_gate findITerm CLK] disconnect
      }
      [$target_gate findITerm CLK] connect $tap_net
      $target_gate setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
      $target_gate setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block "[$gate getName]_gclk$index"]
      $out_net setSigType CLOCK
      [$target_gate findITerm GCLK] connect $out_net

      set registers {}
      set macros {}
      foreach load $group {
        if {[[[[lindex $load 2] getInst] getMaster] isBlock]} {
          lappend macros $load
        } else {
          lappend registers $load
        }
      }
      set root ""
      if {[llength $registers] > 0} {
        set top [side_tree $block $registers $leaf_master $trunk_master $max_fanout $leaf_span]
        set root [side_cell $block $trunk_master clock_side $gx $gy]
        foreach load $top {
          [lindex $load 2] connect [[side_output $root] getNet]
        }
        [side_input $root] connect $out_net
      }
      set macro_buffers {}
      foreach load $macros {
        lassign $load mx my iterm
        set buffer [side_cell $block $trunk_master clock_side_macro $mx $my]
        $iterm connect [[side_output $buffer] getNet]
        [side_input $buffer] connect $out_net
        lappend macro_buffers $buffer $iterm
      }
      puts [format "clock sides: %s at (%.0f, %.0f), clock from %s, %d registers, %d macro pins" \
        [$target_gate getName] $gx $gy [$tap_net getName] [llength $registers] [llength $macros]]
      lappend built [list $target_gate $root $registers $macro_buffers $gx $gy]
      incr index
    }
  }

  # pad each group towards the target, then each macro pin towards its
  # lead over its group's registers
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    estimate_parasitics -placement
    uplevel #0 $reread
    set padded 0
    foreach entry $built {
      lassign $entry gate root registers macro_buffers gx gy
      set arrivals {}
      foreach load $registers {
        set iterm [lindex $load 2]
        set arrival [side_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set mean [side_mean $arrivals]
      if {$mean ne "" && $root ne ""} {
        set count [expr {min($pad_limit, int(floor(($target - $mean) / $pad_step + $pad_round_up)))}]
        puts [format "clock sides: round %d, %s: %d registers %.3f to %.3f ns, mean %.3f ns: %d pad buffers" \
          $round [$gate getName] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
          [tcl::mathfunc::max {*}$arrivals] $mean [expr {max(0, $count)}]]
        if {$count > 0} {
          side_pad $block $trunk_master [list [side_input $root]] $count $gx $gy
          incr padded $count
          set mean [expr {$mean + $count * $pad_step}]
        }
      }
      foreach {buffer iterm} $macro_buffers {
        set arrival [side_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$arrival eq "" || $mean eq ""} {
          continue
        }
        set lead [expr {$mean - $arrival}]
        set count [expr {min($pad_limit, int(floor(($lead - $macro_lead) / $pad_step + $pad_round_up)))}]
        puts [format "clock sides: round %d, %s/%s at %.3f ns, %.3f ns ahead of its group: %d pad buffers" \
          $round [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $lead [expr {max(0, $count)}]]
        if {$count > 0} {
          lassign [iterm_location [side_input $buffer] $dbu] bx by
          side_pad $block $trunk_master [list [side_input $buffer]] $count $bx $by
          incr padded $count
        }
      }
    }
    if {$padded == 0} {
      break
    }
  }
  return [llength $plans]
}

# Ungated leaves led round the macros. clock_split.tcl leads a long leaf
# of the tree round the macros through a chain of repeaters, and in run R15
# the latest ungated registers (4.17 ns against a median of 3.20 ns) hung
# behind a chain of five repeaters from (83, 465) um round bank 6 to a
# leaf buffer at (39, 714) um. Each leaf buffer behind such a chain whose
# input arrives more than min_detour ns after the chain's start takes its
# clock from the ungated net on its own side, never one below the leaf
# itself, within tap_reach um, whose driver's arrival is nearest to that
# of the chain's start, each um counting tap_cost ns; the repeaters left
# without loads go. Returns the number of leaves moved.
proc retap_ungated_detours {block obstacles port tap_reach tap_cost max_fanout min_detour} {
  set dbu [$block getDbUnitsPerMicron]
  set ungated [ungated_tree_nets $block $port]
  set taps {}
  set leaves {}
  foreach {net driver} $ungated {
    set name [$driver getName]
    set arrival [side_pin_arrival $driver [[[side_output $driver] getMTerm] getName]]
    lassign [iterm_location [side_output $driver] $dbu] x y
    if {![string match clock_repeater* $name]} {
      lappend taps [list $net $arrival $x $y]
    }
    if {[string match clock_leaf_buffer* $name]} {
      lappend leaves $driver
    }
  }
  set moved 0
  foreach leaf $leaves {
    set input [side_input $leaf]
    set chain {}
    set front [net_driver_iterm [$input getNet]]
    while {$front ne "NULL" && [string match clock_repeater* [[$front getInst] getName]] &&
           [llength [net_loads [$front getNet]]] == 1} {
      lappend chain [$front getInst]
      set front [net_driver_iterm [[side_input [$front getInst]] getNet]]
    }
    if {[llength $chain] == 0 || $front eq "NULL"} {
      continue
    }
    set start [side_pin_arrival [$front getInst] [[$front getMTerm] getName]]
    set reach [side_pin_arrival $leaf [[$input getMTerm] getName]]
    if {$start eq "" || $reach eq "" || $reach - $start <= $min_detour} {
      continue
    }
    lassign [iterm_location $input $dbu] lx ly
    # nets below the leaf, its own output net first, can't feed it
    set below {}
    set queue [list [[side_output $leaf] getNet]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $below [$net getName]]} {
        continue
      }
      dict set below [$net getName] 1
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[is_clock_repeater [[$load getMaster] getName]]} {
          set output [side_output $load]
          if {$output ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set best ""
    set tap_net NULL
    set tap_arrival 0.0
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$arrival eq "" || [llength [net_loads $net]] >= $max_fanout || [dict exists $below [$net getName]]} {
        continue
      }
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $tap_reach || ![path_is_clear [list $x $y $lx $ly] $obstacles]} {
        continue
      }
      set cost [expr {abs($arrival - $start) + $distance * $tap_cost}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set tap_net $net
        set tap_arrival $arrival
      }
    }
    if {$best eq ""} {
      puts [format "clock sides: %s at (%.0f, %.0f), %d repeaters, %.3f ns after their start: no tap on its side" \
        [$leaf getName] $lx $ly [llength $chain] [expr {$reach - $start}]]
      continue
    }
    $input disconnect
    $input connect $tap_net
    foreach cell $chain {
      set net [[side_output $cell] getNet]
      if {$net ne "NULL" && [llength [net_loads $net]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
    }
    puts [format "clock sides: %s at (%.0f, %.0f), %d repeaters, %.3f ns after their start at %.3f ns: clock from %s at %.3f ns" \
      [$leaf getName] $lx $ly [llength $chain] [expr {$reach - $start}] $start [$tap_net getName] $tap_arrival]
    incr moved
  }
  return $moved
}
