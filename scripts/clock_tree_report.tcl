# ============================================================================
# clock_tree_report.tcl  --  clock insertion and skew per clock and macro
# ============================================================================
# Usage: ODB=build/pnr/final.odb [SPEF=...] [CORNER=slow] [REPORT=...]
#        [MAX_SKEW_NS=...] [MIN_LEAD_NS=... MAX_LEAD_NS=...]
#        openroad -exit scripts/clock_tree_report.tcl
# MAX_SKEW_NS fails a clock whose register spread is over it (one figure,
# or a list {clock figure ...} that names every clock); MIN_LEAD_NS
# and MAX_LEAD_NS fail a macro clock pin whose lead over the mean of its
# request registers, or of its read registers, lies outside them.
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "CLOCK FAIL $message"
  incr failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "CLOCK REPORT FAIL: $::failures problem(s)"
    exit 1
  }
  puts "CLOCK REPORT PASS"
  exit 0
}

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![file readable $odb_file]} {
  fail "no database '$odb_file'"
  finish
}
if {![dict exists $signoff_corners $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $signoff_corners]"
  finish
}

# ----------------------------------------------------------------------------
# Design at one corner, clocks propagated
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [kit_libs [dict get $signoff_corners $corner]] {
  read_liberty -corner $corner $lib
}
read_db $odb_file
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]

# Latency of a sink: the earlier of its rise and fall arrivals (late), which
# is the edge that left the port at time zero on either polarity.
proc sink_latency {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Trees by clock port
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Clock trees, corner $corner, parasitics $parasitics, late arrivals in ns"
lappend lines ""
lappend lines [format "%-10s %7s %7s %6s %6s %8s %8s %8s %8s %9s" \
  clock sinks macros levels fanout "min" "mean" "max" skew repeaters]

set register_latency {}
set macro_pins {}
set clocks [clock_ports]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock on an input port"
}
foreach port $clocks {
  set latencies {}
  set levels 0
  set worst_fanout 0
  set repeaters 0
  set macro_count 0
  foreach {net depth} [clock_tree_nets $block $port] {
    set levels [expr {max($levels, $depth)}]
    set loads [net_loads $net]
    set fanout [llength $loads]
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
    if {$fanout > $clock_max_fanout} {
      fail "$port: net [$net getName] drives $fanout loads, over $clock_max_fanout (no tree built?)"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_repeater [$master getName]]} {
        incr repeaters
        continue
      }
      set latency [sink_latency $iterm]
      if {$latency eq ""} {
        continue
      }
      if {[$master isBlock]} {
        incr macro_count
        lappend macro_pins [list $port [$inst getName] [[$iterm getMTerm] getName] $latency]
      } else {
        lappend latencies $latency
        dict set register_latency [$inst getName] $latency
      }
    }
  }
  lassign [stats $latencies] count low mean high
  if {$count == 0} {
    fail "$port reaches no register"
    continue
  }
  set skew [expr {$high - $low}]
  if {$high <= 0.0} {
    fail "$port: every register has zero insertion (ideal clock?)"
  }
  if {[info exists ::env(MAX_SKEW_NS)]} {
    # one figure for every clock, or {clock figure ...}
    set limit ""
    if {[llength $::env(MAX_SKEW_NS)] == 1} {
      set limit $::env(MAX_SKEW_NS)
    } elseif {[dict exists $::env(MAX_SKEW_NS) $port]} {
      set limit [dict get $::env(MAX_SKEW_NS) $port]
    } else {
      fail "$port: no skew limit in MAX_SKEW_NS"
    }
    if {$limit ne "" && $skew > $limit} {
      fail [format "%s: skew %.3f ns over %.3f ns" $port $skew $limit]
    }
  }
  lappend lines [format "%-10s %7d %7d %6d %6d %8.3f %8.3f %8.3f %8.3f %9d" \
    $port $count $macro_count $levels $worst_fanout $low $mean $high $skew $repeaters]
}

# ----------------------------------------------------------------------------
# Macros against their request and read registers
# ----------------------------------------------------------------------------
# Request registers drive the macro's inputs and read registers capture its
# outputs, looking through buffers, inverters and delay cells. Ahead is the
# registers' mean latency less the macro's.
proc is_data_repeater {master_name} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master_name]
}

proc register_loads {net {depth 0}} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_data_repeater [[$inst getMaster] getName]] && $depth < 16} {
      set output [net_driver_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[register_loads [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc register_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_data_repeater [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc mean_of {names} {
  set values {}
  foreach name [lsort -unique $names] {
    if {[dict exists $::register_latency $name]} {
      lappend values [dict get $::register_latency $name]
    }
  }
  return [stats $values]
}

lappend lines ""
lappend lines [format "%-44s %-6s %8s %6s %9s %8s %6s %9s %8s" \
  macro pin "macro" "req" "req mean" ahead "read" "read mean" ahead]
foreach entry [lsort -index 1 $macro_pins] {
  lassign $entry port name pin latency
  set inst [$block findInst $name]
  set requests {}
  set reads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in $macro_clock_pins} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend reads {*}[register_loads $net]
    } else {
      lappend requests [register_driver $net]
    }
  }
  lassign [mean_of $requests] request_count low request_mean high
  lassign [mean_of $reads] read_count low read_mean high
  if {$request_count == 0} {
    fail "$name/$pin: no request register found"
  }
  if {$read_count > 0} {
    set read_figures [format "%9.3f %8.3f" $read_mean [expr {$read_mean - $latency}]]
  } else {
    set read_figures [format "%9s %8s" - -]
  }
  lappend lines [format "%-44s %-6s %8.3f %6d %9.3f %8.3f %6d %s" [string map {\\ {}} $name] $pin $latency \
    $request_count $request_mean [expr {$request_mean - $latency}] $read_count $read_figures]
  set leads [list [expr {$request_mean - $latency}]]
  if {$read_count > 0} {
    lappend leads [expr {$read_mean - $latency}]
  }
  foreach lead $leads {
    if {[info exists ::env(MIN_LEAD_NS)] && $lead < $::env(MIN_LEAD_NS)} {
      fail [format "%s/%s: %.3f ns ahead of its registers, under %.3f ns" [string map {\\ {}} $name] $pin $lead $::env(MIN_LEAD_NS)]
    }
    if {[info exists ::env(MAX_LEAD_NS)] && $lead > $::env(MAX_LEAD_NS)} {
      fail [format "%s/%s: %.3f ns ahead of its registers, over %.3f ns" [string map {\\ {}} $name] $pin $lead $::env(MAX_LEAD_NS)]
    }
  }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set fh [open $::env(REPORT) w]
  puts $fh $text
  close $fh
}
finish
