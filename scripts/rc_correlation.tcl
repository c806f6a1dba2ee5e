# BICHIR-DFE wire RC correlation and fit

source flow/setup.tcl
set input [expr {[info exists ::env(RC_INPUT)] ? $::env(RC_INPUT) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "[file rootname $input].spef"}]
set out_dir [expr {[info exists ::env(RC_OUT)] ? $::env(RC_OUT) : "$build_dir/reports"}]
set per_stratum [expr {[info exists ::env(RC_PER_STRATUM)] ? $::env(RC_PER_STRATUM) : 250}]
set worst_count 100
set endpoint_count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 1000}]
set setup_margin 20.0
file mkdir $out_dir
if {![file exists $spef]} {
  error "rc_correlation: no parasitics $spef"
}

open_stage $input slow
set ::clock_tree_built 1
read_constraints
source flow/test_controls.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $out_dir/rc_correlation.rpt w]
proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}
note "RC correlation on [file tail $input] against [file tail $spef], SS"

# Classify the routed nets
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {term} {
  if {[string match *dbBTerm* $term]} {
    return [get_ports -quiet [$term getName]]
  }
  return [get_pins -quiet [pin_name $term]]
}

proc net_terms {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  return [list $driver $loads]
}

proc fanout_bin {fanout} {
  if {$fanout <= 1} {
    return 1
  } elseif {$fanout <= 4} {
    return 2-4
  } elseif {$fanout <= 15} {
    return 5-15
  }
  return 16+
}

proc length_bin {length} {
  if {$length < 5.0} {
    return <5
  } elseif {$length < 15.0} {
    return 5-15
  } elseif {$length < 40.0} {
    return 15-40
  }
  return 40+
}

set clock_nets {}
set strata [dict create]
set signal_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  lassign [net_terms $net] driver loads
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getITerms]] == 0} {
    continue
  }
  if {$type eq "CLOCK"} {
    lappend clock_nets $net
    continue
  }
  incr signal_count
  set box [$net getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / double($dbu)}]
  set stratum "[length_bin $hpwl] [fanout_bin [llength $loads]]"
  dict lappend strata $stratum $net
  set net_stratum([$net getName]) $stratum
}

# Sample each stratum evenly over its nets in database order
set signal_nets {}
set weights [dict create]
dict for {stratum nets} $strata {
  set size [llength $nets]
  set take [expr {min($size, $per_stratum)}]
  for {set i 0} {$i < $take} {incr i} {
    set net [lindex $nets [expr {$i * $size / $take}]]
    lappend signal_nets $net
    dict set weights [$net getName] [expr {double($size) / $take}]
  }
  note [format "stratum %-12s %6d nets, %4d sampled" $stratum $size $take]
}
note "sample: [llength $signal_nets] of $signal_count routed signal nets, all [llength $clock_nets] clock nets"

# Routed length per layer and via count, read from the wire's paths
proc routed_layers {net vias_name} {
  upvar 1 $vias_name vias
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set lengths [dict create]
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
      continue
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      incr vias
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$last ne ""} {
      lassign $last x0 y0
      set level [[$decoder getLayer] getRoutingLevel]
      dict incr lengths $level [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set last [list $x $y]
  }
  return $lengths
}

