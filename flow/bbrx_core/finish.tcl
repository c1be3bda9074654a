# ============================================================================
# finish.tcl  --  core partition fill, final database and extracted timing
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl

set out_dir $::env(OUT_DIR)

read_corners $repair_corners
# The ECO's database, or the detailed route's when FINISH_FROM=route.
set source [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco"}]
read_db $out_dir/$source.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next
# to some neighbours.
filler_placement $filler_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v

set failures 0
incr failures [check_supplies_connected $block]
incr failures [check_clock_fanout $block $clock_max_fanout]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL power grid $net: $message"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction with the rule file of the kit's own flow, which is nominal
# only. Its capacitance is scaled by 1.12 for the slow corner and 0.88 for
# the fast one, as sign-off derives its maximum and minimum RC from it. The
# kit's minimum and maximum rule files from Magic gave 2.4 to 3.7 times its
# capacitance (run F1), so they are not used.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
write_corner_spefs $out_dir/final $rc_scale
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing $out_dir final
report_clock_skew -digits 3 >> $out_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/final_summary.rpt
report_cell_usage

if {$failures > 0} {
  puts "FINISH FAIL: $failures check(s) failed"
  exit 1
}
puts "FINISH PASS"
