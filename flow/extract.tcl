source flow/setup.tcl
read_kit
read_def $::env(EXTRACT_DEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $::env(EXTRACT_SPEF)
