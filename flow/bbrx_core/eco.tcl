# ============================================================================
# eco.tcl  --  core partition timing ECO on the routed database
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl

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
# Repair by sizing, then hold buffers
# ----------------------------------------------------------------------------
# Every instance's master and place are noted first, so that the nets of
# the cells that repair changes, moves or adds are the only ones rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence $eco_setup_moves
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_pct \
  -max_utilization $hold_utilization
detailed_placement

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, antennas
# ----------------------------------------------------------------------------
set drc_file $out_dir/eco_drc.rpt
set route_options [list -output_drc $drc_file -droute_end_iter $detail_rounds -verbose 1]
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
puts "eco route: $markers DRC marker(s), $antennas antenna net(s)"
if {$markers > 0 || $antennas > 0} {
  puts "ECO FAIL: $markers DRC marker(s) in $drc_file, $antennas antenna net(s)"
  exit 1
}
puts "ECO PASS"
