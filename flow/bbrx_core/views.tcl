# ============================================================================
# views.tcl  --  core partition hand-off views for one corner
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

set out_dir   $::env(OUT_DIR)
set corner    $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

# One corner a session: with several loaded, the fast model gets the slow
# corner's clock-to-output, which would hide hold misses at the chip.
define_corners $corner
foreach lib [kit_libs [dict get $signoff_corners $corner]] {
  read_liberty -corner $corner $lib
}
read_db $out_dir/final.odb
set ::clock_tree_built 1

# The model counts an input's driving cell into every arc from that input,
# clock ports included, and the chip times its own pad driver in front of
# each pin, so the views read the SDC without its driving cell.
set sdc_file [open $func_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set views_sdc_text [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
if {$views_sdc_text eq $sdc_text} {
  puts "VIEWS FAIL: no set_driving_cell in $func_sdc"
  exit 1
}
set views_sdc $views_dir/views_$corner.sdc
set sdc_file [open $views_sdc w]
puts -nonewline $sdc_file $views_sdc_text
close $sdc_file
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set spef [expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
read_spef $out_dir/$spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Arcs count from the block's clock pins. The chip times the pad driver in
# front of each clock pin itself, so the model must not hold it as well.
set_clock_latency -source 0 [all_clocks]

# host_clk is a clk register's output at this level. As a generated clock on
# the block's own port, the model timed it against itself (arcs from
# host_clk to host_clk, -15 ns) and left no arc from clk; the chip defines
# it at its own pin from the model's clk arcs.
delete_generated_clock [get_clocks host_clk]
set_input_transition 0 [all_inputs]
write_timing_model -library_name bbrx_core_$corner -cell_name bbrx_core $views_dir/bbrx_core_$corner.lib
file copy -force $out_dir/$spef $views_dir/bbrx_core_$corner.spef

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# These do not depend on the corner, so the slow session writes them. Each
# layer that the block uses is blocked over its outline, and the supply
# pins stay on the TopMetal1 straps, where the chip grid lands.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/bbrx_core.lef
  file copy -force $out_dir/final.v $views_dir/bbrx_core.v
  write_sdc -no_timestamp $views_dir/bbrx_core.sdc
}
puts "VIEWS PASS $corner"
