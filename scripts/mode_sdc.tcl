# ============================================================================
# mode_sdc.tcl  --  constraints of one mode written out resolved
# ============================================================================
source flow/common/kit.tcl

# The committed constraints take their port budgets from the layout's mean
# clock arrival (sdc.tcl of the sign-off command). Read here on the routed
# database with slow-corner parasitics, they are written with those
# arrivals as reference pins, so the result stands alone.
define_corners slow
foreach lib [concat [kit_libs slow_1p08V_125C 1] $::env(EXTRA_LIBS)] {
  read_liberty -corner slow $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
puts "MODE SDC [file tail $::env(SDC)] -> $::env(OUT_SDC)"
