# BICHIR-DFE clock skew and decision loop at one corner

source flow/setup.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
set database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build_dir/$stage.odb"}]
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : ""}]
set processes {slow SS fast FF typical TT}
if {![dict exists $processes $corner]} {
  error "check skew: LAYOUT_CORNER must be slow, fast or typical, not '$corner'"
}
if {![file exists $database]} {
  error "check skew: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
puts "check skew: $database at the $corner corner"

# Read this corner's views alone
# The SRAMs have a typical view only, which every corner reads.
read_process_views [dict get $processes $corner]

# Read the functional constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Read the extracted parasitics of this corner, or estimate them
set spef ""
foreach candidate [list $build_dir/$stage.$corner.spef $build_dir/$stage.spef] {
  if {[file exists $candidate]} {
    set spef $candidate
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set_wire_estimate
  estimate_parasitics -placement
  set parasitics "ESTIMATE from placement, no SPEF of $stage"
}
puts "check skew: parasitics $parasitics"

# Count the buffers and inverters between a clock port and its sinks
# The walk passes through clock gates, whose output carries the clock on.
proc tree_cells {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check skew: no net on port $port"
  }
  set front [list [$bterm getNet]]
  set seen [dict create]
  set buffers 0
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        if {![string match ICG* $master]} {
          incr buffers
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return $buffers
}

# Gather the clock pins of every register and macro on a clock
# A macro's write clock has timing checks but no register behind it, so the
# macros' clock inputs are taken from the clock network instead.
proc clock_sinks {block clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set macros {}
  foreach master [lsort -unique $macro_masters] {
    lappend macros {*}[get_cells -hierarchical -filter "ref_name==$master"]
  }
  foreach inst $macros {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $pin is_clock] && $clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Read the clock's arrival at each of its sinks, earliest first
proc sink_arrivals {block clock} {
  set arrivals {}
  set unclocked 0
  foreach pin [clock_sinks $block $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  return [list [lsort -real -index 0 $arrivals] $unclocked]
}

# Count the sinks left outside the best window of the limit's width
proc outside_window {arrivals width} {
  set values [lmap item $arrivals {lindex $item 0}]
  set first 0
  set most 0
  for {set last 0} {$last < [llength $values]} {incr last} {
    while {[lindex $values $last] - [lindex $values $first] > $width} {
      incr first
    }
    set most [expr {max($most, $last - $first + 1)}]
  }
  return [expr {[llength $values] - $most}]
}

# Judge the core clock, and report the APB clock
# Skew is the latest minus the earliest late rising arrival, with the constraints' derates, over every register and macro clock pin.
set skew_limit 80.0
set misses 0
foreach {clock judged} {clk 1 pclk 0} {
  set buffers [tree_cells $block $clock]
  lassign [sink_arrivals $block $clock] arrivals unclocked
  set count [llength $arrivals]
  if {$count == 0} {
    set verdict FAIL
    set text "no clock pin of a register or macro carries $clock"
  } else {
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    set low [lindex $arrivals [expr {int(0.01 * ($count - 1))}] 0]
    set high [lindex $arrivals [expr {int(ceil(0.99 * ($count - 1)))}] 0]
    set text [format "spread %.1f ps over %d sinks, %.1f ps at %s to %.1f ps at %s; 1st to 99th percentile %.1f to %.1f ps, %d sinks outside the best %.0f ps window; %d tree buffers"       $spread $count $earliest $earliest_pin $latest $latest_pin $low $high       [outside_window $arrivals $skew_limit] $skew_limit $buffers]
    if {$unclocked} {
      set verdict FAIL
      append text ", $unclocked sinks without an arrival"
    } elseif {$buffers == 0} {
      set verdict FAIL
      set text "no clock tree, $text"
    } else {
      set verdict [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
    }
  }
  if {$judged} {
    append text [format "; limit %.0f ps" $skew_limit]
    if {$verdict eq "FAIL"} {
      incr misses
    }
  } else {
    set verdict "info"
    append text "; not judged, the limit is the core domain's"
  }
  if {$spef eq ""} {
    append text ", estimate"
  }
  puts [format "check skew: %-4s %-5s %-7s %s" $verdict $clock $corner $text]
}

# Judge the decision loop at SS: register to register through the 16:1 select
# of the look-ahead form, launch clock latency taken off the arrival
set loop_limit [expr {[info exists ::env(LOOP_LIMIT_PS)] ? $::env(LOOP_LIMIT_PS) : 700.0}]
set decisions [get_cells -hierarchical *u_feedback.decision*]
set loop_paths [find_timing_paths -path_delay max -from $decisions -to $decisions -group_path_count 1]
if {[llength $decisions] == 0 || [llength $loop_paths] == 0} {
  set verdict FAIL
  set text "no path from a decision register to a decision register"
} else {
  set loop_path [lindex $loop_paths 0]
  set points [get_property $loop_path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set delay [expr {$arrival - $launch}]
  set text [format "%.1f ps from %s to %s, slack %.1f ps" $delay \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]] \
    [get_property $loop_path slack]]
  if {$corner eq "slow"} {
    set verdict [expr {$delay <= $loop_limit ? "PASS" : "FAIL"}]
    append text [format "; limit %.0f ps" $loop_limit]
  } else {
    set verdict info
    append text "; judged at SS only"
  }
}
puts [format "check skew: %-4s loop  %-7s %s" $verdict $corner $text]
if {$verdict eq "FAIL"} {
  incr misses
}

if {$misses} {
  error "check skew: clk skew or the decision loop fails at the $corner corner on $database"
}
puts "check skew: clk skew and the decision loop pass at the $corner corner on $database"
