# ============================================================================
# floorplan.tcl  --  core partition outline, macros, pins and grid
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

set out_dir $::env(OUT_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [kit_libs slow_1p08V_125C] {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design bbrx_core

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------
# Buffers from synthesis are removed; placement rebuffers with wire loads.
# The scan flops go in now because scan_replace fails once the grid exists.
remove_buffers
set_dont_use $dont_use_cells
scan_replace

# ----------------------------------------------------------------------------
# Outline from the starting utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  [snap_down $core_width_target $site_width]
set core_height [expr {($cell_area + $macro_area) / ($start_utilization * $core_width)}]
set core_height [snap_up $core_height $row_height]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site CoreSite

source flow/common/tracks.tcl

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------
# Rows from the north: B0 (R0, pins south), channel A, B2 (MX, pins north),
# B4 (R0, pins south), channel B, B6 (MX, pins north). The east column holds
# the odd banks in the same rows. Each channel carries the request and read
# registers of the two banks whose pin edges face it.
set dbu         [$block getDbUnitsPerMicron]
set bank_cell   [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$bank_cell getWidth]) / $dbu}]
set bank_height [expr {double([$bank_cell getHeight]) / $dbu}]
set stack_height  [expr {4 * $bank_height + 4 * $macro_halo}]
set channel_height [expr {($core_height - $north_band - $south_band - $stack_height) / 2.0}]
if {$channel_height < $min_channel} {
  set south_band [expr {$core_height - $north_band - $stack_height - 2 * $min_channel}]
  set channel_height $min_channel
}
puts [format "bank channels %.1f um, south band %.1f um" $channel_height $south_band]

set core_top [expr {$core_margin_y + $core_height}]
set row_y(0) [expr {$core_top - $north_band - $macro_halo - $bank_height}]
set row_y(1) [expr {$row_y(0) - $channel_height - $bank_height}]
set row_y(2) [expr {$row_y(1) - 2 * $macro_halo - $bank_height}]
set row_y(3) [expr {$row_y(2) - $channel_height - $bank_height}]
set row_orient {R0 MX R0 MX}

set west_x $core_margin_x
set east_x [snap_down [expr {$core_margin_x + $core_width - $bank_width}] $site_width]

# With east_pair_drop the east pair of rows 1 and 2 stands lower than the
# west pair, so the two channels also meet beside each pair.
if {$east_pair_drop > $channel_height - 2 * $min_channel} {
  error "east_pair_drop $east_pair_drop leaves channel B east below [expr {2 * $min_channel}] um"
}
foreach inst [macros_of $block $bank_master] {
  set bank [bank_index [$inst getName]]
  set row  [expr {$bank / 2}]
  set x    [expr {$bank % 2 ? $east_x : $west_x}]
  set drop [expr {$bank == 3 || $bank == 5 ? $east_pair_drop : 0.0}]
  set y    [snap_down [expr {$row_y($row) - $drop - $core_margin_y}] $row_height]
  set y    [expr {$y + $core_margin_y}]
  place_macro_at $inst $x $y [lindex $row_orient $row]
  puts "bank $bank: [$inst getName] at $x $y [lindex $row_orient $row]"
}

# ----------------------------------------------------------------------------
# Survivor memory
# ----------------------------------------------------------------------------
# Side by side at the south edge, pins north towards the decoder above them;
# the south-west corner stays free for the clock and reset entry.
set survivor_width  [expr {double([[[ord::get_db] findMaster $survivor_master] getWidth]) / $dbu}]
set survivor_gap    [expr {2 * $macro_halo}]
set survivor_x0 [expr {$core_margin_x + ($core_width - 2 * $survivor_width - $survivor_gap) / 2.0}]
set survivor_x0 [snap_down $survivor_x0 $site_width]
set index 0
foreach inst [lsort -command compare_names [macros_of $block $survivor_master]] {
  set x [snap_up [expr {$survivor_x0 + $index * ($survivor_width + $survivor_gap)}] $site_width]
  place_macro_at $inst $x $core_margin_y MX
  puts "survivor $index: [$inst getName] at $x $core_margin_y MX"
  incr index
}

# halos: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/bbrx_core/pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/bbrx_core/pdn.tcl

write_db $out_dir/floorplan.odb
