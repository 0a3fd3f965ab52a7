# Parasitics of a routed database (SPEF_DB) as SPEF_FILE

read_db $::env(SPEF_DB)

# The platform's rules hold one process corner, so one SPEF serves every
# timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

# Extraction of an unrouted database only warns, and then nothing is written.
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  error "no parasitics were written to $::env(SPEF_FILE)"
}
