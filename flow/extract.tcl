source flow/setup.tcl
read_kit
read_def $build/routed.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/routed.spef