set nets [dict create]
foreach net [concat $clock_nets $signal_nets] {
  set lengths [routed_layers $net vias]
  set top 0
  set total 0
  dict for {level length} $lengths {
    if {$length > 0} {
      set top [expr {max($top, $level)}]
    }
    incr total $length
  }
  set weight 1.0
  if {[dict exists $weights [$net getName]]} {
    set weight [dict get $weights [$net getName]]
  }
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } elseif {$top <= 3} {
    set class lower
  } elseif {$top <= 5} {
    set class middle
  } else {
    set class upper
  }
  lassign [net_terms $net] driver loads
  set box [$net getTermBBox]
  set pins {}
  set net_pin ""
  foreach term [concat [list $driver] $loads] {
    set pin [sta_pin $term]
    if {$pin eq ""} {
      error "rc_correlation: no timing pin for a terminal of [$net getName]"
    }
    lappend pins $pin
    if {$net_pin eq "" && [string match *dbITerm* $term]} {
      set net_pin $pin
    }
  }
  set stratum clock
  if {[info exists net_stratum([$net getName])]} {
    set stratum $net_stratum([$net getName])
  }
  dict set nets [$net getName] [dict create class $class stratum $stratum layers $lengths vias $vias weight $weight fanout [llength $loads] \
    hpwl [expr {([$box dx] + [$box dy]) / double($dbu)}] \
    routed [expr {$total / double($dbu)}] pins $pins net [get_full_name [get_nets -of_objects $net_pin]]]
}
set classes {lower middle upper clock}
foreach class $classes {
  set count 0
  set length 0.0
  dict for {name info} $nets {
    if {[dict get $info class] eq $class} {
      incr count
      set length [expr {$length + [dict get $info routed]}]
    }
  }
  note [format "class %-6s %5d nets, %9.1f um routed" $class $count $length]
}

# Share of each class's routed wire by layer, each net standing for its stratum
foreach class $classes {
  set by_level [dict create]
  set total 0.0
  dict for {name info} $nets {
    if {[dict get $info class] ne $class} {
      continue
    }
    dict for {level length} [dict get $info layers] {
      set weighted [expr {[dict get $info weight] * $length}]
      if {![dict exists $by_level $level]} {
        dict set by_level $level 0.0
      }
      dict set by_level $level [expr {[dict get $by_level $level] + $weighted}]
      set total [expr {$total + $weighted}]
    }
  }
  set shares {}
  foreach level [lsort -integer [dict keys $by_level]] {
    lappend shares [format "M%d %.1f%%" $level [expr {100.0 * [dict get $by_level $level] / max(1e-9, $total)}]]
  }
  note "layers $class: [join $shares {, }]"
}

# Wire capacitance, and wire delay and slew at each load, under the
# parasitics now in the timing graph
proc wire_cap {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 5 $net} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "rc_correlation: report_net: $message"
  }
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "rc_correlation: no wire capacitance in: $text"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Ports carry no arrival of their own and give none
proc pin_value {pin property} {
  if {[catch {get_property $pin $property} value]} {
    return ""
  }
  return $value
}

proc measure {source} {
  global nets
  set values [dict create]
  dict for {name info} $nets {
    set pins [dict get $info pins]
    set driver [lindex $pins 0]
    set cap [wire_cap [dict get $info net]]
    set start [pin_value $driver arrival_max_rise]
    set delays {}
    set slews {}
    foreach pin [lrange $pins 1 end] {
      set arrival [pin_value $pin arrival_max_rise]
      if {![string is double -strict $start] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend delays ""
        lappend slews ""
        continue
      }
      lappend delays [expr {$arrival - $start}]
      lappend slews [pin_value $pin slew_max_rise]
    }
    dict set values $name [list $cap $delays $slews]
  }
  return $values
}

# Clock pins of every core clock sink, registers and SRAMs
proc clock_sinks {} {
  global sram_masters
  set sinks [all_registers -clock clk -clock_pins]
  foreach sram $sram_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name==$sram"] -filter "direction==input"] {
      if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc clock_arrivals {} {
  global sinks
  return [lmap pin $sinks {get_property $pin arrival_max_rise}]
}

proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc endpoint_slacks {endpoints} {
  return [lmap name $endpoints {get_property [endpoint_pin $name] slack_max}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set position [expr {$fraction * ($count - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, $count - 1)}]
  set weight [expr {$position - $low}]
  return [expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}]
}

proc report_timing_summary {source} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set text [sta::redirect_string_end]
  foreach line [split [string trim $text] "\n"] {
    note "$source: $line"
  }
}


