# inputs from the environment
set lef_files $::env(CORRELATION_LEFS)
set layout $::env(CORRELATION_DEF)
set rules $::env(CORRELATION_RULES)
set spef $::env(CORRELATION_SPEF)
set cuts $::env(CORRELATION_CUTS)

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout

# The kit's technology LEF gives the cut layers no resistance, and the extractor then treats every
# via as a short. The values are ohms a cut, as the platform's estimates use them.
dict for {layer ohms} $cuts {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    puts "Error: no cut layer $layer"
    exit 1
  }
  $cut setResistance $ohms
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "parasitics written: $spef"
