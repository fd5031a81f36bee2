# Extraction of a routed vtlb_bank, one SPEF per corner

source flow/common/flow.tcl
set database $::env(PARASITICS_DB)
set prefix $::env(PARASITICS_PREFIX)

read_db $database
read_kit_liberty slow

# The kit has one set of extraction rules, so both corners get the same
# parasitics. The database is not written again, because extraction drops
# the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $prefix$corner.spef
}
