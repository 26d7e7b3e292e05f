source flow/config.tcl

# Extraction rewrites the wires that it reads and can leave shorts behind, so
# it runs in a session of its own that writes no database.
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
