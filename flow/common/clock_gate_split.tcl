# ============================================================================
# clock_gate_split.tcl  --  one clock gate for each side of a bank pair
# ============================================================================
# A clock gate is moved to the centre of its loads before the tree is
# built. Where those loads lie on both sides of a bank pair, the builder
# takes the straight line across the pair and the router goes round it:
# in trial 4's tree on run R12's placement, 239 loads of 97 tree nets lay
# across a bank pair from their driver, 126 of them on the subtrees of
# bank and return gates (runs/clock_trial.rst, section 8). Such a gate is given a copy for each
# group of loads that its other loads cannot see in a straight line, with
# the same inputs, at the centre of that group.

# free rectangles of the core between the obstacles: the core cut into
# slabs at every obstacle's lower and upper edge, each slab's free x
# intervals; boxes {x0 y0 x1 y1} in um
proc free_rectangles {obstacles core} {
  lassign $core cx0 cy0 cx1 cy1
  set edges [list $cy0 $cy1]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    foreach y [list $by0 $by1] {
      if {$y > $cy0 && $y < $cy1} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set regions {}
  foreach ya [lrange $edges 0 end-1] yb [lrange $edges 1 end] {
    set cuts {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $yb && $by1 > $ya} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set x $cx0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut bx0 bx1
      if {$bx0 > $x} {
        lappend regions [list $x $ya [expr {min($bx0, $cx1)}] $yb]
      }
      set x [expr {max($x, $bx1)}]
    }
    if {$x < $cx1} {
      lappend regions [list $x $ya $cx1 $yb]
    }
  }
  return $regions
}

# index of the rectangle nearest to (x, y)
proc nearest_rectangle {regions x y} {
  set best -1
  set best_distance 0.0
  set index 0
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc points_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Loads {x y iterm} in groups that see each other: first by rectangle, then
# rectangles merged while the straight line between their centres is clear.
proc visible_groups {loads regions obstacles} {
  set buckets [dict create]
  foreach load $loads {
    lassign $load x y
    dict lappend buckets [nearest_rectangle $regions $x $y] $load
  }
  set groups [dict values $buckets]
  set merged 1
  while {$merged && [llength $groups] > 1} {
    set merged 0
    set count [llength $groups]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      lassign [points_centre [lindex $groups $i]] ax ay
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [points_centre [lindex $groups $j]] bx by
        if {[path_is_clear [list $ax $ay $bx $by] $obstacles]} {
          set joined [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace $groups $j $j]
          set groups [lreplace $groups $i $i $joined]
          set merged 1
          break
        }
      }
    }
  }
  # largest group first: it keeps the gate
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

# Splits every clock gate whose loads form more than one visible group and
# moves each gate to the centre of its loads. Returns {gates copies}.
proc split_clock_gates {block obstacles core min_loads} {
  set dbu [$block getDbUnitsPerMicron]
  set regions [free_rectangles $obstacles $core]
  set gates 0
  set copies 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?lgcp_} [$master getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [net_loads $net] {
      lassign [iterm_location $iterm $dbu] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set groups [visible_groups $loads $regions $obstacles]
    # a group too small for a gate of its own stays with the largest
    set kept [list [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      if {[llength $group] >= $min_loads} {
        lappend kept $group
      } else {
        lset kept 0 [concat [lindex $kept 0] $group]
      }
    }
    set index 0
    foreach group $kept {
      lassign [points_centre $group] x y
      if {$index == 0} {
        set target $inst
      } else {
        set name "[$inst getName]_side$index"
        set target [odb::dbInst_create $block $master $name]
        set side_net [odb::dbNet_create $block "[$net getName]_side$index"]
        $side_net setSigType CLOCK
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set copy [$target findITerm [$mterm getName]]
          if {[$mterm getIoType] eq "OUTPUT"} {
            $copy connect $side_net
          } elseif {[$iterm getNet] ne "NULL"} {
            $copy connect [$iterm getNet]
          }
        }
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $side_net
        }
        incr copies
      }
      $target setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $target setPlacementStatus PLACED
      incr index
    }
    if {[llength $kept] > 1} {
      incr gates
    }
    incr moved
  }
  return [list $gates $copies $moved]
}
