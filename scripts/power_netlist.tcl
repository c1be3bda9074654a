# ============================================================================
# power_netlist.tcl  --  netlist with supply pins of a final database
# ============================================================================
source flow/bbrx_core/setup.tcl

read_db $::env(ODB)

# Fillers are left out, as in the flow's own final netlist.
write_verilog -include_pwr_gnd -remove_cells $filler_cells $::env(NETLIST)
