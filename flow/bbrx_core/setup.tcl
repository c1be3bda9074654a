# ============================================================================
# setup.tcl  --  core partition settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_width_target  2320.0
set core_margin_x      4.80
set core_margin_y      3.78
set start_utilization  0.52
set site_width         0.48
set row_height         3.78
set macro_halo         10.0
set north_band         120.0
set south_band         [expr {[info exists ::env(SOUTH_BAND)] ? $::env(SOUTH_BAND) : 480.0}]
set east_pair_drop     [expr {[info exists ::env(EAST_PAIR_DROP)] ? $::env(EAST_PAIR_DROP) : 200.0}]
set min_channel        60.0
set bank_master        RM_IHPSG13_1P_256x64_c2_bm_bist
set survivor_master    RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
# Bank request and read registers fixed at their macro pins before global
# placement (opt-in: run R10 overflowed at global route with them)
set bank_pin_registers [expr {[info exists ::env(BANK_PIN_REGISTERS)] && $::env(BANK_PIN_REGISTERS)}]
# Placement regions (regions.tcl) are used only with PLACE_REGIONS=1, since
# no run with them has yet routed better than run R5.
set place_regions      [expr {[info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS)}]
# Placement seed (scripts/placement_seed.py): named cells fixed at the
# locations of an earlier placement during global placement. PLACE_SEED
# names another seed file, or none.
set place_seed         flow/bbrx_core/placement_seed.txt.gz
if {[info exists ::env(PLACE_SEED)]} {
  set place_seed [expr {$::env(PLACE_SEED) eq "none" ? "" : $::env(PLACE_SEED)}]
}
set bank_strip         50.0
set region_gap         5.0
set region_fanout      16
set north_split        1165.0
set unit_regions {
  north      {u_fe_rx u_host_tx}
  a_band     {u_fft u_eq u_deint}
  b_band     {u_acq}
  south      {u_vit u_ring_mux}
  south_east {u_sched}
}
# trials: UNIT_REGIONS replaces the table, BANK_STRIPS=0 leaves the strips out
if {[info exists ::env(UNIT_REGIONS)]} {
  set unit_regions $::env(UNIT_REGIONS)
}
set bank_strips        [expr {![info exists ::env(BANK_STRIPS)] || $::env(BANK_STRIPS)}]
# SIGNAL_TOP_LAYER (opt-in, for trials) lets signals use a higher layer,
# such as TopMetal1, the only upright layer that crosses the banks
set signal_layers      [list Metal2 [expr {[info exists ::env(SIGNAL_TOP_LAYER)] ? $::env(SIGNAL_TOP_LAYER) : "Metal5"}]]
# estimates for placement, the tree and global route (util.tcl read_wire_rc)
set wire_cap_scale     1.3
# data slew that repair keeps to at the slow corner, in ns (limit_data_slew)
set repair_max_slew    1.0
set setup_margin       0.0
set max_utilization    70
set setup_moves_late   unbuffer,sizeup,swap,clone,split
set pin_register_ports {host_clk host_data* host_valid host_last host_error}
set pin_register_inset 15.0
set tie_fanout         8
set tie_column         40.0
set tie_reach          60.0