# Extracted parasitics first, which also pick the endpoints
read_spef $spef
report_timing_summary extraction
set measured [dict create extraction [measure extraction]]

# Fit the extracted resistance of the sampled signal nets to their routed
# length on each layer and their via count, by least squares, over the
# layers that carry at least 1% of the sampled wire
proc solve {matrix vector} {
  set size [llength $vector]
  for {set col 0} {$col < $size} {incr col} {
    set pivot $col
    for {set row $col} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $col]) > abs([lindex $matrix $pivot $col])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $col]
    lset matrix $col [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $col]
    lset vector $col [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row [expr {$col + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $col] / [lindex $matrix $col $col]}]
      for {set k $col} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $col $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $col]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $vector $row]
    for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
      set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

set level_length [dict create]
dict for {name info} $nets {
  if {[dict get $info class] ne "clock"} {
    dict for {level length} [dict get $info layers] {
      dict incr level_length $level $length
    }
  }
}
set total_length [tcl::mathop::+ {*}[dict values $level_length]]
set fit_levels {}
foreach level [lsort -integer [dict keys $level_length]] {
  if {[dict get $level_length $level] >= 0.01 * $total_length} {
    lappend fit_levels $level
  }
}
set size [expr {[llength $fit_levels] + 1}]
set normal [lrepeat $size [lrepeat $size 0.0]]
set moment [lrepeat $size 0.0]
set samples {}
dict for {name info} $nets {
  if {[dict get $info class] eq "clock" || [dict get $info routed] < 5.0} {
    continue
  }
  set row [lmap level $fit_levels {
    expr {[dict exists $info layers $level] ? [dict get $info layers $level] / double($dbu) : 0.0}
  }]
  lappend row [dict get $info vias]
  set resistance [expr {[rsz::sum_parasitic_network_resist [get_nets [dict get $info net]]] / 1000.0}]
  lappend samples [list $row $resistance]
  for {set i 0} {$i < $size} {incr i} {
    lset moment $i [expr {[lindex $moment $i] + [lindex $row $i] * $resistance}]
    for {set k 0} {$k < $size} {incr k} {
      lset normal $i $k [expr {[lindex $normal $i $k] + [lindex $row $i] * [lindex $row $k]}]
    }
  }
}
set layer_resistance [solve $normal $moment]
set errors {}
foreach sample $samples {
  lassign $sample row resistance
  set estimate [tcl::mathop::+ {*}[lmap x $row r $layer_resistance {expr {$x * $r}}]]
  lappend errors [expr {abs($estimate - $resistance) / max(1e-9, $resistance)}]
}
set line "extracted resistance by layer over [llength $samples] signal nets:"
foreach level $fit_levels r [lrange $layer_resistance 0 end-1] {
  append line [format " M%d %.4f" $level $r]
}
note [format "%s kOhm/um, via %.1f Ohm, median error %.1f%%" $line \
  [expr {1000.0 * [lindex $layer_resistance end]}] [expr {100.0 * [quantile $errors 0.5]}]]
set worst_paths [find_timing_paths -path_delay max -group_path_count $endpoint_count \
  -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $worst_paths {
  lappend worst [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
unset worst_paths
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$endpoint_count - 1}]]
set endpoints [lmap entry $worst {lindex $entry 0}]
set slacks [dict create extraction [endpoint_slacks $endpoints]]
note [format "worst %d endpoints by extraction: %.1f to %.1f ps" [llength $endpoints] \
  [lindex $worst 0 1] [lindex $worst end 1]]
set sinks [clock_sinks]
set arrivals [dict create extraction [clock_arrivals]]
note [format "extraction: %d core clock sinks, mean arrival %.1f ps, median %.1f ps, %.1f to %.1f ps" \
  [llength $sinks] [mean [dict get $arrivals extraction]] [quantile [dict get $arrivals extraction] 0.5] \
  [quantile [dict get $arrivals extraction] 0.0] [quantile [dict get $arrivals extraction] 1.0]]

