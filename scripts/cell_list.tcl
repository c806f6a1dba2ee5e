# Instance list of a stage

read_db $::env(CELL_LIST_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CELL_LIST_TEXT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s %s %s %.5f" [$inst getName] [$master getName] [$master getType] $area]
  incr count
}
close $out
puts "cell list: $count instances of $::env(CELL_LIST_ODB) to $::env(CELL_LIST_TEXT)"
