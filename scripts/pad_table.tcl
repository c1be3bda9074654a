# ============================================================================
# pad_table.tcl  --  pad, bond pad and package lead table of the chip
# ============================================================================
# Usage: ODB=build/bbrx_chip/final.odb TABLE=pads.csv RUN=R9b openroad -exit scripts/pad_table.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "PAD TABLE FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [format "%.2f" [expr {double($value) / $dbu}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------
# The previous board's order of the north row from the northwest corner.
set board_order {fe_clk fe_frame fe_tag[2] fe_tag[1] fe_tag[0]}
for {set bit 9} {$bit >= 0} {incr bit -1} {
  lappend board_order "fe_data\[$bit\]"
}
lappend board_order IOVDD IOVSS host_clk
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend board_order "host_data\[$bit\]"
}
lappend board_order host_valid host_last host_error host_ready

set pad_count    64
set supply_count {VDD 6 VSS 6 IOVDD 4 IOVSS 4}

# Leads count counterclockwise seen from the top, and the die's north edge
# faces leads 1 to 32. The north row's east end takes lead 3, so the two
# pads before it counterclockwise fill leads 1 and 2.
set north_east_lead 3

# ----------------------------------------------------------------------------
# Pads, their bond pads and signals
# ----------------------------------------------------------------------------
proc edge_of {x y} {
  global die
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

set pads {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match "sg13g2_IOPad*" $cell]} {
    continue
  }
  set name [$inst getName]
  lassign [center [$inst getBBox]] x y
  set side [edge_of $x $y]

  set bond [$block findInst "IO_BOND_$name"]
  if {$bond eq "NULL"} {
    fail "pad $name has no bond pad"
    continue
  }
  lassign [center [$bond getBBox]] bond_x bond_y
  set along [expr {$side in {north south} ? abs($bond_x - $x) : abs($bond_y - $y)}]
  if {$along > 5 * $dbu || [edge_of $bond_x $bond_y] ne $side} {
    fail "bond pad of $name is not in front of its pad"
  }

  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    fail "bond pad of $name is on no net"
    continue
  }
  set signal [$net getName]
  if {[$net getSigType] eq "SIGNAL" && [$block findBTerm $signal] eq "NULL"} {
    fail "pad $name carries $signal, which is no chip port"
  }
  lappend pads [dict create name $name cell $cell side $side x $x y $y bond_x $bond_x bond_y $bond_y signal $signal]
}

if {[llength $pads] != $pad_count} {
  fail "[llength $pads] pads with bond pads, not $pad_count"
}

# ----------------------------------------------------------------------------
# Counts of supply pads and signal ports
# ----------------------------------------------------------------------------
set seen {}
foreach pad $pads {
  dict incr seen [dict get $pad signal]
}
dict for {net count} $supply_count {
  set found [expr {[dict exists $seen $net] ? [dict get $seen $net] : 0}]
  if {$found != $count} {
    fail "$found $net pads, not $count"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  set found [expr {[dict exists $seen $port] ? [dict get $seen $port] : 0}]
  if {$found != 1} {
    fail "port $port is on $found pads"
  }
}

# ----------------------------------------------------------------------------
# Ring order and north row
# ----------------------------------------------------------------------------
# Counterclockwise from the north row's east end: north east to west, west
# north to south, south west to east, east south to north.
proc ring_key {pad} {
  global die
  set x [dict get $pad x]
  set y [dict get $pad y]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  switch [dict get $pad side] {
    north { return [expr {[$die xMax] - $x}] }
    west  { return [expr {$width + [$die yMax] - $y}] }
    south { return [expr {$width + $height + $x - [$die xMin]}] }
    east  { return [expr {2 * $width + $height + $y - [$die yMin]}] }
  }
}

proc compare_ring {a b} {
  return [expr {[ring_key $a] < [ring_key $b] ? -1 : [ring_key $a] > [ring_key $b] ? 1 : 0}]
}
set ring [lsort -command compare_ring $pads]

set north {}
foreach pad $ring {
  if {[dict get $pad side] eq "north"} {
    set north [linsert $north 0 [dict get $pad signal]]
  }
}
if {$north ne $board_order} {
  for {set index 0} {$index < [llength $board_order]} {incr index} {
    if {[lindex $north $index] ne [lindex $board_order $index]} {
      break
    }
  }
  fail "north row differs from the board order at pad [expr {$index + 1}] from the northwest corner:\
    [lindex $north $index] where the board has [lindex $board_order $index]"
  puts "  north row:   $north"
  puts "  board order: $board_order"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "PAD TABLE CHECK FAIL: $failures failures, no table written"
  exit 1
}

set rows {}
set index 0
foreach pad $ring {
  set lead [expr {($index + $north_east_lead - 1) % $pad_count + 1}]
  dict set pad lead $lead
  lappend rows $pad
  incr index
}
set rows [lsort -command {apply {{a b} {expr {[dict get $a lead] - [dict get $b lead]}}}} $rows]

set file [open $::env(TABLE) w]
puts $file "# generated by scripts/pad_table.tcl (make pad-table) from $::env(ODB), run $::env(RUN)"
puts $file "lead,signal,side,pad,cell,from_northwest_x_um,from_northwest_y_um,bond_x_um,bond_y_um"
foreach pad $rows {
  set from_west  [um [expr {[dict get $pad x] - [$die xMin]}]]
  set from_north [um [expr {[$die yMax] - [dict get $pad y]}]]
  puts $file [join [list [dict get $pad lead] [dict get $pad signal] [dict get $pad side] [dict get $pad name] \
    [dict get $pad cell] $from_west $from_north [um [dict get $pad bond_x]] [um [dict get $pad bond_y]]] ,]
}
close $file

set first [lindex $board_order 0]
set last  [lindex $board_order end]
foreach pad $rows {
  set by_signal([dict get $pad signal]) [dict get $pad lead]
}
puts "pads: [llength $pads], north row in board order on leads $by_signal($last) to $by_signal($first)"
puts "PAD TABLE CHECK PASS: $::env(TABLE)"
