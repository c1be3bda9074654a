# ============================================================================
# eco.tcl  --  core partition timing ECO on the routed database
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source flow/common/clock_split.tcl
source flow/common/clock_gate_split.tcl
source flow/common/clock_sides.tcl

set out_dir $::env(OUT_DIR)

# Three passes. The full pass (ECO_PASS=full, the default) repairs the
# detailed route (route.odb into eco.odb). The hold pass (ECO_PASS=hold)
# reads the full pass's database with that database's own extraction, moves
# buffers that lie off their way, sizes setup and the clock buffers of
# macros that start missing paths, and repairs hold (eco.odb into
# eco_hold.odb): the full pass left a scan
# hop at -0.006 ns of hold on the flow's extraction of its result while it
# read +0.050 ns in its own session (run R12I,
# u_vit.u_trace.trace_column[31] into u_host_tx.end_hw[18] SCD at fast).
# The clock pass (ECO_PASS=clock) reads the hold pass's database with its
# own extraction, builds again each gated subtree that crosses a bank pair
# (clock_sides.tcl), and then takes the hold pass's steps (eco_hold.odb
# into eco_clock.odb).
# The clock pass judges hold on placement estimates for the clock nets it
# builds, which read the moved groups later than their routes do (run R16:
# a bank 6 read register moved onto its gate's copy launched a scan hop
# into u_xbar.bank_rdata[394] at -0.298 ns of hold at fast on the finished
# database, which the pass's session had put above its margin), so a last
# hold pass (ECO_PASS=clock_hold) reads the clock pass's database with its
# own extraction (eco_clock.odb into eco_clock_hold.odb) and judges hold at
# both corners in up to eco_clock_hold_rounds rounds.
set pass   [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "full"}]
if {![dict exists {full {} hold {} clock {} clock_hold {}} $pass]} {
  puts "ECO FAIL: ECO_PASS $pass is not full, hold, clock or clock_hold"
  exit 1
}
set source [dict get {full route hold eco clock eco_hold clock_hold eco_clock} $pass]
set target [dict get {full eco hold eco_hold clock eco_clock clock_hold eco_clock_hold} $pass]
set full   [expr {$pass eq "full"}]

read_corners $repair_corners
read_db $out_dir/$source.odb
read_wire_rc $platform_dir/setRC.tcl $wire_cap_scale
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
#
# Every net is first given its placement estimate, and the extraction then
# replaces the estimate on the nets it holds. The nets that the ECO splits,
# creates or reconnects lose their extracted parasitics and are estimated
# again as they change. Without the estimate they had none, and repair sized
# their drivers against pin loads alone (run R12E: a sg13g2_buf_1 inserted
# into acq's datapath took setup from -0.342 to -0.615 ns at sign-off).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${source}_$corner.spef
}

# Port budgets count from a register at the mean clock arrival, which the
# SDC picks as it is read: read before the parasitics, it took one 0.35 ns
# above the extracted mean (run R11's irq met by 0.185 ns here and missed
# by 0.165 ns at sign-off). The SDC is read again on the extraction.
read_sdc $func_sdc
report_stage_timing $out_dir ${target}_before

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
set start_cells {}
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation]]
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

set dbu [$block getDbUnitsPerMicron]
proc read_extraction {out_dir} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/${::source}_$corner.spef
  }
}

# setup misses outside host_clk, whose outputs this two-corner session
# reads low (section Output port registers, doc/flow.rst 3.5)
proc setup_misses {} {
  set count 0
  set worst 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [get_full_name $clock] eq "host_clk"} {
      continue
    }
    incr count
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format "%d endpoints, worst %.3f ns" $count $worst]
}