# ----------------------------------------------------------------------------
# Clock tree and hold repair
# ----------------------------------------------------------------------------
set cts_root_buffer    sg13g2_buf_16
set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size   8
set cts_cluster_span   60.0
# Repeaters every 100 um gave run R9b's clk tree 29 levels and 3.9 ns of
# insertion; a sg13g2_buf_16 drives 300 um of Metal4 with a slew of about
# 60 ps. CTS_BUFFER_SPACING overrides it for trials.
set cts_buffer_spacing [expr {[info exists ::env(CTS_BUFFER_SPACING)] ? $::env(CTS_BUFFER_SPACING) : 300.0}]
# a clock input whose first load lies further than this gets a root
# buffer at its pin
set clock_pin_reach    120.0
set macro_clock_pins   {A_CLK B_CLK}
set macro_clock_buffer sg13g2_buf_8
set clock_max_fanout   8
# clock nets with a sink whose pins span more than clock_leaf_span um are
# split into groups of at most clock_group_span um (clock_split.tcl)
set clock_leaf_span    160.0
set clock_group_span   100.0
set clock_repeat       300.0
# CLOCK_BALANCE=1 (trial): padding of the built tree (clock_balance.tcl),
# target at the 0.85 quantile of the leaf nets' mean register
# arrival, one buffer for each 0.10 ns short (rounded down after adding
# 0.03 ns), at most 6 a net in a round, three rounds, the macro clock pins
# counted 0.5 ns late so that the macros keep that lead over their port
# registers (runs/clock_trial.rst, trials 4 and 5)
set clock_balance          [expr {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)}]
# CLOCK_SPLIT=slow (trial): only leaves with a sink slew over
# clock_split_slew are split after the build
set clock_split_slow_only  [expr {[info exists ::env(CLOCK_SPLIT)] && $::env(CLOCK_SPLIT) eq "slow"}]
set clock_balance_quantile 0.85
set clock_balance_step     0.10
set clock_balance_slack    0.03
set clock_balance_limit    6
set clock_balance_rounds   3
set clock_macro_lead       0.5
# CLOCK_GATE_SIDES=1 (trial): a clock gate whose loads lie on both sides of
# a bank pair gets a copy for each side with at least this many loads
set clock_gate_sides       [expr {[info exists ::env(CLOCK_GATE_SIDES)] && $::env(CLOCK_GATE_SIDES)}]
set clock_gate_side_loads  4
# with CLOCK_SPLIT=slow, only leaves with a sink slew over this at the
# slow corner (placement estimates) are split; the limit is 0.15 ns at
# typical
set clock_split_slew       0.18
set hold_margin        0.10
set hold_buffer_pct    20
set hold_utilization   72
set repair_corners     {slow slow_1p08V_125C fast fast_1p32V_m40C}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Lighter than the usual 0.65 and 0.50 on Metal2 and Metal3: with those the
# mouths of the channels between banks still overflowed after 50 rounds.
# With the bank registers at their pins (BANK_PIN_REGISTERS=1, run R10) no
# setting routed without overflow: 0.30 and 0.25 left 68 gcells over, 0.25
# and 0.20 left 16, 0.10 and 0.05 on Metal3 and Metal5 left 22, and 0.15
# with 100 rounds left 20, all at the inner corner of the east bank pair
# and in the central column beside it (runs/route_r10.rst).
# ROUTE_ADJUSTMENTS and CONGESTION_ROUNDS override them for trials.
set route_adjustments  {Metal2 0.30 Metal3 0.25 Metal4 0.10 Metal5 0.10}
if {[info exists ::env(ROUTE_ADJUSTMENTS)]} {
  set route_adjustments $::env(ROUTE_ADJUSTMENTS)
}
set congestion_rounds  [expr {[info exists ::env(CONGESTION_ROUNDS)] ? $::env(CONGESTION_ROUNDS) : 50}]
# Setup repair at global route buffers too (trial on run R9b's global
# route: WNS from -1.501 to -0.862 ns and TNS from -55.8 to -15.8 ns in two
# minutes); GRT_BUFFER_REPAIR=0 restores sizing only
set grt_buffer_repair  [expr {![info exists ::env(GRT_BUFFER_REPAIR)] || $::env(GRT_BUFFER_REPAIR)}]
# Slew and capacitance repair at global route keeps this share of each
# Liberty limit free, since the final route can lengthen a net again.
set route_slew_margin  20
set route_cap_margin   20
set antenna_cell       sg13g2_antennanp
set antenna_rounds     5
set antenna_margin     10
set detail_rounds      64

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Sizing and pin swaps only for setup, so that few nets are routed again.
set eco_setup_moves    sizeup,swap
set eco_hold_margin    0.05
# the hold pass (eco.tcl): a delay cell at each endpoint under the margin
# whose setup at slow has this room (ns), in up to eco_hold_rounds rounds
set eco_hold_cell       sg13g2_dlygate4sd1_1
set eco_hold_setup_room 1.0
set eco_hold_rounds     3
# the last hold pass after the clock pass judges hold at slow and fast, in
# up to this many rounds (eco.tcl)
set eco_clock_hold_rounds 6
# macro inputs over this slew at slow (ns; the SRAM's limit is 0.595) with
# a driver further than the reach (um) get a buffer at the pin (eco.tcl)
set eco_macro_pin_slew   0.45
set eco_macro_pin_reach  100.0
set eco_macro_pin_buffer sg13g2_buf_4
# long single wires on paths that still miss setup after sizing, among the
# worst eco_wire_paths paths, get a repeater each eco_wire_repeat um; kept
# where the endpoint gains eco_wire_gain ns (eco.tcl)
set eco_wire_paths   200
set eco_wire_repeat  450.0
set eco_wire_gain    0.005
# setup margin of the ECO's sizing: paths that the flow's extraction puts
# just above zero may miss on sign-off's own extraction
set eco_setup_margin 0.05
# sizing rounds, each on the extraction read again (eco.tcl)
set eco_setup_rounds 3
# the hold pass moves a buffer of a path short of setup whose way from its
# driver to its load is eco_detour_excess um longer than the direct way
# (and half as long again), in up to eco_detour_rounds rounds (eco.tcl)
set eco_detour_excess 200.0
set eco_detour_rounds 3
# the clock pass (eco.tcl, clock_sides.tcl) gives a gated subtree's group
# of at least clock_side_min_loads sinks across a bank pair a gate copy and
# a tree of its own where the group's mean register arrival is more than
# clock_side_spread ns after the gate's first group's; a copy takes its
# clock from an ungated net on its side (within clock_side_tap_reach um if
# one is there), nearest in arrival to the gate's own clock, each um counting
# clock_side_tap_cost ns; leaves of clock_side_leaf, the levels above of
# clock_side_trunk; then up to clock_side_pad_rounds rounds of pad
# buffers (clock_side_trunk, taken as clock_side_pad_step ns each, rounded
# up from clock_side_pad_round_up of a step, at most clock_side_pad_limit
# a round) towards the median arrival of the other registers and each
# macro pin's lead (clock_macro_lead)
# ungated leaf buffers behind a chain of repeaters round the macros that
# adds more than clock_side_detour ns take their clock on their own side
# (clock_sides.tcl)
set clock_side_detour       0.30
set clock_side_min_loads    4
set clock_side_spread       0.30
set clock_side_tap_reach    300.0
set clock_side_tap_cost     0.0005
set clock_side_leaf         sg13g2_buf_8
set clock_side_trunk        sg13g2_buf_16
set clock_side_pad_rounds   2
set clock_side_pad_step     0.10
set clock_side_pad_round_up 0.30
set clock_side_pad_limit    8
# the ECO stops when more nets than this changed (run R12F: 477; a trial
# start that overwrote its record of the start state counted 102,567)
set eco_max_changed_nets 5000
# macro tie-off pins served by one tie cell
set macro_tie_pins     4

# ----------------------------------------------------------------------------
# Finish and views
# ----------------------------------------------------------------------------
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set signoff_corners    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set rcx_rules          $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale           {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set func_sdc           constraints/bbrx_core.func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        4
set scan_main_clock    clk
set scan_column        40.0
set scan_lockup_cell   sg13g2_dllrq_1
set scan_sync_first    {*.meta*}

# ----------------------------------------------------------------------------
# Floorplan check bands
# ----------------------------------------------------------------------------
set check_util_min     45.0
set check_util_max     60.0
# registers wired to a bank's input pins (address 8, data 64, mask 2,
# write and enable), and their greatest distance from those pins in um
set bank_request_registers 76
set bank_register_reach    60.0