# Ratio of an estimate to the extraction, by class: wire capacitance per
# net, and wire delay and load slew per load whose extracted wire delay is
# at least 0.5 ps (shorter ones round to noise)
proc ratios {source} {
  global nets measured classes
  set result [dict create]
  foreach class $classes {
    dict set result $class [dict create cap {} delay {} slew {} \
      cap_estimate 0.0 cap_extraction 0.0 delay_estimate 0.0 delay_extraction 0.0]
  }
  dict for {name info} $nets {
    set class [dict get $info class]
    set weight [dict get $info weight]
    set entry [dict get $result $class]
    lassign [dict get $measured $source $name] cap delays slews
    lassign [dict get $measured extraction $name] ext_cap ext_delays ext_slews
    if {[string is double -strict $cap] && $ext_cap > 0.01} {
      dict lappend entry cap [expr {$cap / $ext_cap}]
      dict set entry cap_estimate [expr {[dict get $entry cap_estimate] + $weight * $cap}]
      dict set entry cap_extraction [expr {[dict get $entry cap_extraction] + $weight * $ext_cap}]
    }
    foreach delay $delays ext_delay $ext_delays slew $slews ext_slew $ext_slews {
      if {[string is double -strict $delay] && [string is double -strict $ext_delay]} {
        dict set entry delay_estimate [expr {[dict get $entry delay_estimate] + $weight * $delay}]
        dict set entry delay_extraction [expr {[dict get $entry delay_extraction] + $weight * $ext_delay}]
      }
      if {![string is double -strict $delay] || ![string is double -strict $ext_delay] || $ext_delay < 0.5
          || ![string is double -strict $slew] || ![string is double -strict $ext_slew] || $ext_slew <= 0.0} {
        continue
      }
      dict lappend entry delay [expr {$delay / $ext_delay}]
      dict lappend entry slew [expr {$slew / $ext_slew}]
    }
    dict set result $class $entry
  }
  return $result
}

proc report_ratios {source} {
  global classes
  set result [ratios $source]
  note "$source / extraction: median (10th..90th percentile), and ratio of the sums over the design"
  note [format "  %-6s %5s %-21s %5s %6s %-21s %5s %-21s" class nets "wire cap" sum loads "wire delay" sum "load slew"]
  foreach class $classes {
    set entry [dict get $result $class]
    set cap [dict get $entry cap]
    set delay [dict get $entry delay]
    set slew [dict get $entry slew]
    note [format "  %-6s %5d %5.3f (%5.3f..%5.3f) %5.3f %6d %5.3f (%5.3f..%5.3f) %5.3f %5.3f (%5.3f..%5.3f)" \
      $class [llength $cap] [quantile $cap 0.5] [quantile $cap 0.1] [quantile $cap 0.9] \
      [expr {[dict get $entry cap_estimate] / max(1e-9, [dict get $entry cap_extraction])}] \
      [llength $delay] [quantile $delay 0.5] [quantile $delay 0.1] [quantile $delay 0.9] \
      [expr {[dict get $entry delay_estimate] / max(1e-9, [dict get $entry delay_extraction])}] \
      [quantile $slew 0.5] [quantile $slew 0.1] [quantile $slew 0.9]]
  }
  return $result
}


