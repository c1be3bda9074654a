# ============================================================================
# eco.tcl  --  core partition timing ECO on the routed database
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl

set out_dir $::env(OUT_DIR)

read_corners $repair_corners
read_db $out_dir/route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extracted in a session of its own: extraction drops the router's patches
# from the database in memory, and the router then stops on the bent wires
# left at the pins (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route_$corner.spef
}
report_stage_timing $out_dir eco_before

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Each instance's master, place and status, and each net's pins, are noted
# first, so that only the nets whose pins change, move or resize are routed
# again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before {}
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set status $name [$inst getPlacementStatus]
}
set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# The incremental route takes the existing wires as blockages, so the
# changed nets are given the free tracks as they are, without the capacity
# reductions of global route. They are set before the route starts, where
# the router sets up its capacity.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Tie cells at the macros (repair.tcl)
# ----------------------------------------------------------------------------
puts "eco: [split_macro_ties $block $macro_tie_pins eco] tie cells added at the macros"
puts "eco: [remove_unloaded_ties $block] tie cells without loads removed"

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, then setup by sizing, then hold buffers
# ----------------------------------------------------------------------------
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -sequence $eco_setup_moves
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_pct \
  -max_utilization $hold_utilization

# Hold buffers load the launching side of short paths that also end long
# ones (run R9E: setup from -0.256 to -0.840 ns in acq), so setup is sized
# once more.
repair_timing -setup -setup_margin $setup_margin -sequence $eco_setup_moves

# Unchanged cells are locked while the new and resized ones are legalized,
# then given back their status.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $status $name] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED" &&
      [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets to route again"
report_stage_timing $out_dir eco_repaired

# The global router destroys the wires of the nets it routes again and
# frees their tracks. Wires destroyed before it ends stay counted as
# blockages, and the changed nets were then led over the banks on Metal4
# (run R5 ECO trial: overflow 716 on Metal4).
#
# The incremental route must accept overflow. Otherwise it rips up every net
# that crosses an overflowing gcell and destroys its detailed wires as well,
# and the detailed router is left with a large share of the design to route
# again between fixed neighbours (run R5 ECO trial: 4,112 unchanged nets).
global_route -end_incremental -allow_congestion -verbose

# changed nets that the global router kept, with their guides
set kept 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr kept
  }
}
puts "eco: $kept changed nets kept their guides"

set unrouted 0
set beyond 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" ||
      [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr unrouted
  if {![dict exists $touched [$net getName]]} {
    incr beyond
  }
}
puts "eco: $unrouted nets for detailed route, $beyond of them unchanged"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, antennas
# ----------------------------------------------------------------------------
# Markers are also written every fourth pass (eco_drc.rpt-N.rpt), so that
# the place of a route that stalls can be seen while it still runs.
set drc_file $out_dir/eco_drc.rpt
set route_options [list -output_drc $drc_file -drc_report_iter_step 4 \
  -droute_end_iter $detail_rounds -verbose 1]
set route_start [clock seconds]
detailed_route {*}$route_options

set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/eco_antennas.rpt
global_connect
write_db $out_dir/eco.odb

set markers 0
if {[file exists $drc_file]} {
  set markers [llength [regexp -all -inline -line {^violation type:} [exec cat $drc_file]]]
}
set antennas [check_antennas]
set minutes [expr {([clock seconds] - $route_start) / 60}]
puts "eco route: $markers DRC marker(s), $antennas antenna net(s), $round repair round(s), $minutes min"

if {$markers > 0 || $antennas > 0} {
  puts "ECO FAIL: $markers DRC marker(s) in $drc_file, $antennas antenna net(s)"
  exit 1
}
puts "ECO PASS"
