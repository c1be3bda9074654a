# ============================================================================
# clock_split.tcl  --  short clock leaves after the tree is built
# ============================================================================
# The tree builder leaves some nets whose few sinks lie far apart: run R5's
# gated acquisition and bank clocks had leaf nets of 7 sinks over 600 to
# 1,300 um, and 120 register clock pins over the 150 ps slew limit at the
# typical corner (687 ps worst). Every clock net whose pins span more than
# leaf_span um (half perimeter) has its loads split into groups of at most
# group_span um, each behind a buffer at its centre; a group buffer further
# than repeat um from the driver gets repeaters on the straight line back to
# it, one every repeat um. Only nets with a sink (register, latch or macro
# clock pin) among their loads are split.

# loads split in two along the longer side until each group spans at most
# span um; each load is {x y pin_name} in um
proc clock_load_groups {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_load_groups [lrange $sorted $half end] $span]]
}

# A cell pin is taken at its cell's centre; a macro pin at the pin itself,
# since a macro's centre lies up to 400 um from its pin edge (run R11: the
# leaf buffers of banks 0 and 1 were put at their macros' centres and
# legalised beyond the far edge, 120 um from the clock pin across the macro).
proc iterm_location {iterm dbu} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # a macro pin: 12 um out from the macro edge that it lies on, outside
  # its halo
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set box [$inst getBBox]
  set edges [list [expr {$x - [$box xMin] / double($dbu)}] -12.0 0.0 \
                  [expr {[$box xMax] / double($dbu) - $x}] 12.0 0.0 \
                  [expr {$y - [$box yMin] / double($dbu)}] 0.0 -12.0 \
                  [expr {[$box yMax] / double($dbu) - $y}] 0.0 12.0]
  set nearest [lindex [lsort -real -index 0 [lmap {d ox oy} $edges {list $d $ox $oy}]] 0]
  return [list [expr {$x + [lindex $nearest 1]}] [expr {$y + [lindex $nearest 2]}]]
}

# Macro outlines in um, grown by margin, with outlines closer than gap um
# merged into one box (a back-to-back bank pair is one obstacle).
proc macro_obstacles {block margin gap} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                        [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    while {[llength $boxes] > 0} {
      set boxes [lassign $boxes a]
      set rest {}
      foreach b $boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        if {$bx0 <= $ax1 + $gap && $ax0 <= $bx1 + $gap && $by0 <= $ay1 + $gap && $ay0 <= $by1 + $gap} {
          set a [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set merged 1
        } else {
          lappend rest $b
        }
      }
      set boxes $rest
      lappend out $a
    }
    set boxes $out
  }
  return $boxes
}

# does the straight segment from (x0,y0) to (x1,y1) pass through box?
proc segment_hits_box {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  set t0 0.0
  set t1 1.0
  foreach {p d lo hi} [list $x0 [expr {$x1 - $x0}] $bx0 $bx1 $y0 [expr {$y1 - $y0}] $by0 $by1] {
    if {abs($d) < 1e-9} {
      if {$p <= $lo || $p >= $hi} {
        return 0
      }
      continue
    }
    set ta [expr {($lo - $p) / $d}]
    set tb [expr {($hi - $p) / $d}]
    if {$ta > $tb} {
      lassign [list $ta $tb] tb ta
    }
    set t0 [expr {max($t0, $ta)}]
    set t1 [expr {min($t1, $tb)}]
    if {$t0 >= $t1} {
      return 0
    }
  }
  return 1
}

proc path_is_clear {points obstacles} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    foreach box $obstacles {
      if {[segment_hits_box $x0 $y0 $x1 $y1 $box]} {
        return 0
      }
    }
  }
  return 1
}

