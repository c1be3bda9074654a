# ============================================================================
# trial_route.tcl  --  trial global route of a placed core
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

set out_dir $::env(OUT_DIR)

foreach lib [kit_libs slow_1p08V_125C] {
  read_liberty $lib
}
read_db $out_dir/placed.odb
read_wire_rc $platform_dir/setRC.tcl $wire_cap_scale
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
read_sdc $func_sdc
limit_data_slew $repair_max_slew

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Ten rounds and no repair, with the clocks still ideal: enough to compare
# placements by congestion and routed wire, in a quarter of the stage's time.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $out_dir/trial_congestion.rpt
file delete -force $report
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $report

# ----------------------------------------------------------------------------
# Timing and map
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 3 > $out_dir/trial_setup.rpt
report_tns -digits 3 > $out_dir/trial_summary.rpt
report_wns -digits 3 >> $out_dir/trial_summary.rpt
puts [exec cat $out_dir/trial_summary.rpt]

# With TRIAL_REPAIR=1 slew, capacitance and setup are repaired on the
# route's estimates, as the global route stage does, without routing again.
if {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR)} {
  set_dont_use $dont_use_cells
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves_late
  report_checks -path_delay max -group_path_count 20 -digits 3 > $out_dir/trial_repaired_setup.rpt
  report_tns -digits 3 > $out_dir/trial_repaired_summary.rpt
  report_wns -digits 3 >> $out_dir/trial_repaired_summary.rpt
  puts [exec cat $out_dir/trial_repaired_summary.rpt]
}

set ::env(REPORT) [expr {[file exists $report] ? $report : "$report.none"}]
set ::env(DEF) $out_dir/placed.def
set ::env(PNG) $out_dir/trial_congestion.png
puts [exec -ignorestderr klayout -zz -r scripts/congestion_png.py]
