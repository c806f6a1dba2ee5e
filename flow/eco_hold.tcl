# BICHIR-DFE hold swaps on the final database, read as the sign-off reads it
#
# This stage reads the threshold-swap ECO's output one corner a session,
# with the extracted parasitics before the constraints, as the sign-off
# reads it. In the hold session (FF) it moves the data path cells of each
# path under the hold margin one flavour slower (SLVT to LVT to RVT), a
# round at a time, and writes the database. The setup session
# (ECO_HOLD_CHECK=setup, SS) reads the result the same way and fails the
# stage if setup misses. Both sessions fail the stage on any slew,
# capacitance or fanout limit that the sign-off's electrical check would
# find at their corner. The swaps move no wire, so the parasitics are copied
# along.

source flow/setup.tcl
set input $::env(ECO_INPUT)
set check [expr {[info exists ::env(ECO_HOLD_CHECK)] ? $::env(ECO_HOLD_CHECK) : "hold"}]
if {$check ni {hold setup}} {
  error "eco_hold: ECO_HOLD_CHECK must be hold or setup, not '$check'"
}
set corner [dict get {hold fast setup slow} $check]
set spef [file rootname $input].spef
foreach file [list $input $spef] {
  if {![file exists $file]} {
    error "eco_hold: $file does not exist"
  }
}
open_stage $input [list $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $spef
read_constraints
source flow/test_controls.tcl

# Slew, capacitance and fanout against the kit's limits at this corner
proc check_limits {when} {
  global corner
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  set count [llength [regexp -all -inline {\(VIOLATED\)} $violators]]
  puts "eco_hold: $count slew, capacitance or fanout violations at $corner $when"
  if {$count > 0} {
    puts $violators
    error "eco_hold: $count slew, capacitance or fanout violations at $corner $when"
  }
}

if {$check eq "setup"} {
  check_limits "on [file tail $input]"
  set worst [worst_slack max]
  puts "eco_hold: setup WNS $worst ps at SS, hold WNS [worst_slack min] ps at SS on [file tail $input]"
  if {$worst < 0.0} {
    error "eco_hold: setup misses at SS ($worst ps) on $input"
  }
  exit
}

set output $::env(ECO_OUTPUT)
set margin 3.0
set slower {SL L L R}

# Cells that drive a clock net stay as they are
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [[$iterm getInst] getName] 1
      }
    }
  }
}

puts "eco_hold: hold WNS [worst_slack min] ps at FF on [file tail $input] before the swaps"
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  # Read every path before any swap, which would invalidate the others
  set plan [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[dict exists $clock_drivers [$inst getName]] || [regexp {^(ICG|DECAP|FILLER|TAPCELL)} $master]
          || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || ![dict exists $slower $flavour]} {
        continue
      }
      set target ${base}_ASAP7_75t_[dict get $slower $flavour]
      if {[get_lib_cells -quiet */$target] ne ""} {
        dict set plan [$inst getName] [list $master $target]
      }
    }
  }
  if {[dict size $plan] == 0} {
    break
  }
  dict for {name swap} $plan {
    lassign $swap master target
    replace_cell $name $target
    puts "eco_hold: round $round, $name $master to $target"
  }
  incr swapped [dict size $plan]
  puts "eco_hold: round $round, [dict size $plan] cells slower, hold WNS [worst_slack min] ps at FF"
}
puts "eco_hold: $swapped swaps, hold WNS [worst_slack min] ps at FF"
report_checks -path_delay min -group_path_count 3 -digits 1

if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets after the swaps"
}
check_limits "after the swaps"
write_db $output
file copy -force $spef [file rootname $output].spef
