# ============================================================================
# regions.tcl  --  placement regions for bank ports and acq
# ============================================================================
# Synthesis is flat, so only registers carry their unit's name and the logic
# no unit name; it is assigned by connection below. Regions never overlap.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Bank port strips
# ----------------------------------------------------------------------------
# Each bank's request and read-data registers stand in a strip along the
# macro's pin edge: the read data arrives 5.15 to 5.46 ns after the clock at
# the slow corner, which leaves no time for a route across the core.
foreach inst [macros_of $block $bank_master] {
  set bank [bank_index [$inst getName]]
  set box  [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[um [$box yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $bank_strip}]
  } else {
    set y1 [expr {[um [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $bank_strip}]
  }
  set region_box(bank$bank) [list [um [$box xMin]] $y0 [um [$box xMax]] $y1]
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# acq fills the east of the channel between the two lower bank rows, so
# that it no longer straddles a bank (run R5: its CORDIC paths crossed
# bank 7 and missed by 3.8 ns).
set acq_y0 [expr {[lindex $region_box(bank7) 3] + $region_gap}]
set acq_y1 [expr {[lindex $region_box(bank5) 1] - $region_gap}]
set region_box(acq) [list $acq_x0 $acq_y0 $core_x1 $acq_y1]

# ----------------------------------------------------------------------------
# Regions and members
# ----------------------------------------------------------------------------
foreach name [lsort [array names region_box]] {
  set region_db($name) [odb::dbRegion_create $block $name]
  $region_db($name) setRegionType INCLUSIVE
  set region_group($name) [odb::dbGroup_create $region_db($name) $name]
  lassign $region_box($name) x0 y0 x1 y1
  odb::dbBox_create $region_db($name) \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set region_members($name) 0
  set region_area($name) 0.0
}

# Every cell takes the unit of the nearest named register, counted in nets
# of up to $region_fanout pins, so that the logic of acq goes with its
# registers. Bank strips hold registers only.
set region_unit {}
set region_queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    dict set region_unit $inst $top
    lappend region_queue $inst
  }
  if {[regexp {^u_xbar\.g_bank\[(\d)\]\.u_bank_port\.} $name -> bank]} {
    set region_target($inst) bank$bank
  } elseif {[regexp {^u_xbar\.bank_rdata\[(\d+)\]\$} $name -> bit]} {
    set region_target($inst) bank[expr {$bit / 64}]
  }
}

for {set head 0} {$head < [llength $region_queue]} {incr head} {
  set inst [lindex $region_queue $head]
  set top [dict get $region_unit $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $region_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $region_unit $neighbour] && ![[$neighbour getMaster] isBlock]} {
        dict set region_unit $neighbour $top
        lappend region_queue $neighbour
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[info exists region_target($inst)]} {
    set name $region_target($inst)
  } elseif {[dict exists $region_unit $inst] && [dict get $region_unit $inst] eq "u_acq"} {
    set name acq
  } else {
    continue
  }
  $region_group($name) addInst $inst
  incr region_members($name)
  set master [$inst getMaster]
  set region_area($name) [expr {$region_area($name) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach name [lsort [array names region_box]] {
  lassign $region_box($name) x0 y0 x1 y1
  puts [format "region %-6s %8.1f %8.1f %8.1f %8.1f %6d cells, %5.1f%% of its area" $name $x0 $y0 $x1 $y1 \
    $region_members($name) [expr {100.0 * $region_area($name) / (($x1 - $x0) * ($y1 - $y0))}]]
}
