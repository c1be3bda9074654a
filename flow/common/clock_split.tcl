# ============================================================================
# clock_split.tcl  --  short clock leaves after the tree is built
# ============================================================================
# The tree builder leaves some nets whose few sinks lie far apart: run R5's
# gated acquisition and bank clocks had leaf nets of 7 sinks over 600 to
# 1,300 um, and 120 register clock pins over the 150 ps slew limit at the
# typical corner (687 ps worst). Every clock net whose pins span more than
# leaf_span um (half perimeter) has its loads split into groups of at most
# group_span um, each behind a buffer at its centre; a group buffer further
# than repeat um from the driver gets repeaters on the straight line back to
# it, one every repeat um. Only nets with a sink (register, latch or macro
# clock pin) among their loads are split.

# loads split in two along the longer side until each group spans at most
# span um; each load is {x y pin_name} in um
proc clock_load_groups {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [clock_load_groups [lrange $sorted $half end] $span]]
}

proc iterm_location {iterm dbu} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc split_long_clock_nets {block buffer_cell leaf_span group_span repeat} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach port [clock_ports] {
    foreach {net depth} [clock_tree_nets $block $port] {
      if {[$net getBTerms] eq "" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  set split 0
  set buffers 0
  foreach net $nets {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver $dbu] dx dy
    # only nets that reach a sink: the trunk's own long nets cost delay,
    # not sink slew
    set sinks 0
    foreach iterm [net_loads $net] {
      if {![is_clock_repeater [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set loads {}
    set xs [list $dx]
    set ys [list $dy]
    foreach iterm [net_loads $net] {
      lassign [iterm_location $iterm $dbu] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 0 || $span <= $leaf_span} {
      continue
    }
    incr split
    foreach group [clock_load_groups $loads $group_span] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        lassign $load x y name iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $name]
      }
      set gx [expr {$sum_x / [llength $group]}]
      set gy [expr {$sum_y / [llength $group]}]
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      # a group beside the driver stays on its net
      if {$distance <= $group_span} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $gx $gy] \
        -buffer_name clock_leaf_buffer -net_name clock_leaf
      incr buffers
      # repeaters back towards the driver, every repeat um; each new buffer
      # is found as the driver of the pin it was put in front of
      set steps [expr {int(ceil($distance / $repeat)) - 1}]
      set front [net_driver_iterm [[lindex $group 0 3] getNet]]
      for {set step 1} {$step <= $steps} {incr step} {
        set input [[$front getInst] findITerm A]
        set f [expr {double($step) / ($steps + 1)}]
        set location [list [expr {$gx + ($dx - $gx) * $f}] [expr {$gy + ($dy - $gy) * $f}]]
        insert_buffer -buffer_cell $buffer_cell \
          -load_pins [list [get_pins "[[$front getInst] getName]/A"]] -location $location \
          -buffer_name clock_repeater -net_name clock_repeat
        set front [net_driver_iterm [$input getNet]]
        incr buffers
      }
    }
  }
  puts "long clock nets split: $split, buffers added: $buffers"
  return $buffers
}
