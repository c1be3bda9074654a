# ============================================================================
# repair.tcl  --  clean-up after timing repair
# ============================================================================

# Setup repair sometimes strings dozens of buffers in series on one net and
# still fails there. Every run of at least min_length buffers that repair
# inserted (rebuffer*), each feeding only the next, is removed again.
proc remove_rebuffer_chains {{min_length 3}} {
  set block [ord::get_db_block]
  set doomed {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [chain_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set loads [[[lindex $chain end] findITerm X] getNet]
      set next {}
      if {[llength [$loads getITerms]] == 2 && [llength [$loads getBTerms]] == 0} {
        foreach iterm [$loads getITerms] {
          set load [$iterm getInst]
          if {$load ne [lindex $chain end] && [string match rebuffer* [$load getName]]} {
            set next $load
          }
        }
      }
      if {$next eq {}} {
        break
      }
      lappend chain $next
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      foreach link $chain {
        lappend doomed [$link getName]
      }
    }
  }
  puts "rebuffer chains: $chains of $min_length or more buffers, [llength $doomed] buffers removed"
  if {[llength $doomed] > 0} {
    remove_buffers {*}$doomed
  }
}

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Synthesis gives every constant pin its own tie cell, about 11,000 in this
# core, most of them on the reset pins of flops without a reset. After
# global placement, ties of one kind that lie next to each other along
# columns of column um are merged, so each remaining tie drives max_loads
# pins at most. A tie is merged only into a keeper within reach um, so that
# no tie net crosses a bank row: in run R5 ties on both sides of the west
# middle bank pair shared nets that the router led 1.5 mm round the banks.
proc share_tie_cells {max_loads column reach} {
  set block [ord::get_db_block]
  set column_width [expr {round($column * [$block getDbUnitsPerMicron])}]
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set lane [expr {$x / $column_width}]
      lappend ties [list $lane [expr {$lane % 2 ? -$y : $y}] $x $inst $net $y]
    }
    set ties [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ties]]]

    set before [llength $ties]
    set after 0
    set keeper_net NULL
    set keeper_x 0
    set keeper_y 0
    set loads 0
    set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
    foreach tie $ties {
      lassign $tie lane along x inst net y
      set count [expr {[llength [$net getITerms]] - 1}]
      if {$keeper_net eq "NULL" || $loads + $count > $max_loads ||
          abs($x - $keeper_x) + abs($y - $keeper_y) > $reach_dbu} {
        set keeper_net $net
        set keeper_x $x
        set keeper_y $y
        set loads $count
        incr after
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $keeper_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr loads $count
    }
    puts "tie cells $master: $before merged into $after"
  }
}

# ----------------------------------------------------------------------------
# Tie cells at the macros
# ----------------------------------------------------------------------------
# The SRAMs' unused BIST inputs are tied off. A shared tie cell drives them
# along the macro edge with up to 1.4 ns of slew at the slow corner, over the
# macro's 0.6 ns pin limit (run R5 sign-off: 1.26 ns at the typical corner
# against 0.476 ns). Each group of up to group pins gets a tie cell of its
# own, put at the group's pins; the caller legalizes it. A pin whose tie
# already drives no more than group pins keeps it.
proc split_macro_ties {block group prefix} {
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set by_master {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set tie_master [[$driver getInst] getMaster]
      if {![string match sg13g2_tie* [$tie_master getName]]} {
        continue
      }
      if {[llength [$net getITerms]] - 1 <= $group} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend by_master [$tie_master getName] [list $x $y $iterm [[$driver getMTerm] getName]]
    }
    dict for {tie_name pins} $by_master {
      set pins [lsort -integer -index 0 $pins]
      set tie_master [[ord::get_db] findMaster $tie_name]
      for {set i 0} {$i < [llength $pins]} {incr i $group} {
        set chunk [lrange $pins $i [expr {$i + $group - 1}]]
        lassign [lindex $chunk 0] x y iterm port
        set name "${prefix}_[string range $tie_name 7 end]_[$inst getName]_$i"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $port] connect $net
        foreach pin $chunk {
          set load [lindex $pin 2]
          $load disconnect
          $load connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr made
      }
    }
  }
  return $made
}

# shared tie cells left without loads are removed
proc remove_unloaded_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