# ----------------------------------------------------------------------------
# Clock pass: gated subtrees for each side of a bank pair
# ----------------------------------------------------------------------------
if {$pass eq "clock"} {
  set side_obstacles [macro_obstacles $block 10.0 30.0]
  set side_core_box [$block getCoreArea]
  set side_core [list [expr {[$side_core_box xMin] / double($dbu) + 5.0}] [expr {[$side_core_box yMin] / double($dbu) + 5.0}] \
                      [expr {[$side_core_box xMax] / double($dbu) - 5.0}] [expr {[$side_core_box yMax] / double($dbu) - 5.0}]]
  set retapped [retap_ungated_detours $block $side_obstacles clk $clock_side_tap_reach $clock_side_tap_cost \
    $clock_max_fanout $clock_side_detour]
  puts "eco: $retapped ungated leaves led round the macros take their clock on their own side"
  set rebuilt [rebuild_gate_sides $block $side_obstacles $side_core $macro_clock_pins [dict create \
    port clk min_loads $clock_side_min_loads min_spread $clock_side_spread \
    tap_reach $clock_side_tap_reach tap_cost $clock_side_tap_cost max_fanout $clock_max_fanout \
    leaf_master $clock_side_leaf trunk_master $clock_side_trunk leaf_span $clock_group_span \
    pad_rounds $clock_side_pad_rounds pad_step $clock_side_pad_step pad_round_up $clock_side_pad_round_up \
    pad_limit $clock_side_pad_limit macro_lead $clock_macro_lead \
    reread {read_extraction $out_dir}]]
  puts "eco: $rebuilt clock gates rebuilt by side"
  estimate_parasitics -placement
  read_extraction $out_dir
  report_stage_timing $out_dir ${target}_sides
}

