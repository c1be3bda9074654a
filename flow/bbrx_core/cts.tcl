# ============================================================================
# cts.tcl  --  core partition clock trees and hold repair
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/clock_split.tcl
source flow/common/clock_balance.tcl
source flow/common/clock_gate_split.tcl
source flow/common/repair.tcl

set out_dir $::env(OUT_DIR)

read_corners $repair_corners
read_db $out_dir/placed.odb
read_wire_rc $platform_dir/setRC.tcl $wire_cap_scale
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells
read_sdc $func_sdc
limit_data_slew $repair_max_slew

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# Each SRAM's clock pin is taken off its net before the tree is built and
# put back on the output of the cell that drove it (the bank's clock gate),
# which is the root of that bank's subtree. The macro is then clocked about
# one subtree ahead of the request and read registers beside it: the read
# hop (5.46 ns clock-to-data at slow) gains that time, and so does the hold
# check at the macro's data and mask pins, which needs up to 1.05 ns.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver_iterm [$iterm getNet]]
    if {$driver eq "NULL"} {
      error "macro clock [$inst getName]/$pin_name has no driving cell"
    }
    lappend macro_clocks $iterm $driver
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# ----------------------------------------------------------------------------
# Clock gates beside their loads
# ----------------------------------------------------------------------------
# Global placement leaves a gate near its enable logic, so the tree builder
# gave each gated clock a tree of its own across the unit (run R9b: acq's
# settle clock, 7 levels below the gate, launched 0.5 ns ahead of the
# registers it feeds). Each gate moves to the centre of its loads, so that
# its subtree stays local and the gate is a leaf of the main tree.
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
if {$clock_gate_sides} {
  # a gate whose loads lie on both sides of a bank pair gets a copy for
  # each side (clock_gate_split.tcl)
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu) + 5.0}] [expr {[$core_box yMin] / double($dbu) + 5.0}] \
                 [expr {[$core_box xMax] / double($dbu) - 5.0}] [expr {[$core_box yMax] / double($dbu) - 5.0}]]
  lassign [split_clock_gates $block [macro_obstacles $block 10.0 30.0] $core $clock_gate_side_loads] split copies gates_moved
  puts "clock gates split by side: $split, copies added: $copies"
}
foreach inst [expr {$clock_gate_sides ? {} : [$block getInsts]}] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [net_loads [$output getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [iterm_location $iterm $dbu] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $loads] * $dbu)}]
  set y [expr {round($sum_y / [llength $loads] * $dbu)}]
  $inst setLocation $x $y
  incr gates_moved
}
puts "clock gates moved to their loads: $gates_moved"
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees: clk, fe_clk and spi_sck
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters are
# at most 8 sinks and the trunk is rebuffered every 100 um. Clock nets get
# no wider spacing rule: under congestion the global router drops such
# rules one net at a time and restarts its overflow loop after each, which
# held a first global route of this core for over an hour.
repair_clock_inverters
clock_tree_synthesis \
  -apply_ndr none \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -distance_between_buffers $cts_buffer_spacing \
  -repair_clock_nets

