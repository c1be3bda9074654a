# ============================================================================
# chip_spef.tcl  --  chip parasitics at the three corners
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

read_db $::env(ODB)

# One extraction with the kit flow's rules, scaled for the slow and fast
# corners as the core's own finish does (flow/bbrx_core/finish.tcl).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)_typ.spef
write_corner_spefs $::env(SPEF) $rc_scale
