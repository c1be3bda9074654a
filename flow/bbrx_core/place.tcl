# ============================================================================
# place.tcl  --  core partition placement, scan stitch and placed timing
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl

set out_dir $::env(OUT_DIR)

foreach lib [kit_libs slow_1p08V_125C] {
  read_liberty $lib
}
read_db $out_dir/floorplan.odb
read_wire_rc $platform_dir/setRC.tcl $wire_cap_scale
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $func_sdc
limit_data_slew $repair_max_slew

# ----------------------------------------------------------------------------
# Bank registers at their macro pins
# ----------------------------------------------------------------------------
# Each bank's request registers (address, data, mask, controls) sit at the
# macro input pins they drive, and its read registers at the A_DOUT pins
# they sample, one row outside the halo on the pin edge. Global placement
# spread them along the channel, so the hop from A_DOUT (5.46 ns of
# clock-to-data at slow) differed from bank to bank (run R9b: bank 5 missed
# by 0.256 ns). A register that serves several pins goes to their centre.
# They are fixed while global placement puts the rest around them: moved
# after it, they were dropped on placed cells and legalization pushed repair
# buffers aside (acq setup from -0.24 to -1.40 ns, run R10's first attempt).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_registers {}
foreach inst [expr {$bank_pin_registers ? [macros_of $block $bank_master] : {}}] {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {([$pin yMin] + [$pin yMax]) / 2 < $middle} {
      set y [expr {[$box yMin] - round(($macro_halo + $row_height) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set registers {}
      foreach load [net_loads $net] {
        if {[is_register [[[$load getInst] getMaster] getName]]} {
          lappend registers [$load getInst]
        }
      }
    } else {
      set driver [net_driver_iterm $net]
      set registers {}
      if {$driver ne "NULL" && [is_register [[[$driver getInst] getMaster] getName]]} {
        set registers [list [$driver getInst]]
      }
    }
    if {[llength $registers] == 1} {
      dict lappend pin_registers [lindex $registers 0] [list $x $y]
    }
  }
}
dict for {inst points} $pin_registers {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$sum_x / [llength $points] - $width / 2}] [expr {$sum_y / [llength $points]}]
  $inst setPlacementStatus FIRM
}
puts "bank registers at their macro pins: [dict size $pin_registers]"

# ----------------------------------------------------------------------------
# Seeded cells
# ----------------------------------------------------------------------------
# The named cells of the seed (placement_seed.py: registers, clock gates and
# the other cells that keep an RTL name) are fixed at their seeded
# locations while global placement puts the rest around them, and are free
# again for repair and legalisation. A small change of the RTL then keeps
# the layout that its seed came from, where a fresh global placement of the
# changed netlist moves whole units by a millimetre (runs/route_r15.rst).
set seeded {}
if {$place_seed ne ""} {
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
  set listed 0
  set absent 0
  set channel [open "|gzip -dc $place_seed"]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line " "] name master x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {NONE UNPLACED PLACED}} {
      incr absent
      continue
    }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend seeded $inst
  }
  close $channel
  set movable 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED}} {
      incr movable
    }
  }
  puts "placement seed $place_seed: [llength $seeded] of $listed cells seeded, $absent not in this netlist, $movable cells placed freely"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
if {$place_regions} {
  source flow/bbrx_core/regions.tcl
}
global_placement -density $place_density -pad_left 1 -pad_right 1 -skip_io

# The regions have done their work once the units are in place. They are
# removed before tie cells merge and repair edits the netlist, because the
# detailed placer crashes on a group that still names a removed cell.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
dict for {inst points} $pin_registers {
  $inst setPlacementStatus PLACED
}
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Host port registers beside their pins
# ----------------------------------------------------------------------------
# The host outputs are timed against the forwarded host_clk, so only the
# difference between their routes and that of host_clk counts. Each of these
# registers moves just inside its pin, where the routes are short and alike.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $pin_register_ports {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set inst [[net_driver_iterm [$bterm getNet]] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] - round($pin_register_inset * 1000)}]
  $inst setLocation $x $y
  puts "pin register [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# ----------------------------------------------------------------------------
# Shared tie cells and scan chains by location
# ----------------------------------------------------------------------------
share_tie_cells $tie_fanout $tie_column $tie_reach
source flow/bbrx_core/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and setup repair at the slow corner
# ----------------------------------------------------------------------------
# The scan enable is held by case analysis, which hides its net from repair;
# it is freed here so its tree to every SCE pin is buffered for slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# A second round without buffering after the buffer chains are gone: sizing,
# pin swaps and cloning recover most of what the chains cost.
remove_rebuffer_chains
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -sequence $setup_moves_late
remove_rebuffer_chains
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/placed.odb
write_def $out_dir/placed.def

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
source flow/common/checks.tcl
set failures 0
incr failures [check_macros_legal [ord::get_db_block]]
incr failures [check_supplies_connected [ord::get_db_block]]
incr failures [check_constraints_complete]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL power grid $net: $message"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/placed_hold.rpt
report_tns -digits 3 > $out_dir/placed_summary.rpt
report_wns -digits 3 >> $out_dir/placed_summary.rpt
report_worst_slack -max -digits 3 >> $out_dir/placed_summary.rpt
report_worst_slack -min -digits 3 >> $out_dir/placed_summary.rpt
report_design_area >> $out_dir/placed_summary.rpt
report_units $out_dir/placed_units.rpt
puts [exec cat $out_dir/placed_summary.rpt]

if {$failures > 0} {
  puts "PLACE FAIL: $failures check(s) failed"
  exit 1
}
puts "PLACE PASS"