# ties, macro pins, port registers, slew and setup: the full pass only
if {$full} {
  # ----------------------------------------------------------------------------
  # Tie cells at the macros (repair.tcl)
  # ----------------------------------------------------------------------------
  puts "eco: [split_macro_ties $block $macro_tie_pins eco] tie cells added at the macros"
  puts "eco: [remove_unloaded_ties $block] tie cells without loads removed"

  # ----------------------------------------------------------------------------
  # Macro input pins at the end of long wires
  # ----------------------------------------------------------------------------
  # A macro input at the end of a long wire gets its slew from the wire, not
  # from its driver (run R12: bank 4's A_DIN[22], 850 um from its repeater,
  # 0.635 ns against the macro's 0.595 ns at slow). Repair puts its buffer
  # next to the driver and leaves the wire; a buffer at the pin takes the
  # wire's slew on a standard-cell input (2.5 ns limit) and drives the pin
  # over a few microns. It adds delay to a request path, which has hold to
  # spare rather than setup.
  set clock_nets {}
  foreach clock_port [clock_ports] {
    foreach {net depth} [clock_tree_nets $block $clock_port] {
      dict set clock_nets [$net getName] 1
    }
  }
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] ||
          [dict exists $clock_nets [$net getName]]} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {[get_property $pin slew_max] <= $eco_macro_pin_slew} {
        continue
      }
      set driver [net_driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [iterm_location $driver $dbu] dx dy
      lassign [iterm_location $iterm $dbu] lx ly
      set reach [expr {abs($dx - $lx) + abs($dy - $ly)}]
      if {$reach < $eco_macro_pin_reach} {
        puts [format "eco: %s at %.3f ns slew, its driver %.0f um away, left to repair" $name [get_property $pin slew_max] $reach]
        continue
      }
      set slew [get_property $pin slew_max]
      insert_buffer -buffer_cell $eco_macro_pin_buffer -load_pins [list $pin] -location [list $lx $ly] \
        -buffer_name macro_pin_buffer -net_name macro_pin_net
      incr pin_buffers
      puts [format "eco: %s at %.3f ns slew, %.0f um from its driver: buffer at the pin, %.3f ns now" \
        $name $slew $reach [get_property $pin slew_max]]
    }
  }
  puts "eco: $pin_buffers buffers at macro input pins"

  # ----------------------------------------------------------------------------
  # Port registers' clock
  # ----------------------------------------------------------------------------
  # A register at a port must see clk within 0.5 ns of the registers' mean
  # arrival (run R12: the host port's registers 0.525 ns late, behind four
  # sg13g2_buf_8 repeaters ahead of their gate). The smaller buffers on such
  # a register's clock path are sized up to sg13g2_buf_16.
  set port_skew 0.45
  set clock_sinks {}
  foreach {net depth} [clock_tree_nets $block clk] {
    foreach iterm [net_loads $net] {
      if {[is_register [[[$iterm getInst] getMaster] getName]]} {
        lappend clock_sinks [$iterm getInst]
      }
    }
  }
  proc clock_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  set total 0.0
  foreach inst $clock_sinks {
    set total [expr {$total + [clock_arrival $inst]}]
  }
  set mean_arrival [expr {$total / [llength $clock_sinks]}]

  set port_registers {}
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set front [net_driver_iterm [[$block findBTerm [get_full_name $port]] getNet]]
    while {$front ne "NULL" && ![is_register [[[$front getInst] getMaster] getName]] &&
           [regexp {^sg13g2_buf_} [[[$front getInst] getMaster] getName]]} {
      set front [net_driver_iterm [[[$front getInst] findITerm A] getNet]]
    }
    if {$front ne "NULL" && [is_register [[[$front getInst] getMaster] getName]]} {
      dict set port_registers [[$front getInst] getName] [$front getInst]
    }
  }
  set resized_clock_buffers 0
  dict for {name inst} $port_registers {
    if {$inst ni $clock_sinks} {
      continue
    }
    set late [expr {[clock_arrival $inst] - $mean_arrival}]
    if {$late <= $port_skew} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver_iterm $net]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {[regexp {^sg13g2_buf_(2|4|8)$} [[$buffer getMaster] getName]]} {
        $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr resized_clock_buffers
      }
      set input [$buffer findITerm A]
      if {$input eq "NULL"} {
        set input [$buffer findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    puts [format "eco: port register %s %.3f ns after the mean clk arrival, %.3f ns now" \
      $name $late [expr {[clock_arrival $inst] - $mean_arrival}]]
  }
  puts "eco: $resized_clock_buffers clock buffers sized up for port registers"

  # ----------------------------------------------------------------------------
  # Slew, capacitance and fanout, then setup by sizing, then hold buffers
  # ----------------------------------------------------------------------------
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves

  # Sizing estimates the nets of the cells it resizes again from placement,
  # which reads long, detoured wires short: run R12G's ECO sized the last
  # buffer of bank 7's read hop (net of 0.36 pF extracted) and met its path,
  # which missed by 0.081 ns once extracted again, and with the extraction
  # read again after one sizing round bank 2's read hop stood at -0.235 ns
  # (run R12H, stopped). So the extraction is read again after each round,
  # which gives the nets that kept their names their extracted parasitics
  # back (a split net keeps its whole old wire, on the safe side), and setup
  # is sized again on it, eco_setup_rounds times.
  for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    read_extraction $out_dir
    puts "eco: sizing round $round on the extraction: setup misses outside host_clk [setup_misses]"
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  }
  read_extraction $out_dir
  puts "eco: after sizing, on the extraction: setup misses outside host_clk [setup_misses]"
  report_stage_timing $out_dir ${target}_sized

  # ----------------------------------------------------------------------------
  # Long wires on paths short of setup
  # ----------------------------------------------------------------------------
  # Sizing cannot shorten a wire. A path that still misses setup after sizing
  # runs over single wires of about a millimetre between repeaters (run
  # R12F: irq, -0.010 ns, through a 371 fF wire between two sg13g2_buf_16;
  # bank 7's A_DOUT[57] into u_xbar.bank_rdata[505], -0.042 ns at sign-off,
  # through a 364 fF wire). Each such wire of a path that still misses, from
  # a driver to its one load, is cut by repeaters on its way round the
  # macros, one for each eco_wire_repeat um beyond the first. The repeaters
  # stay only where the path's endpoint gains; the new wires carry placement
  # estimates, and a wire given back loses its extracted parasitics, so the
  # step is kept to the paths that miss (a trial over all paths within
  # 0.10 ns of setup on R12F's database made irq 0.1 ns worse).
  set obstacles [macro_obstacles $block 10.0 30.0]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu) + 5.0}] [expr {[$core_box yMin] / double($dbu) + 5.0}] \
                 [expr {[$core_box xMax] / double($dbu) - 5.0}] [expr {[$core_box yMax] / double($dbu) - 5.0}]]
  set long_wires {}
  foreach path [find_timing_paths -path_delay max -group_path_count $eco_wire_paths -endpoint_path_count 1 \
                  -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $long_wires [get_full_name $net]]} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [dict exists $clock_nets [$db_net getName]]} {
        continue
      }
      set loads [net_loads $db_net]
      if {[llength $loads] != 1 || [$db_net getBTermCount] > 0} {
        continue
      }
      set driver [net_driver_iterm $db_net]
      lassign [iterm_location $driver $dbu] dx dy
      lassign [iterm_location [lindex $loads 0] $dbu] lx ly
      set route [path_round_macros $dx $dy $lx $ly $obstacles $core]
      set distance [path_length $route]
      set steps [expr {int(ceil($distance / $eco_wire_repeat)) - 1}]
      if {$steps < 1} {
        continue
      }
      dict set long_wires [get_full_name $net] [list [lindex $loads 0] $route $distance $steps [get_property $path endpoint]]
    }
  }
  proc endpoint_slack {endpoint} {
    set paths [find_timing_paths -path_delay max -to $endpoint]
    if {[llength $paths] == 0} {
      return 1e9
    }
    return [get_property [lindex $paths 0] slack]
  }
  set long_wire_repeaters 0
  set long_wires_kept 0
  dict for {name entry} $long_wires {
    lassign $entry load route distance steps endpoint
    set slack_before [endpoint_slack $endpoint]
    set added {}
    set front $load
    for {set step $steps} {$step >= 1} {incr step -1} {
      set location [path_point $route [expr {$distance * $step / ($steps + 1)}]]
      insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [list [get_pins "[[$front getInst] getName]/[[$front getMTerm] getName]"]] -location $location \
        -buffer_name long_wire_repeater -net_name long_wire
      set repeater [[net_driver_iterm [$front getNet]] getInst]
      lappend added [$repeater getName]
      set front [$repeater findITerm A]
    }
    set slack_after [endpoint_slack $endpoint]
    if {$slack_after < $slack_before + $eco_wire_gain} {
      # taken out by hand, which leaves the incremental route only the nets
      # that changed
      set source_net [[[$block findInst [lindex $added end]] findITerm A] getNet]
      $load disconnect
      foreach repeater $added {
        set inst [$block findInst $repeater]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && $net ne $source_net && ![$net isSpecial] &&
              [$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbITerm_connect $load $source_net
      puts [format "eco: net %s, %.0f um round the macros: %d repeaters give %.3f ns against %.3f ns, taken out" \
        $name $distance $steps $slack_after $slack_before]
    } else {
      incr long_wire_repeaters $steps
      incr long_wires_kept
      puts [format "eco: net %s, %.0f um round the macros: %d repeaters, endpoint %.3f ns to %.3f ns" \
        $name $distance $steps $slack_before $slack_after]
    }
  }
  puts "eco: $long_wire_repeaters repeaters kept on $long_wires_kept of [dict size $long_wires] long wires"
}

if {$full} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_pct \
    -max_utilization $hold_utilization

  # Hold buffers load the launching side of short paths that also end long
  # ones (run R9E: setup from -0.256 to -0.840 ns in acq), so setup is sized
  # once more.
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
} else {
  # ----------------------------------------------------------------------------
  # Hold pass: buffers off the way between their driver and their load
  # ----------------------------------------------------------------------------
  # A repair buffer is placed where its net's estimate put it, and a later
  # repair can take away the loads that drew it there: in run R15 the
  # global route's repair left wire23039 at x = 1,336 um on bank 5's read
  # hop from A_DOUT[62] (x = 2,263 um) into u_xbar.bank_rdata[382]
  # (x = 2,079 um), between a driver at x = 1,840 um and a load at
  # x = 2,181 um, and the hop missed setup by 0.126 ns on the extraction
  # after sizing. Sizing cannot shorten a wire, so each buffer with one
  # load on a path short of the sizing margin (host_clk aside, as above),
  # whose way from its driver round the macros and on to its load is
  # eco_detour_excess um longer than the way from the driver to the load,
  # and more than half as long again, is moved to the middle of the
  # driver's way to the load. A moved buffer makes its neighbours' ways
  # shorter and can leave one of them off the way in turn, so the step is
  # taken again, up to eco_detour_rounds times. The new place is judged by
  # geometry alone: the moved nets keep the old wires' extracted
  # parasitics in this session, on the safe side for setup, and are
  # routed again.
  set hold_clock_nets {}
  foreach clock_port [clock_ports] {
    foreach {net depth} [clock_tree_nets $block $clock_port] {
      dict set hold_clock_nets [$net getName] 1
    }
  }
  set obstacles [macro_obstacles $block 10.0 30.0]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($dbu) + 5.0}] [expr {[$core_box yMin] / double($dbu) + 5.0}] \
                 [expr {[$core_box xMax] / double($dbu) - 5.0}] [expr {[$core_box yMax] / double($dbu) - 5.0}]]
  read_extraction $out_dir
  set path_buffers {}
  foreach path [find_timing_paths -path_delay max -group_path_count $eco_wire_paths -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [get_full_name $clock] eq "host_clk"} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        dict set path_buffers [$inst getName] $inst
      }
    }
  }
  set detour_moves 0
  for {set round 1} {$round <= $eco_detour_rounds} {incr round} {
    set moved 0
    dict for {name inst} $path_buffers {
      set output [$inst findITerm X]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set out_net [$output getNet]
      if {[dict exists $hold_clock_nets [$out_net getName]] || [$out_net getBTermCount] > 0} {
        continue
      }
      set loads [net_loads $out_net]
      set driver [net_driver_iterm [$input getNet]]
      if {[llength $loads] != 1 || $driver eq "NULL"} {
        continue
      }
      lassign [iterm_location $driver $dbu] dx dy
      lassign [iterm_location [lindex $loads 0] $dbu] lx ly
      lassign [iterm_location $output $dbu] bx by
      set direct [path_round_macros $dx $dy $lx $ly $obstacles $core]
      set way [path_length $direct]
      set via [expr {[path_length [path_round_macros $dx $dy $bx $by $obstacles $core]] +
                     [path_length [path_round_macros $bx $by $lx $ly $obstacles $core]]}]
      if {$via < $way + $eco_detour_excess || $via < 1.5 * $way} {
        continue
      }
      lassign [path_point $direct [expr {$way / 2.0}]] mx my
      set box [$inst getBBox]
      $inst setLocation [expr {round($mx * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
                        [expr {round($my * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
      incr moved
      puts [format "eco: %s (%s) at (%.0f, %.0f) um, %.0f um from driver to load through it against %.0f um: moved to (%.0f, %.0f)" \
        $name [[$inst getMaster] getName] $bx $by $via $way $mx $my]
    }
    incr detour_moves $moved
    if {$moved == 0} {
      break
    }
  }
  puts "eco: $detour_moves buffer moves off the way, among [dict size $path_buffers] buffers on paths under $eco_setup_margin ns"

  # ----------------------------------------------------------------------------
  # Hold pass: setup by sizing on the extraction
  # ----------------------------------------------------------------------------
  # The nets that the full pass creates are sized on placement estimates
  # and routed afterwards: run R15's full pass added fanout23061, a
  # sg13g2_buf_1 that drives 0.181 pF once routed (1.145 ns of slew), and
  # three u_sched paths through it missed setup by 0.506 ns at slow on the
  # extraction of eco.odb, where the full pass's session had put them at
  # -0.261 ns. The hold pass first sizes setup on its own extraction, with
  # the sizing moves only, which add no net, and reads the extraction again
  # after each of eco_setup_rounds rounds.
  for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    read_extraction $out_dir
    puts "eco: hold pass sizing round $round on the extraction: setup misses outside host_clk [setup_misses]"
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
  }
  read_extraction $out_dir
  puts "eco: hold pass after sizing, on the extraction: setup misses outside host_clk [setup_misses]"

  # ----------------------------------------------------------------------------
  # Hold pass: clocks of macros whose read hops miss setup
  # ----------------------------------------------------------------------------
  # A macro's clock pin hangs behind buffers of its own from its clock
  # gate, which lie on the macro's pin side, while the read hop's register
  # takes its clock from the gate's tree on the registers' side: in run R15
  # bank 5's A_CLK arrived 0.92 ns after its gate's output, through three
  # sg13g2_buf_8 and 0.34 pF of wire round the bank pair, and its
  # registers 0.56 ns after it, so the read hop into
  # u_xbar.bank_rdata[382] missed setup by 0.126 ns after sizing. For each
  # macro that starts a path still short of setup after sizing (host_clk
  # aside), the smaller buffers from its clock pin back to the first cell
  # that is not a buffer, or that drives more than one load, are sized up
  # to sg13g2_buf_16, as the full pass does for the port registers. The
  # earlier clock takes setup from the macro's own input pins, which have
  # several nanoseconds of it, and gives their hold room.
  # the macros are noted first: a path found before a change to the
  # design is no longer valid after it
  set missing_macros {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [get_full_name $clock] eq "host_clk"} {
      continue
    }
    if {[catch {sta::sta_to_db_pin [get_property $path startpoint]} start] || $start eq "NULL" || $start eq ""} {
      continue
    }
    set macro [$start getInst]
    if {[[$macro getMaster] isBlock] && ![dict exists $missing_macros [$macro getName]]} {
      dict set missing_macros [$macro getName] [get_property $path slack]
    }
  }
  set macro_clock_sized 0
  dict for {macro_name slack} $missing_macros {
    set macro [$block findInst $macro_name]
    foreach pin_name $macro_clock_pins {
      set clock_iterm [$macro findITerm $pin_name]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set clock_pin [get_pins "[$macro getName]/$pin_name"]
      set before [get_property $clock_pin arrival_max_rise]
      set net [$clock_iterm getNet]
      set sized {}
      while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
        set driver [net_driver_iterm $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$buffer getMaster] getName]]} {
          $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
          lappend sized [$buffer getName]
        }
        set net [[$buffer findITerm A] getNet]
      }
      incr macro_clock_sized [llength $sized]
      puts [format "eco: %s/%s starts a path at %.3f ns: %d clock buffers sized up (%s), clock arrival %.3f to %.3f ns" \
        $macro_name $pin_name $slack [llength $sized] [join $sized " "] \
        $before [get_property $clock_pin arrival_max_rise]]
    }
  }
  puts "eco: $macro_clock_sized macro clock buffers sized up; setup misses outside host_clk [setup_misses]"
  report_stage_timing $out_dir ${target}_sized

  # ----------------------------------------------------------------------------
  # Hold pass: delay cells at the endpoints
  # ----------------------------------------------------------------------------
  # repair_timing -hold estimates the nets of the paths it visits again and
  # then judges them on the estimate: on run R12I's ECO database it inserted
  # nothing and reported the scan hop above at +0.020 ns, which the
  # extraction reads at -0.006 ns. Here each endpoint under the margin on
  # the extraction gets a delay cell at its pin, where setup has room, and
  # the extraction is read again before each round.
  proc hold_shortfalls {margin} {
    set shortfalls {}
    foreach path [find_timing_paths -path_delay min -scenes $::hold_scenes -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      lappend shortfalls [get_property $path endpoint] [get_property $path slack]
    }
    return $shortfalls
  }
  proc setup_slack_at {pin} {
    set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
    return [expr {[llength $paths] == 0 ? 1e9 : [get_property [lindex $paths 0] slack]}]
  }
  set delay_cells 0
  set skipped {}
  set hold_scenes [expr {$pass eq "clock_hold" ? {slow fast} : "fast"}]
  set hold_rounds [expr {$pass eq "clock_hold" ? $eco_clock_hold_rounds : $eco_hold_rounds}]
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    read_extraction $out_dir
    set shortfalls [hold_shortfalls $eco_hold_margin]
    puts "eco: hold round $round on the extraction: [expr {[llength $shortfalls] / 2}] endpoints under $eco_hold_margin ns at fast"
    set inserted 0
    foreach {pin slack} $shortfalls {
      set name [get_full_name $pin]
      if {[dict exists $skipped $name]} {
        continue
      }
      set setup [setup_slack_at $pin]
      if {$setup < $eco_hold_setup_room} {
        puts [format "eco: %s at %.3f ns of hold has %.3f ns of setup at slow, left" $name $slack $setup]
        dict set skipped $name 1
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [iterm_location $iterm $dbu] x y
      insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_delay -net_name hold_delay_net
      incr inserted
      puts [format "eco: %s at %.3f ns of hold, %.3f ns of setup at slow: %s at the pin" \
        $name $slack $setup $eco_hold_cell]
    }
    incr delay_cells $inserted
    if {$inserted == 0} {
      break
    }
  }
  read_extraction $out_dir
  puts "eco: $delay_cells delay cells; hold endpoints under $eco_hold_margin ns at fast now:\
    [expr {[llength [hold_shortfalls $eco_hold_margin]] / 2}], under 0: [expr {[llength [hold_shortfalls 0.0]] / 2}]"
}

