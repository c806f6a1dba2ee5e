# BICHIR-DFE DEF for the GDS

source flow/setup.tcl
read_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
puts "final def: $build_dir/6_final.def"
