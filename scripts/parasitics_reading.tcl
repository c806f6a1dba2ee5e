# How a session's way of reading the extracted parasitics changes its figures
#
# Opens a routed stage with the given corners, reads its SPEF once or for
# each corner (flow/parasitics.tcl), before or after the constraints, and
# prints the slew violators, the worst slew at the given pins, the worst
# setup and hold slack over the loaded corners, and the signal nets whose
# worst pin slew is over a bound.
# Usage: READING_INPUT=<odb, beside its .spef> READING_CORNERS="slow fast"
#   READING_SPEF=once|each READING_ORDER=sdc_first|spef_first
#   [READING_PINS="inst/pin ..."] [READING_BOUND=300]
#   openroad -threads 4 -no_init -exit scripts/parasitics_reading.tcl

source flow/setup.tcl
source flow/parasitics.tcl
foreach name {READING_INPUT READING_CORNERS READING_SPEF READING_ORDER} {
  if {![info exists ::env($name)]} {
    error "parasitics reading: set $name"
  }
}
set input $::env(READING_INPUT)
set corners $::env(READING_CORNERS)
set spef [file rootname $input].spef
if {$::env(READING_SPEF) ni {once each} || $::env(READING_ORDER) ni {sdc_first spef_first}} {
  error "parasitics reading: READING_SPEF is once or each, READING_ORDER sdc_first or spef_first"
}
open_stage $input $corners
set ::clock_tree_built 1
proc read_parasitics {} {
  global spef corners
  if {$::env(READING_SPEF) eq "each"} {
    read_extracted $spef $corners
  } else {
    read_spef $spef
  }
}
if {$::env(READING_ORDER) eq "spef_first"} {
  read_parasitics
  read_constraints
} else {
  read_constraints
  read_parasitics
}
source flow/test_controls.tcl
puts "reading: [file tail $input], corners $corners, SPEF read $::env(READING_SPEF), $::env(READING_ORDER)"
report_check_types -max_slew -violators
if {[info exists ::env(READING_PINS)]} {
  foreach name $::env(READING_PINS) {
    puts [format "reading: slew at %s %.1f ps" $name [get_property [get_pins $name] slew_max]]
  }
}
puts "reading: setup WNS [worst_slack max] ps, hold WNS [worst_slack min] ps over the loaded corners"
set bound [expr {[info exists ::env(READING_BOUND)] ? $::env(READING_BOUND) : 300.0}]
set block [ord::get_db_block]
set over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $bound} {
    puts [format "reading: net %s %.1f ps, %d pins" [$net getName] $worst [$net getITermCount]]
    incr over
  }
}
puts "reading: $over signal nets over $bound ps"
