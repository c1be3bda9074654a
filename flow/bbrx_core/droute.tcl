# ============================================================================
# droute.tcl  --  core partition detailed route
# ============================================================================
source flow/common/kit.tcl
source flow/bbrx_core/setup.tcl

set out_dir $::env(OUT_DIR)

read_db $out_dir/groute.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
  error "no global route in $out_dir/groute.odb"
}

# ----------------------------------------------------------------------------
# Detailed route on Metal2 to Metal5
# ----------------------------------------------------------------------------
set drc_file $out_dir/droute_drc.rpt
set route_options [list \
  -output_drc $drc_file \
  -droute_end_iter $detail_rounds \
  -verbose 1]

detailed_route {*}$route_options
# Saved before antenna repair, whose reroutes can take as long again.
write_db $out_dir/route_first.odb

# ----------------------------------------------------------------------------
# Antennas left after routing
# ----------------------------------------------------------------------------
# Each repair reroutes the nets it touched, which costs a detailed route.
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas $antenna_cell -iterations $antenna_rounds -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $out_dir/droute_antennas.rpt

write_db $out_dir/route.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_file]} {
  set markers [llength [regexp -all -inline -line {^violation type:} [exec cat $drc_file]]]
}
set antennas [check_antennas]
puts "detailed route: $markers DRC marker(s), $antennas antenna net(s), $round repair round(s)"
report_design_area

# Antenna nets left here go to the ECO, whose antenna rounds clear them and
# which fails on any that remain (run R12: one net, cleared by R12I's ECO).
if {$markers > 0} {
  puts "DROUTE FAIL: $markers DRC marker(s) in $drc_file, $antennas antenna net(s)"
  exit 1
}
puts "DROUTE PASS: $antennas antenna net(s) left to the ECO"