proc path_length {points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# A path from (x0,y0) to (x1,y1) as a flat list of points: the straight
# line, or where that crosses a macro, the shortest way round one end of
# that macro that crosses none (the router takes the same way, so the
# repeaters stand on the wire's real path and the placement estimate
# sees its length). Each point lies inside the core box.
proc path_round_macros {x0 y0 x1 y1 obstacles core} {
  set straight [list $x0 $y0 $x1 $y1]
  if {[path_is_clear $straight $obstacles]} {
    return $straight
  }
  lassign $core cx0 cy0 cx1 cy1
  set best ""
  set best_length 0.0
  foreach box $obstacles {
    if {![segment_hits_box $x0 $y0 $x1 $y1 $box]} {
      continue
    }
    lassign $box bx0 by0 bx1 by1
    set candidates {}
    foreach wx [list $bx0 $bx1] {
      if {$wx > $cx0 && $wx < $cx1} {
        lappend candidates [list $x0 $y0 $wx $y0 $wx $y1 $x1 $y1]
      }
    }
    foreach wy [list $by0 $by1] {
      if {$wy > $cy0 && $wy < $cy1} {
        lappend candidates [list $x0 $y0 $x0 $wy $x1 $wy $x1 $y1]
      }
    }
    foreach candidate $candidates {
      if {![path_is_clear $candidate $obstacles]} {
        continue
      }
      set length [path_length $candidate]
      if {$best eq "" || $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
  }
  return [expr {$best eq "" ? $straight : $best}]
}

# the point at distance d along a path
proc path_point {points d} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$d <= $step && $step > 0} {
      set f [expr {$d / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set d [expr {$d - $step}]
  }
  return [lrange $points end-1 end]
}

proc split_long_clock_nets {block buffer_cell leaf_span group_span repeat {only ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set obstacles [macro_obstacles $block 10.0 30.0]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu) + 5.0}] [expr {[$core_box yMin] / double($dbu) + 5.0}] \
                 [expr {[$core_box xMax] / double($dbu) - 5.0}] [expr {[$core_box yMax] / double($dbu) - 5.0}]]
  set detours 0
  set nets {}
  foreach port [clock_ports] {
    foreach {net depth} [clock_tree_nets $block $port] {
      if {[$net getBTerms] eq "" && $net ni $nets && ($only eq "" || [$net getName] in $only)} {
        lappend nets $net
      }
    }
  }
  set split 0
  set buffers 0
  foreach net $nets {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver $dbu] dx dy
    # Nets that reach a sink are split by their span. The trunk's own long
    # nets cost delay, not sink slew, and are left alone unless a load lies
    # across a macro: the tree builder takes the straight line, the router
    # goes round the macro (run R11: bank 5's subtree nets of 300 um
    # routed at 1.5 mm), so such loads get repeaters on the way round.
    set sinks 0
    set across 0
    foreach iterm [net_loads $net] {
      if {![is_clock_repeater [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
      lassign [iterm_location $iterm $dbu] x y
      if {![path_is_clear [list $dx $dy $x $y] $obstacles]} {
        incr across
      }
    }
    if {$sinks == 0 && $across == 0} {
      continue
    }
    set loads {}
    set xs [list $dx]
    set ys [list $dy]
    foreach iterm [net_loads $net] {
      lassign [iterm_location $iterm $dbu] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 0 || ($span <= $leaf_span && $across == 0)} {
      continue
    }
    incr split
    foreach group [clock_load_groups $loads $group_span] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load x y name iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $name]
      }
      set gx [expr {$sum_x / [llength $group]}]
      set gy [expr {$sum_y / [llength $group]}]
      # the wire's way back to the driver, round any macro in between
      set path [path_round_macros $gx $gy $dx $dy $obstacles $core]
      set distance [path_length $path]
      if {[llength $path] > 4} {
        incr detours
      }
      # a group beside the driver stays on its net, and so does a trunk
      # group with a straight way back
      if {$distance <= $group_span || ($sinks == 0 && [llength $path] == 4)} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $gx $gy] \
        -buffer_name clock_leaf_buffer -net_name clock_leaf
      incr buffers
      # repeaters back towards the driver, every repeat um along the path;
      # each new buffer is found as the driver of the pin it was put in
      # front of
      set steps [expr {int(ceil($distance / $repeat)) - 1}]
      set front [net_driver_iterm [[lindex $group 0 3] getNet]]
      for {set step 1} {$step <= $steps} {incr step} {
        set input [[$front getInst] findITerm A]
        set location [path_point $path [expr {$distance * $step / ($steps + 1)}]]
        insert_buffer -buffer_cell $buffer_cell \
          -load_pins [list [get_pins "[[$front getInst] getName]/A"]] -location $location \
          -buffer_name clock_repeater -net_name clock_repeat
        set front [net_driver_iterm [$input getNet]]
        incr buffers
      }
    }
  }
  puts "long clock nets split: $split, buffers added: $buffers, groups led round a macro: $detours"
  return $buffers
}

# Clock nets with a sink pin whose slew at the loaded corners (with the
# estimates made) exceeds limit ns: the nets that split_long_clock_nets is
# given where the tree is otherwise left as built.
proc slow_clock_nets {block limit} {
  set slow {}
  foreach port [clock_ports] {
    foreach {net depth} [clock_tree_nets $block $port] {
      if {[$net getBTerms] ne "" || [$net getName] in $slow} {
        continue
      }
      foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[is_clock_repeater [$master getName]]} {
          continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
          lappend slow [$net getName]
          break
        }
      }
    }
  }
  return $slow
}
