# ============================================================================
# bank_slack.tcl  --  per-bank request and return slack table
# ============================================================================
source flow/common/kit.tcl
source scripts/annotation.tcl

set failures 0
proc fail {message} {
  global failures
  puts "BANK SLACK FAIL $message"
  incr failures
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set out_dir [env_or OUT ""]
set mode    [env_or MODE func]
set corner  [env_or CORNER slow]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corners $corner]} {
  puts "BANK SLACK FAIL corner $corner is none of [dict keys $corners]"
  exit 1
}
# setup at the slow corner, hold at the fast one
set check   [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay   [expr {$check eq "hold" ? "min" : "max"}]

# FLAT=1 times the core inside the chip, both levels with their own
# extraction. Without it the core is timed alone.
set flat    [env_or FLAT 0]
set suffix  [dict get {slow _slow fast _fast} $corner]
if {$flat} {
  set core_dir [env_or CORE_DIR build/bbrx_core]
  set chip_dir [env_or CHIP_DIR build/bbrx_chip]
  set netlist  [env_or NETLIST $core_dir/final.v]
  set spef     [env_or SPEF $core_dir/final$suffix.spef]
  set chip_netlist [env_or CHIP_NETLIST $chip_dir/final.v]
  set chip_spef    [env_or CHIP_SPEF $chip_dir/final$suffix.spef]
  set sdc      [env_or SDC constraints/bbrx_chip.$mode.sdc]
  set prefix   u_core/
} else {
  set netlist  [env_or NETLIST ""]
  set spef     [env_or SPEF ""]
  set chip_netlist {}
  set chip_spef    {}
  set sdc      [env_or SDC constraints/bbrx_core.$mode.sdc]
  set prefix   ""
}

# PLACED=1 times a placed netlist with ideal clocks and, if given, an
# estimated SPEF, and marks the table as an estimate.
set placed  [env_or PLACED 0]

if {$netlist eq "" || $out_dir eq ""} {
  puts "BANK SLACK FAIL NETLIST and OUT must be set"
  exit 1
}
if {($spef eq "" || ($flat && $chip_spef eq "")) && !$placed} {
  puts "BANK SLACK FAIL no SPEF given for a routed netlist"
  exit 1
}
foreach path [concat $netlist $spef $chip_netlist $chip_spef $sdc] {
  if {![file exists $path]} {
    puts "BANK SLACK FAIL missing input $path"
    exit 1
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach lib [kit_libs [dict get $corners $corner] $flat] {
  read_liberty $lib
}
if {$flat} {
  read_levels $netlist $spef $chip_netlist $chip_spef
  set missing [unannotated_flat]
} else {
  read_verilog $netlist
  link_design bbrx_core
  set missing {}
  if {$spef ne ""} {
    read_spef $spef
    set missing [unannotated_drivers]
  }
}
if {$spef ne ""} {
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
if {$flat && $mode eq "func"} {
  read_sdc constraints/bbrx_chip.flat.sdc
} elseif {$flat} {
  read_sdc constraints/bbrx_chip.flat_scan.sdc
}
if {$flat && !$placed} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Pipeline registers of each bank
# ----------------------------------------------------------------------------
# Edge 0 is the hub: every requestor's request_q, grant_q, write_low_q and
# write_high_q, shared by all banks, and each bank's hit_q and launch_valid_q.
# Edge 1 is the bank request register at the pin edge, edge 2 the macro,
# edge 3 the read register at DOUT with the return selects ret_sel_q, and
# edge 4 the requestors' return registers. Synthesis renames some request
# bits and every read and return register after the nets they drive, so
# those three groups are found by tracing from the macro.
set shared {}
array set stage {}
array set requestor {}
foreach cell [get_cells ${prefix}u_xbar.*] {
  set plain [string range [string map {\\ {}} [get_full_name $cell]] [string length $prefix] end]
  if {[regexp {^u_xbar\.g_request\[(\d)\]\.request_q[\[$]} $plain -> number]} {
    lappend shared $cell
    set requestor($number,request) 1
  } elseif {[regexp {^u_xbar\.grant_q\[(\d)\]} $plain -> number]} {
    lappend shared $cell
    set requestor($number,grant) 1
  } elseif {[regexp {^u_xbar\.(write_low_q|write_high_q)\[\d\]} $plain]} {
    lappend shared $cell
  } elseif {[regexp {^u_xbar\.g_bank\[(\d)\]\.(hit_q|launch_valid_q)[\[$]} $plain -> bank]} {
    lappend stage($bank,hub) $cell
  } elseif {[regexp {^u_xbar\.g_bank\[(\d)\]\.u_bank_port\.u_bank\.u_macro$} $plain -> bank]} {
    lappend stage($bank,macro) $cell
  } elseif {[regexp {^u_xbar\.g_bank\[(\d)\]\.u_bank_port\.u_gate\.u_cell$} $plain -> bank]} {
    lappend stage($bank,gate) $cell
  } elseif {[regexp {^u_xbar\.ret_sel_q\[(\d+)\]} $plain -> bit]} {
    # ret_sel_q[r][b] is flattened to bit r * 8 + b
    lappend stage([expr {$bit % 8}],select) $cell
  }
}
for {set number 0} {$number < 6} {incr number} {
  foreach group {request grant} {
    if {![info exists requestor($number,$group)]} {
      fail "requestor $number: no $group register found"
    }
  }
}

# Data inputs of a group. Paths into SCD are the scan chains, not the bank
# pipeline, so they are left out.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK SCD SCE RESET_B}} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers at one end of the paths that start or end in one group
proc path_cells {direction group} {
  set cells {}
  if {[llength $group] == 0} {
    return $cells
  }
  if {$direction eq "from"} {
    set paths [find_timing_paths -path_delay max -from $group -group_path_count 100000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set paths [find_timing_paths -path_delay max -to $group -group_path_count 100000 -endpoint_path_count 8 \
                 -unique_paths_to_endpoint]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {$side eq "endpoint" && [get_property $pin lib_pin_name] eq "SCD"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

# worst setup or hold slack from one group to another, or "none"
proc worst_slack {from to} {
  global delay
  if {[llength $from] == 0 || [llength $to] == 0} {
    return none
  }
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $out_dir/bank_slack.txt w]
set rows [open $out_dir/bank_slack.csv w]
if {$placed} {
  set note "estimate: placed, ideal clocks, [expr {$spef eq {} ? {no wires} : {estimated wires}}]"
} else {
  set note [join [lmap path [concat $netlist $spef $chip_netlist $chip_spef] {file tail $path}] ", "]
}
set header [format "%-4s %9s %9s %9s %9s %9s %9s  (ns, %s %s at %s, %s)" \
  bank "edge 0-1" "edge 1-2" request "edge 2-3" "edge 3-4" return $mode $check $corner $note]
puts $header
puts $table $header

for {set bank 0} {$bank < 8} {incr bank} {
  foreach group {hub macro gate select} {
    if {![info exists stage($bank,$group)]} {
      fail "bank $bank: no $group register or cell found"
      set stage($bank,$group) {}
    }
  }
  set macro_inputs [data_pins $stage($bank,macro)]
  set stage($bank,request) [path_cells to $macro_inputs]
  set stage($bank,read) [path_cells from [get_pins -of_objects $stage($bank,macro) -filter "direction == output"]]
  set stage($bank,return) [path_cells from $stage($bank,read)]
  puts "bank $bank: [llength $stage($bank,hub)] hub, [llength $stage($bank,request)] request,\
    [llength $stage($bank,read)] read, [llength $stage($bank,select)] select and [llength $stage($bank,return)] return registers"
  foreach group {request read return} {
    if {[llength $stage($bank,$group)] == 0} {
      fail "bank $bank: no $group register found"
    }
  }

  # The edge 0 to 1 segment also ends at the bank's clock gate, whose
  # enable comes from launch_valid_q in the hub.
  set segments [list \
    [worst_slack [concat $shared $stage($bank,hub)] [data_pins [concat $stage($bank,request) $stage($bank,gate)]]] \
    [worst_slack $stage($bank,request) $macro_inputs] \
    [worst_slack $stage($bank,macro) [data_pins $stage($bank,read)]] \
    [worst_slack [concat $stage($bank,read) $stage($bank,select)] [data_pins $stage($bank,return)]]]
  foreach segment $segments edges {0-1 1-2 2-3 3-4} {
    if {$segment eq "none"} {
      fail "bank $bank: no path over edges $edges"
    } elseif {$segment < 0} {
      fail [format "bank %d: edges %s slack %.3f ns" $bank $edges $segment]
    }
  }
  set request [expr {"none" in [lrange $segments 0 1] ? "none" : min([lindex $segments 0], [lindex $segments 1])}]
  set return_slack [expr {"none" in [lrange $segments 2 3] ? "none" : min([lindex $segments 2], [lindex $segments 3])}]
  set cells {}
  foreach value [list {*}[lrange $segments 0 1] $request {*}[lrange $segments 2 3] $return_slack] {
    if {$value eq "none"} {
      lappend cells none
    } else {
      lappend cells [format %.3f $value]
    }
  }
  set line [format "%-4d %9s %9s %9s %9s %9s %9s" $bank {*}$cells]
  puts $line
  puts $table $line
  puts $rows [join [list $mode $corner $check $bank {*}$cells] ,]
}
close $table
close $rows

# Every bank has the same pipeline, so a bank whose register count differs
# from the others' has lost registers to a name the search does not know.
foreach group {hub request read select return} {
  set counts {}
  for {set bank 0} {$bank < 8} {incr bank} {
    dict incr counts [llength $stage($bank,$group)]
  }
  set usual [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  for {set bank 0} {$bank < 8} {incr bank} {
    if {[llength $stage($bank,$group)] != $usual} {
      fail "bank $bank: [llength $stage($bank,$group)] $group registers, the other banks $usual"
    }
  }
}

set verdict [expr {$placed ? "BANK SLACK ESTIMATE" : "BANK SLACK"}]
if {$failures > 0} {
  puts "$verdict FAIL ($failures)"
  exit 1
}
puts "$verdict PASS"