# Signal wire delay of each stratum, estimate / extraction: median over the
# loads and ratio of the sums
proc report_strata {source} {
  global nets measured
  set values [dict create]
  dict for {name info} $nets {
    set stratum [dict get $info stratum]
    if {$stratum eq "clock"} {
      continue
    }
    lassign [dict get $measured $source $name] cap delays
    lassign [dict get $measured extraction $name] ext_cap ext_delays
    foreach delay $delays ext_delay $ext_delays {
      if {![string is double -strict $delay] || ![string is double -strict $ext_delay]} {
        continue
      }
      dict lappend values $stratum [list $delay $ext_delay]
    }
  }
  note "$source / extraction, signal wire delay by stratum (length um, fanout): median, sum, loads"
  foreach stratum [lsort [dict keys $values]] {
    set pairs [dict get $values $stratum]
    set ratios {}
    set estimate 0.0
    set extracted 0.0
    foreach pair $pairs {
      lassign $pair delay ext_delay
      set estimate [expr {$estimate + $delay}]
      set extracted [expr {$extracted + $ext_delay}]
      if {$ext_delay >= 0.5} {
        lappend ratios [expr {$delay / $ext_delay}]
      }
    }
    note [format "  %-12s %5.3f %5.3f %6d" $stratum [quantile $ratios 0.5] \
      [expr {$estimate / max(1e-9, $extracted)}] [llength $pairs]]
  }
}

# Slack error of the endpoints (estimate - extraction): the worst 100, those
# within the repair margin under extraction, and by extracted slack
proc endpoint_errors {source} {
  global slacks worst_count setup_margin
  set errors [lmap estimate [dict get $slacks $source] extracted [dict get $slacks extraction] {
    expr {$estimate - $extracted}
  }]
  set worst_errors [lrange $errors 0 [expr {$worst_count - 1}]]
  set margin_errors {}
  set bins [dict create]
  foreach error $errors extracted [dict get $slacks extraction] {
    if {$extracted < $setup_margin} {
      lappend margin_errors $error
    }
    if {$extracted < -20.0} {
      dict lappend bins "below -20" $error
    } elseif {$extracted < 0.0} {
      dict lappend bins "-20 to 0" $error
    } elseif {$extracted < $setup_margin} {
      dict lappend bins "0 to 20" $error
    } else {
      dict lappend bins "20 and over" $error
    }
  }
  return [dict create worst $worst_errors margin $margin_errors bins $bins]
}

proc report_endpoints {source} {
  global worst_count setup_margin
  set errors [endpoint_errors $source]
  set worst [dict get $errors worst]
  set margin [dict get $errors margin]
  note [format "%s: worst %d endpoints, slack error (estimate - extraction) mean %+.1f ps, median %+.1f ps, 10th to 90th percentile %+.1f to %+.1f ps" \
    $source [llength $worst] [mean $worst] [quantile $worst 0.5] [quantile $worst 0.1] [quantile $worst 0.9]]
  note [format "%s: %d endpoints under %.0f ps extracted, slack error mean %+.1f ps, 10th to 90th percentile %+.1f to %+.1f ps" \
    $source [llength $margin] $setup_margin [mean $margin] [quantile $margin 0.1] [quantile $margin 0.9]]
  set line "$source: slack error by extracted slack"
  foreach bin {"below -20" "-20 to 0" "0 to 20" "20 and over"} {
    if {[dict exists $errors bins $bin]} {
      append line [format ", %s ps %d endpoints %+.1f" $bin [llength [dict get $errors bins $bin]] [mean [dict get $errors bins $bin]]]
    }
  }
  note $line
  return $errors
}

proc clock_errors {source} {
  global arrivals
  return [lmap estimate [dict get $arrivals $source] extracted [dict get $arrivals extraction] {
    expr {$estimate - $extracted}
  }]
}

proc report_clock {source} {
  global arrivals
  set errors [clock_errors $source]
  set values [dict get $arrivals $source]
  note [format "%s: clock arrival mean %.1f ps, spread %.1f ps, error (estimate - extraction) mean %+.1f ps, 10th to 90th percentile %+.1f to %+.1f ps, largest %+.1f ps" \
    $source [mean $values] [expr {[quantile $values 1.0] - [quantile $values 0.0]}] [mean $errors] \
    [quantile $errors 0.1] [quantile $errors 0.9] \
    [expr {abs([quantile $errors 0.0]) > abs([quantile $errors 1.0]) ? [quantile $errors 0.0] : [quantile $errors 1.0]}]]
}

