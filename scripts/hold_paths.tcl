# Hold paths behind the hold buffers of a stage
#
# Lists each hold buffer chain (its driver and end pins), can take the
# buffers out again, and writes the worst hold path through each chain end
# and of each endpoint under the slack bound, at each corner, as JSON for
# scripts/hold_causes.py.
# Usage: HOLD_INPUT=<odb> [HOLD_SPEF=<spef>] [HOLD_STRIP=1] [HOLD_SLACK=8]
#   [HOLD_ENDS=<chains.txt of another stage>] HOLD_OUT=<folder> openroad -threads 3 -no_init -exit scripts/hold_paths.tcl

source flow/setup.tcl
source flow/parasitics.tcl
foreach name {HOLD_INPUT HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "hold paths: set $name"
  }
}
set input $::env(HOLD_INPUT)
set out_dir $::env(HOLD_OUT)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set strip [expr {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)}]
set slack_bound [expr {[info exists ::env(HOLD_SLACK)] ? $::env(HOLD_SLACK) : 8.0}]
set corners [expr {$spef ne "" ? {slow typical fast} : {slow fast}}]
file mkdir $out_dir

open_stage $input $corners
set ::clock_tree_built 1
set block [ord::get_db_block]
# Parasitics for each corner and before the constraints, as the sign-off
# reads them (flow/parasitics.tcl)
set_wire_estimate
estimate_parasitics -placement
if {$spef ne ""} {
  read_extracted $spef $corners
}
read_constraints
source flow/test_controls.tcl
puts "hold paths: [file tail $input], parasitics [expr {$spef ne "" ? [file tail $spef] : "placement"}], corners $corners"

proc hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk a chain from its first buffer: buffer count and end pins
proc chain_walk {inst} {
  set buffers 1
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[hold_buffer [$iterm getInst]]} {
      lassign [chain_walk [$iterm getInst]] count more
      incr buffers $count
      lappend ends {*}$more
    } else {
      lappend ends [list [pin_name $iterm] [[[$iterm getInst] getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list [$bterm getName] port]
  }
  return [list $buffers $ends]
}

# List the chains
set chains {}
set buffers 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr buffers
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} continue
  set driver_name [expr {$driver eq "NULL" ? [[[[$inst findITerm A] getNet] getBTerms] getName] : [pin_name $driver]}]
  lassign [chain_walk $inst] count ends
  lappend chains [list [$inst getName] $driver_name $count $ends]
}
set table [open $out_dir/chains.txt w]
foreach chain $chains {
  lassign $chain head driver count ends
  foreach end $ends {
    puts $table "$head $driver $count [lindex $end 0] [lindex $end 1]"
  }
}
close $table
puts "hold paths: $buffers hold buffers in [llength $chains] chains"

# Take the buffers out, each load back on the chain's input net
if {$strip} {
  set changed {}
  foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    foreach bterm [$out getBTerms] {
      $bterm disconnect
      $bterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    lappend changed $in
  }

  # Estimate the merged nets; the others keep their parasitics
  set estimated 0
  foreach net [lsort -unique $changed] {
    foreach iterm [$net getITerms] {
      est::estimate_parasitic_net [get_nets -of_objects [get_pins [pin_name $iterm]]]
      incr estimated
      break
    }
  }
  puts "hold paths: hold buffers taken out, $estimated nets estimated again"
}

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Write the worst path through each chain end, at each corner. A stage
# before hold repair takes the chain ends of a later stage.
set ends [lsort -unique [concat {*}[lmap chain $chains {lmap end [lindex $chain 3] {lindex $end 0}}]]]
if {[info exists ::env(HOLD_ENDS)]} {
  set stream [open $::env(HOLD_ENDS)]
  set ends [lsort -unique [lmap line [split [string trim [read $stream]] \n] {lindex [split $line " "] 3}]]
  close $stream
}
foreach corner $corners {
  set file $out_dir/ends_$corner.json
  file delete $file
  set count 0
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports -quiet $end]
    }
    if {$pin eq ""} {
      puts "hold paths: no pin $end"
      continue
    }
    report_checks -path_delay min -through $pin -corner $corner -format json >> $file
    incr count
  }
  puts "hold paths: $count chain ends at $corner"

  # Write every endpoint under the bound
  report_checks -path_delay min -corner $corner -slack_max $slack_bound -group_path_count 100000 \
    -endpoint_path_count 1 -format json > $out_dir/endpoints_$corner.json
  puts "hold paths: endpoints under $slack_bound ps at $corner written"
}

# Report the worst hold slack at the clock gates' enables
foreach name {ENA SE} {
  set worst ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins [$inst getName]/$name] slack_min]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set where [$inst getName]
    }
  }
  if {$worst eq ""} {
    puts "hold paths: no timed clock gate $name pin"
  } else {
    puts [format "hold paths: worst hold slack at a clock gate's %s pin %.1f ps (%s)" $name $worst $where]
  }
}

# Write setup slack of the chain ends
set table [open $out_dir/setup.txt w]
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin ne ""} {
    puts $table "$end [get_property $pin slack_max]"
  }
}
close $table
puts "hold paths: done"
