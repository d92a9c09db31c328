source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances in ohms, which the technology LEF leaves out
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