# Estimate with the given wire RC and time it. A full measurement also reads
# every sampled net; a fit step reads the endpoints and clock sinks only.
proc measure_estimate {source script {full 1}} {
  global measured slacks endpoints nets arrivals kit_dir
  eval $script
  estimate_parasitics -placement
  report_timing_summary $source
  dict set slacks $source [endpoint_slacks $endpoints]
  dict set arrivals $source [clock_arrivals]
  set result [dict create]
  if {$full} {
    dict set measured $source [measure $source]
    set unchanged 0
    dict for {name values} [dict get $measured $source] {
      if {[lindex $values 0] == [lindex [dict get $measured extraction $name] 0]} {
        incr unchanged
      }
    }
    if {$unchanged > [dict size $nets] / 2} {
      error "rc_correlation: $source left the extracted parasitics on $unchanged nets"
    }
    set result [report_ratios $source]
    report_strata $source
  }
  dict set result endpoints [report_endpoints $source]
  report_clock $source
  return $result
}

# Value of a knob at which a measure that changes linearly with it reaches
# the target, from two trials
proc secant {x0 y0 x1 y1 target} {
  if {$y1 == $y0} {
    error "rc_correlation: the fit's two trials read the same ($y0)"
  }
  return [expr {$x0 + ($target - $y0) * ($x1 - $x0) / ($y1 - $y0)}]
}

