# ============================================================================
# extract.tcl    Extraction of the routed top ahead of its repair
# ============================================================================

# A session of its own, because extraction drops the router's patch wires
# from the database in memory.
source flow/common/setup.tcl

read_db $::env(ROUTED_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
