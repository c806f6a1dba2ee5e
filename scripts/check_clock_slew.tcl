# BICHIR-DFE clock slew at one corner and mode

source flow/setup.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
set database $build_dir/$stage.odb
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : ""}]
set mode [expr {[info exists ::env(LAYOUT_MODE)] ? $::env(LAYOUT_MODE) : ""}]
set parasitics [expr {[info exists ::env(CLOCK_SLEW_PARASITICS)] ? $::env(CLOCK_SLEW_PARASITICS) : "extracted"}]
set processes {slow SS fast FF typical TT}
if {![dict exists $processes $corner]} {
  error "check clock slew: LAYOUT_CORNER must be slow, fast or typical, not '$corner'"
}
if {$mode ni {func shift}} {
  error "check clock slew: LAYOUT_MODE must be func or shift, not '$mode'"
}
if {$parasitics ni {extracted placement}} {
  error "check clock slew: CLOCK_SLEW_PARASITICS must be extracted or placement, not '$parasitics'"
}
set spef $build_dir/$stage.spef
foreach file [list $database constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "check clock slew: $file does not exist"
  }
}
if {$parasitics eq "extracted" && ![file exists $spef]} {
  error "check clock slew: $spef does not exist, and the check needs the extracted parasitics"
}
read_db $database
set block [ord::get_db_block]
puts "check clock slew: $database, $mode mode at the $corner corner"

# Read this corner's views alone
# With several corners in one session the fast corner can take the slow
# delays, so each corner has a session of its own. The SRAMs have a typical
# view only, which every corner reads.
read_process_views [dict get $processes $corner]

# Read the mode's constraints with the clocks propagated, as sign-off does
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Read the extracted parasitics, or estimate them from placement when asked
# for a stage before routing
set unannotated [dict create]
if {$parasitics eq "extracted"} {
  read_spef $spef
  set source "extracted ($spef)"

  # List the drivers that the SPEF leaves without parasitics, whole or in part
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      error "check clock slew: unparsed line in the parasitic annotation report: '$line'"
    }
    dict set unannotated $name 1
  }
} else {
  set_wire_estimate
  estimate_parasitics -placement
  set source "ESTIMATE from placement"
}
puts "check clock slew: parasitics $source"

# Name the class of a clock network instance
proc pin_class {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $cell]} {
    return [expr {[regexp {_leaf[0-9]+$} $name] ? "leaf_gate" : "rtl_gate"}]
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    foreach {prefix class} {clkbuf_ tree clkleaf_ leaf_buffer clkdelay_ delay} {
      if {[string match $prefix* $name]} {
        return $class
      }
    }
    return other
  }
  if {[$master isSequential]} {
    return register
  }
  return other
}

# Gather every pin of both clock trees from the ports down
# The walk passes through every buffer, inverter and clock gate (CLK to
# GCLK), whatever its name, and stops at register and SRAM clock pins.
set pins {}
set nets 0
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check clock slew: no net on port $port"
  }
  lappend pins [list port $port $port]
  set front [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set class [pin_class $inst]
      set cell [[$inst getMaster] getName]
      set terminal [[$iterm getMTerm] getName]
      lappend pins [list $class $port [$inst getName]/$terminal]
      if {![$iterm isInputSignal] || !([regexp {^(BUF|INV|HB)} $cell]
          || ([string match ICG* $cell] && $terminal eq "CLK"))} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
puts "check clock slew: [llength $pins] pins on $nets clock nets"

# Read the worst of the rising and falling slew at each pin
set limit 60.0
set classes {port tree delay leaf_buffer leaf_gate rtl_gate register sram other}
set slews [dict create]
foreach class $classes {
  dict set slews $class {}
}
set unread {}
foreach item $pins {
  lassign $item class port name
  if {[dict exists $unannotated $name]} {
    lappend unread "$name (no parasitics)"
    continue
  }
  set pin [expr {$class eq "port" ? [get_ports $name] : [get_pins $name]}]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
    lappend unread "$name ($slew)"
    continue
  }
  dict lappend slews $class [list $slew $port $name]
}

# List the worst pins of each class
set over 0
set counted 0
foreach class $classes {
  set items [lsort -real -decreasing -index 0 [dict get $slews $class]]
  set count [llength $items]
  if {$count == 0} {
    if {$class ni {delay other}} {
      lappend unread "no $class pin"
    }
    puts [format "check clock slew: %-11s none" $class]
    continue
  }
  set class_over 0
  foreach item $items {
    if {[lindex $item 0] > $limit} {
      incr class_over
    }
  }
  incr over $class_over
  incr counted $count
  puts [format "check clock slew: %-11s %5d pins, worst %.1f ps, %d over %.0f ps" \
    $class $count [lindex $items 0 0] $class_over $limit]
  foreach item [lrange $items 0 2] {
    lassign $item slew port name
    puts [format "check clock slew: %-11s   %.1f ps  %-4s %s" $class $slew $port $name]
  }
}

# Judge every pin against the limit
if {[llength $unread]} {
  puts "check clock slew: FAIL $mode $corner, unread: [join [lrange $unread 0 9] {, }]"
  error "check clock slew: [llength $unread] pins or classes could not be read on $database"
}
set worst [tcl::mathfunc::max {*}[lmap item [concat {*}[dict values $slews]] {lindex $item 0}]]
set text [format "%d of %d clock pins over %.0f ps, worst %.1f ps, %s mode at %s" \
  $over $counted $limit $worst $mode $corner]
if {$parasitics ne "extracted"} {
  append text ", placement estimate"
}
if {$over} {
  puts "check clock slew: FAIL $text"
  error "check clock slew: $over clock pins over $limit ps on $database"
}
puts "check clock slew: PASS $text"
