# ============================================================================
# flat_timing.tcl  --  chip and core timed flat at one corner
# ============================================================================
source flow/common/kit.tcl
source scripts/annotation.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set failures 0
proc fail {message} {
  global failures
  puts "FLAT TIMING FAIL $message"
  incr failures
}

set corner [env_or CORNER slow]
set mode   [env_or MODE func]

# PLACED=1 allows a level without SPEF and keeps clocks ideal. Its figures
# are estimates, so the verdict never passes.
set placed [env_or PLACED 0]
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corners $corner]} {
  puts "FLAT TIMING FAIL corner $corner is none of [dict keys $corners]"
  exit 1
}
# Each level's final netlist and its own extraction, scaled to the corner
# as the flow writes it (final.spef is the nominal extraction).
set full         [dict get $corners $corner]
set suffix       [dict get {slow _slow typ "" fast _fast} $corner]
set core_dir     [env_or CORE_DIR build/bbrx_core]
set chip_dir     [env_or CHIP_DIR build/bbrx_chip]
set core_netlist [env_or CORE_NETLIST $core_dir/final.v]
set core_spef    [env_or CORE_SPEF $core_dir/final$suffix.spef]
set chip_netlist [env_or CHIP_NETLIST $chip_dir/final.v]
set chip_spef    [env_or CHIP_SPEF $chip_dir/final$suffix.spef]
set sdc          constraints/bbrx_chip.$mode.sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach path [list $core_netlist $chip_netlist $sdc] {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL missing input $path"
    exit 1
  }
}
foreach path [list $core_spef $chip_spef] {
  if {$path eq "" || ![file exists $path]} {
    if {$placed} {
      puts "estimate: no parasitics from $path"
    } else {
      puts "FLAT TIMING FAIL missing input $path"
      exit 1
    }
  }
}

foreach lib [kit_libs $full 1] {
  read_liberty $lib
}
read_levels $core_netlist $core_spef $chip_netlist $chip_spef
if {[file exists $core_spef] || [file exists $chip_spef]} {
  set missing [unannotated_flat]
  puts "[llength $missing] loaded drivers without parasitics"
  if {[llength $missing] > 0 && !$placed} {
    fail "[llength $missing] loaded drivers have no parasitics, [lindex $missing 0] first"
  }
}

# after the tree, the SDC's port budgets count from the mean clock arrival
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $sdc
# crossings inside the core, which the chip's own SDC leaves to its views
if {$mode eq "func"} {
  read_sdc constraints/bbrx_chip.flat.sdc
} else {
  read_sdc constraints/bbrx_chip.flat_scan.sdc
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
set figures {}
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  lappend figures $check $worst $total $count
  puts [format "%-5s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns  %6d violating endpoints" $mode $corner $check $worst $total $count]
  if {$worst < 0} {
    fail [format "%s slack %.3f ns at %s" $check $worst $corner]
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3

set verdict [expr {$placed ? "FLAT TIMING ESTIMATE" : "FLAT TIMING"}]
if {$placed} {
  puts "$verdict FAIL: placed or unextracted levels give no sign-off figure"
  exit 1
}
if {$failures > 0} {
  puts "$verdict FAIL ($failures)"
  exit 1
}
puts "$verdict PASS"