# Unchanged cells are locked while the new, moved and resized ones are
# legalized, then given back their status.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $status $name] eq "PLACED" &&
      [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
# an edit that renames or rewires the design at large stops the stage before
# any wire is destroyed
if {[dict size $touched] > $eco_max_changed_nets} {
  puts "ECO FAIL: [dict size $touched] changed nets, more than $eco_max_changed_nets"
  exit 1
}
report_stage_timing $out_dir ${target}_repaired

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
set drc_file $out_dir/${target}_drc.rpt
set route_options [list -output_drc $drc_file -drc_report_iter_step 4 \
  -droute_end_iter $detail_rounds -verbose 1]
# The incremental routes accept overflow, and the guides that they mark as
# congested stop the detailed router (DRT-0352; run R12E, after the antenna
# repair's reroute). Those guides are written again unmarked: the detailed
# route and its markers judge the result.
proc unmark_congested_guides {block} {
  set guides {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend guides $net $guide
      }
    }
  }
  foreach {net guide} $guides {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
  }
  puts "eco: [expr {[llength $guides] / 2}] congested guides unmarked"
}

set route_start [clock seconds]
unmark_congested_guides $block
detailed_route {*}$route_options

set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  global_connect
  unmark_congested_guides $block
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/${target}_antennas.rpt
global_connect
write_db $out_dir/$target.odb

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
