# ============================================================================
# regions.tcl  --  placement regions for every unit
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
# Macro rows
# ----------------------------------------------------------------------------
foreach inst [macros_of $block $bank_master] {
  set bank [bank_index [$inst getName]]
  set box  [$inst getBBox]
  set bank_box($bank) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set survivor_x0 $core_x1
set survivor_x1 $core_x0
set survivor_y1 $core_y0
foreach inst [macros_of $block $survivor_master] {
  set box [$inst getBBox]
  set survivor_x0 [expr {min($survivor_x0, [um [$box xMin]])}]
  set survivor_x1 [expr {max($survivor_x1, [um [$box xMax]])}]
  set survivor_y1 [expr {max($survivor_y1, [um [$box yMax]])}]
}

set west_x1    [expr {[lindex $bank_box(0) 2] + $macro_halo}]
set east_x0    [expr {[lindex $bank_box(1) 0] - $macro_halo}]
set north_y0   [expr {[lindex $bank_box(0) 3] + $macro_halo}]
set channel_a0 [expr {max([lindex $bank_box(2) 3], [lindex $bank_box(3) 3]) + $macro_halo + $bank_strip + $region_gap}]
set channel_a1 [expr {min([lindex $bank_box(0) 1], [lindex $bank_box(1) 1]) - $macro_halo - $bank_strip - $region_gap}]
set channel_b0 [expr {max([lindex $bank_box(6) 3], [lindex $bank_box(7) 3]) + $macro_halo + $bank_strip + $region_gap}]
set channel_b1 [expr {min([lindex $bank_box(4) 1], [lindex $bank_box(5) 1]) - $macro_halo - $bank_strip - $region_gap}]

# ----------------------------------------------------------------------------
# Bank port strips
# ----------------------------------------------------------------------------
# Each bank's request and read-data registers stand in a strip along the
# macro's pin edge: the read data arrives 5.15 to 5.46 ns after the clock at
# the slow corner, which leaves no time for a route across the core.
foreach inst [expr {$bank_strips ? [macros_of $block $bank_master] : {}}] {
  set bank [bank_index [$inst getName]]
  lassign $bank_box($bank) x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    set region_box(bank$bank) [list $x0 [expr {$y1 + $macro_halo}] $x1 [expr {$y1 + $macro_halo + $bank_strip}]]
  } else {
    set region_box(bank$bank) [list $x0 [expr {$y0 - $macro_halo - $bank_strip}] $x1 [expr {$y0 - $macro_halo}]]
  }
}

# ----------------------------------------------------------------------------
# Unit areas
# ----------------------------------------------------------------------------
# Each area is one rectangle free of macros, since the global placer treats
# a region as its bounding box and counts no macro inside it.
set unit_box(north_west) [list $core_x0 $north_y0 $north_split $core_y1]
set unit_box(north_east) [list [expr {$north_split + $region_gap}] $north_y0 $core_x1 $core_y1]
set unit_box(a_west)     [list $core_x0 $channel_a0 [expr {$west_x1 - $macro_halo}] $channel_a1]
set unit_box(a_east)     [list [expr {$east_x0 + $macro_halo}] $channel_a0 $core_x1 $channel_a1]
set unit_box(a_central)  [list $west_x1 $channel_a0 $east_x0 [expr {$north_y0 - $region_gap}]]
set unit_box(hub)        [list $west_x1 [expr {$channel_b1 + $region_gap}] $east_x0 [expr {$channel_a0 - $region_gap}]]
set unit_box(b_band)     [list $core_x0 $channel_b0 $core_x1 $channel_b1]
set unit_box(north)      [list $core_x0 $north_y0 $core_x1 $core_y1]
set unit_box(a_band)     [list $core_x0 $channel_a0 $core_x1 $channel_a1]
set unit_box(south_west) [list $core_x0 $core_y0 [expr {$survivor_x0 - $macro_halo - $region_gap}] \
                           [expr {[lindex $bank_box(6) 1] - $macro_halo}]]