# The gates lie up to 900 um from their macro's clock pin, too far for a
# gate to drive, so each gate feeds its macro pins through one buffer of its
# own, placed beside the gate.
set macro_groups {}
set macro_obstacle_boxes [macro_obstacles $block 10.0 30.0]
foreach {iterm driver} $macro_clocks {
  if {$clock_gate_sides} {
    # the gate copy on the macro pin's side of the bank pairs, nearest first
    lassign [iterm_location $iterm $dbu] px py
    set best ""
    set best_distance 0.0
    set gate [$driver getInst]
    set candidates [list $gate]
    for {set index 1} {[$block findInst "[$gate getName]_side$index"] ne "NULL"} {incr index} {
      lappend candidates [$block findInst "[$gate getName]_side$index"]
    }
    foreach candidate $candidates {
      lassign [iterm_location [$candidate findITerm GCLK] $dbu] gx gy
      set distance [expr {abs($gx - $px) + abs($gy - $py)}]
      set clear [path_is_clear [list $gx $gy $px $py] $macro_obstacle_boxes]
      set distance [expr {$clear ? $distance : $distance + 1e6}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set driver [$best findITerm GCLK]
  }
  $iterm connect [$driver getNet]
  dict lappend macro_groups $driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set dbu [$block getDbUnitsPerMicron]
dict for {driver pins} $macro_groups {
  set box [[$driver getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set loads {}
  foreach name $pins {
    lappend loads [get_pins $name]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location $location \
    -buffer_name macro_clock_buffer -net_name macro_clock
}
repair_clock_nets

# The tree builder can leave a net above the kit's fanout limit (run R5: a
# root net under a decoder clock gate with 16 loads). Its loads are split
# into groups by position, each behind a buffer at the group's centre.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach port [clock_ports] {
  foreach {net depth} [clock_tree_nets $block $port] {
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_max_fanout} {
      continue
    }
    set ordered {}
    foreach iterm $loads {
      lassign [iterm_location $iterm $dbu] x y
      lappend ordered [list [expr {$x * $dbu}] [expr {$y * $dbu}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set ordered [lsort -real -index 0 $ordered]
    set groups [expr {int(ceil(double([llength $ordered]) / $clock_max_fanout))}]
    set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load x y name
        lappend pins [get_pins $name]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -location $location \
        -buffer_name clock_split_buffer -net_name clock_split
    }
    puts "clock net [$net getName] split: [llength $loads] loads in $groups groups"
    incr split
  }
}
puts "clock nets split for fanout: $split"

# With CLOCK_SPLIT=slow (trial) the tree is left as built here, and only
# leaves over the slew limit are split below, before the padding: splits
# after the build unbalance the tree (runs/clock_trial.rst, section 2).
if {!$clock_split_slow_only} {
  split_long_clock_nets $block $macro_clock_buffer $clock_leaf_span $clock_group_span $clock_repeat
}

# ----------------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------------
# The tree's first buffer lies at the centre of its sinks, up to 1 mm from
# the pin (run R9b: spi_sck drove 0.534 pF, so the chip's pad missed its
# slew and load limits and the SPI hold checks at the chip moved). Each
# clock input now drives one buffer beside its pin, which drives the wire.
foreach port [clock_ports] {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set loads [net_loads [$bterm getNet]]
  set far 0
  foreach iterm $loads {
    lassign [iterm_location $iterm $dbu] x y
    if {abs($x - $px) + abs($y - $py) > $clock_pin_reach} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set core_box [$block getCoreArea]
  set x [expr {min(max($px, [$core_box xMin] / double($dbu) + 5.0), [$core_box xMax] / double($dbu) - 5.0)}]
  set y [expr {min(max($py, [$core_box yMin] / double($dbu) + 5.0), [$core_box yMax] / double($dbu) - 5.0)}]
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_pin_buffer -net_name ${port}_root
  puts "clock pin $port: root buffer at $x $y"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, so the
# SDC is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
limit_data_slew $repair_max_slew
set_propagated_clock [all_clocks]
if {$clock_split_slow_only} {
  # leaves whose few sinks the builder spread over hundreds of um are still
  # split, and only those whose sink slew is over the limit, before the
  # padding sees them. Each group gets its buffer and no repeaters: the
  # buffer restores the slew, and repeaters would only make those
  # registers late (trial: 0.15 ns over the rest).
  estimate_parasitics -placement
  set slow [slow_clock_nets $block $clock_split_slew]
  puts "clock nets with sink slew over $clock_split_slew ns: [llength $slow]"
  if {[llength $slow] > 0} {
    split_long_clock_nets $block $macro_clock_buffer $clock_leaf_span $clock_group_span 1e6 $slow
  }
}
if {$clock_balance} {
  set padded [balance_clock_tree $block clk $clock_balance_quantile $clock_balance_step \
    $clock_balance_slack $clock_balance_limit $clock_macro_lead $clock_balance_rounds]
  puts "clock balance: $padded buffers in all"
}
estimate_parasitics -placement
report_stage_timing $out_dir cts_built

# ----------------------------------------------------------------------------
# Slew and capacitance, then setup repair without new buffers, then hold
# repair at both corners
# ----------------------------------------------------------------------------
# Clock gates hang on the tree near its root, away from their enable logic:
# in run CTS2 one enable net of 0.17 pF had 3.2 ns of slew against the
# Liberty limit of 2.5 ns and missed the gating check by 1.06 ns.
puts "macro ties: [split_macro_ties $block $macro_tie_pins macro_tie] tie cells added at the macros"
puts "macro ties: [remove_unloaded_ties $block] tie cells without loads removed"
# the tie cells were made in the database: estimates are made again for them
estimate_parasitics -placement
# scan_en is freed for repair, so its tree is buffered to every SCE pin
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -sequence $setup_moves_late

# The scan enable is freed for hold repair so shift paths get padded too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct -max_utilization $hold_utilization
set_case_analysis 0 [get_ports scan_en]
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
set failures 0
incr failures [check_supplies_connected $block]
incr failures [check_clock_fanout $block $clock_max_fanout]

estimate_parasitics -placement
report_stage_timing $out_dir cts
report_clock_skew -digits 3 >> $out_dir/cts_summary.rpt
report_cell_usage

if {$failures > 0} {
  puts "CTS FAIL: $failures check(s) failed"
  exit 1
}
puts "CTS PASS"
