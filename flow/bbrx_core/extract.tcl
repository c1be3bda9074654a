# ============================================================================
# extract.tcl  --  parasitics of a routed database
# ============================================================================
source flow/common/kit.tcl
source flow/common/util.tcl
source flow/bbrx_core/setup.tcl

read_db $::env(ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF).spef
write_corner_spefs $::env(SPEF) $rc_scale
