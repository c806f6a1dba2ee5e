# Instance, strap and bump dump for the layout pictures

source scripts/bump_sources.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TEXT) w]

proc um_box {box} {
  global dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Write the outlines
puts $out "die [um_box [$block getDieArea]]"
puts $out "core [um_box [$block getCoreArea]]"

# Write one line per placed instance with the ids of its signal nets. Clock
# pins are left out, so that a walk over the nets follows the data only.
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend nets [$net getId]
  }
  if {![llength $nets]} {
    lappend nets -
  }
  puts $out "$kind [$inst getName] [$master getName] [$master getType] [um_box [$inst getBBox]] [join $nets ,]"
  incr count
}

# Write the M8 and M9 straps of both rails
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $out "strap $net_name $layer [um_box $box]"
      incr straps
    }
  }
}
close $out
puts "placement dump: $count instances and $straps straps to $::env(PICTURE_TEXT)"

# List the bumps beside the dump
set bump_dir [file dirname $::env(PICTURE_TEXT)]/bumps
puts "placement dump: [write_bump_sources $bump_dir 0.0 0.0], in $bump_dir"