set unit_box(south_east) [list [expr {$survivor_x1 + $macro_halo + $region_gap}] $core_y0 $core_x1 \
                           [expr {[lindex $bank_box(7) 1] - $macro_halo}]]
set unit_box(south)      [list [expr {$survivor_x0 - $macro_halo}] [expr {$survivor_y1 + $macro_halo}] \
                           [expr {$survivor_x1 + $macro_halo}] [expr {[lindex $bank_box(6) 1] - $macro_halo}]]

foreach {area units} $unit_regions {
  set region_box($area) $unit_box($area)
  foreach unit $units {
    set unit_area($unit) $area
  }
}

# ----------------------------------------------------------------------------
# Regions and members
# ----------------------------------------------------------------------------
foreach name [lsort [array names region_box]] {
  set region_db($name) [odb::dbRegion_create $block $name]
  $region_db($name) setRegionType INCLUSIVE
  set region_group($name) [odb::dbGroup_create $region_db($name) $name]
  set region_size($name) 0.0
  foreach {x0 y0 x1 y1} $region_box($name) {
    odb::dbBox_create $region_db($name) \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set region_size($name) [expr {$region_size($name) + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set region_members($name) 0
  set region_area($name) 0.0
}

# Every cell takes the label of the nearest named register, counted in nets
# of up to $region_fanout pins. Bank port registers stay in their strips
# without taking logic along, so the launch select and the return mux go to
# the hub. The cells that drive a macro pin (tie-offs, mask fan-out) go with
# the macro.
set region_label {}
set region_queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] eq $bank_master} {
      set label bank[bank_index $name]
    } else {
      regexp {^(u_[a-z_]+)\.} $name -> label
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set driver [net_driver_iterm $net]
      if {$driver ne "NULL" && ![dict exists $region_label [$driver getInst]]} {
        dict set region_label [$driver getInst] $label
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_xbar\.g_bank\[(\d)\]\.u_bank_port\.} $name -> bank]} {
    dict set region_label $inst bank$bank
  } elseif {[regexp {^u_xbar\.bank_rdata\[(\d+)\]\$} $name -> bit]} {
    dict set region_label $inst bank[expr {$bit / 64}]
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top] && ![dict exists $region_label $inst]} {
    dict set region_label $inst $top
    lappend region_queue $inst
  }
}

proc label_neighbours {inst max_pins} {
  upvar region_label region_label region_queue region_queue
  set label [dict get $region_label $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![dict exists $region_label $neighbour] && ![[$neighbour getMaster] isBlock]} {
        dict set region_label $neighbour $label
        lappend region_queue $neighbour
      }
    }
  }
}

for {set head 0} {$head < [llength $region_queue]} {incr head} {
  label_neighbours [lindex $region_queue $head] $region_fanout
}

# Cells reached only through wide nets (reset and enable trees) follow any
# labelled neighbour, since a cell outside every region is kept out of them.
set region_queue [dict keys $region_label]
for {set head 0} {$head < [llength $region_queue]} {incr head} {
  label_neighbours [lindex $region_queue $head] 1000000
}

set free_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $region_label $inst]} {
    incr free_cells
    continue
  }
  set label [dict get $region_label $inst]
  if {[string match bank* $label] && $bank_strips} {
    set name $label
  } elseif {[info exists unit_area($label)]} {
    set name $unit_area($label)
  } else {
    incr free_cells
    continue
  }
  $region_group($name) addInst $inst
  incr region_members($name)
  set master [$inst getMaster]
  set region_area($name) [expr {$region_area($name) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach name [lsort [array names region_box]] {
  puts [format "region %-10s %10.0f um2 %6d cells, %5.1f%% of its area" $name $region_size($name) \
    $region_members($name) [expr {100.0 * $region_area($name) / $region_size($name)}]]
}
puts "cells outside every region: $free_cells"