# Kit estimate, as the flow had it before any fit
set kit_rc {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
set kit [measure_estimate kit $kit_rc]

# Read the kit's per-unit-length values (kOhm/um, fF/um): its signal
# values, and M5's for the clock
proc kit_values {pattern} {
  global kit_dir
  set file [open $kit_dir/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp "$pattern -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
    error "rc_correlation: no '$pattern' line in the kit's setRC.tcl"
  }
  return [list $resistance $capacitance]
}
lassign [kit_values {set_wire_rc -signal}] signal_r signal_c
lassign [kit_values {set_layer_rc -layer M5}] clock_r clock_c

# Scale that makes the estimate's sum over the design equal the
# extraction's, each sampled net standing for its stratum
proc fit_scale {result classes metric} {
  set estimate 0.0
  set extraction 0.0
  foreach class $classes {
    set estimate [expr {$estimate + [dict get $result $class ${metric}_estimate]}]
    set extraction [expr {$extraction + [dict get $result $class ${metric}_extraction]}]
  }
  return [expr {$extraction / $estimate}]
}

# Release 1.0's estimate: capacitances fitted to run m2, the kit's resistances
measure_estimate release {
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.18338
  set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.17181
}

# Fit the capacitances first, each class's sum over the design to the
# extraction's
set signal_classes {lower middle upper}
set fit_signal_c [expr {$signal_c * [fit_scale $kit $signal_classes cap]}]
set sum_clock_c [expr {$clock_c * [fit_scale $kit clock cap]}]
note [format "capacitance fit by sums: signal %.5g fF/um (kit %.5g), clock %.5g fF/um (kit M5 %.5g)" \
  $fit_signal_c $signal_c $sum_clock_c $clock_c]

# Time one trial of a fit, and return its mean clock arrival error and the
# mean slack error of the endpoints within the repair margin
proc fit_trial {source signal_r signal_c clock_r clock_c} {
  measure_estimate $source "
    set_wire_rc -signal -resistance $signal_r -capacitance $signal_c
    set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
  " 0
  return [dict create clock [mean [clock_errors $source]] margin [mean [dict get [endpoint_errors $source] margin]]]
}

# Fit one knob so that a trial's measure reads zero, from two trials
proc fit_knob {label unit x0 x1 measure trial} {
  set e0 [dict get [{*}$trial ${label}_trial_1 $x0] $measure]
  set e1 [dict get [{*}$trial ${label}_trial_2 $x1] $measure]
  set x [secant $x0 $e0 $x1 $e1 0.0]
  note [format "%s fit: %.5g %s (trials %.5g: %+.1f ps, %.5g: %+.1f ps)" $label $x $unit $x0 $e0 $x1 $e1]
  return $x
}

# Fit the clock capacitance to the mean clock arrival, which the cell delays
# of the tree set far more than its wire resistance does. Then fit the
# signal resistance so that the endpoints within the repair margin under
# extraction read the extracted slack on average.
set fit_clock_c [fit_knob clock_capacitance fF/um $sum_clock_c [expr {0.8 * $sum_clock_c}] clock \
  [list apply {{source value} {fit_trial $source $::signal_r $::fit_signal_c $::clock_r $value}}]]
set fit_signal_r [fit_knob signal_resistance kOhm/um $signal_r [expr {1.5 * $signal_r}] margin \
  [list apply {{source value} {fit_trial $source $value $::fit_signal_c $::clock_r $::fit_clock_c}}]]

# The fitted estimate, and the flow's own (flow/setup.tcl)
measure_estimate fit "
  set_wire_rc -signal -resistance $fit_signal_r -capacitance $fit_signal_c
  set_wire_rc -clock -resistance $clock_r -capacitance $fit_clock_c
"
note [format "fit: signal %.5g kOhm/um %.5g fF/um, clock %.5g kOhm/um %.5g fF/um" \
  $fit_signal_r $fit_signal_c $clock_r $fit_clock_c]
measure_estimate flow set_wire_estimate

# Per-net rows for the record
set csv [open $out_dir/rc_correlation_nets.csv w]
set sources [dict keys $measured]
puts -nonewline $csv "net,class,stratum,fanout,hpwl_um,routed_um"
foreach source $sources {
  puts -nonewline $csv ",${source}_cap_ff,${source}_max_delay_ps"
}
puts $csv ""
dict for {name info} $nets {
  puts -nonewline $csv [format "%s,%s,%s,%d,%.2f,%.2f" $name [dict get $info class] [dict get $info stratum] \
    [dict get $info fanout] [dict get $info hpwl] [dict get $info routed]]
  foreach source $sources {
    lassign [dict get $measured $source $name] cap delays
    set largest ""
    foreach delay $delays {
      if {$delay ne "" && ($largest eq "" || $delay > $largest)} {
        set largest $delay
      }
    }
    puts -nonewline $csv [format ",%.4f,%s" $cap $largest]
  }
  puts $csv ""
}
close $csv
note "per-net values in $out_dir/rc_correlation_nets.csv"

# Endpoint slacks and clock arrivals, each source
set csv [open $out_dir/rc_correlation_worst.csv w]
puts $csv "endpoint,[join [dict keys $slacks] ,]"
foreach endpoint $endpoints index [lsearch -all $endpoints *] {
  set row [list $endpoint]
  foreach source [dict keys $slacks] {
    lappend row [format %.2f [lindex [dict get $slacks $source] $index]]
  }
  puts $csv [join $row ,]
}
close $csv
set csv [open $out_dir/rc_correlation_clock.csv w]
puts $csv "sink,[join [dict keys $arrivals] ,]"
foreach sink $sinks index [lsearch -all $sinks *] {
  set row [list [get_full_name $sink]]
  foreach source [dict keys $arrivals] {
    lappend row [format %.2f [lindex [dict get $arrivals $source] $index]]
  }
  puts $csv [join $row ,]
}
close $csv

# Global routing parasitics on the same database, which take the kit's layer
# values rather than the wire estimate
if {[info exists ::env(RC_GLOBAL_ROUTE)] && $::env(RC_GLOBAL_ROUTE)} {
  source $kit_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.2
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  report_timing_summary global_route
  dict set measured global_route [measure global_route]
  dict set slacks global_route [endpoint_slacks $endpoints]
  dict set arrivals global_route [clock_arrivals]
  report_ratios global_route
  report_strata global_route
  report_endpoints global_route
  report_clock global_route
}
close $report
