# BICHIR-DFE scan chain order: procedures for the scan stage, and the
# reordering of the chains by clock leaf in the clock tree stage

# Order items {object x y} as a loop that starts and ends at the west edge
# The upper half of the items runs east and the lower half comes back west.
proc west_loop {keyed} {
  set keyed [lsort -real -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $keyed $half end]]
  return [lmap item [concat $upper $lower] {lindex $item 0}]
}

# Items {instance x y} of instances at their places, in database units
proc placed {insts} {
  return [lmap inst $insts {concat [list $inst] [$inst getLocation]}]
}

# A synchronizer's first stage, which no chain may end on
proc first_stage {inst} {
  return [regexp {u_sync_[^.]*\.stage_1} [$inst getName]]
}

# Give an output pin a net
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Cells that placement repair puts into a net, and which a shift path may pass
proc repair_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The chain element behind a net: the scan input of a flop, the data input of
# a lockup latch or a scan output port, searched through repair buffers
proc chain_successor {net} {
  set front [list $net]
  set found {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[repair_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: [$net getName] leads to [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# The flops and latches of a chain from its scan input, and its scan output
proc chain_elements {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    lassign [chain_successor $net] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan order: chain $chain ends at [$object getName]"
      }
      return $elements
    }
    lappend elements $object
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    if {$net eq "NULL" || [llength $elements] > 100000} {
      error "scan order: chain $chain stops after [llength $elements] elements"
    }
  }
}

# The net that a chain's first element takes from its scan input: behind the
# port's input buffer, if the port drives one
proc chain_start_net {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [repair_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# The pin that a chain's last flop drives toward its scan output: the input of
# the port's output buffer, or the port itself
proc chain_end_pin {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [repair_buffer [$driver getInst]]} {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

# Remove the repair buffers that a list of nets leaves driving nothing, and
# those ahead of them
proc remove_idle_buffers {nets} {
  set removed 0
  set destroyed [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![repair_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# The net that carries a shift hop from a chain element's output net toward
# a pin at x y (database units). A hop longer than the span gets a buffer
# beside its driver, so that the wire to a far scan input does not load the
# driver's functional net: placement saw the old chain order, not this one.
proc hop_net {block driver net x y span_dbu} {
  lassign [$driver getLocation] dx dy
  if {abs($x - $dx) + abs($y - $dy) <= $span_dbu} {
    return $net
  }
  set index [incr ::scan_hop_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_hop_$index]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block scan_hop_${index}_net]
  [$buffer findITerm Y] connect $out
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $out
}

# Count the hops of the chains whose two flops hang on different leaf drivers
proc leaf_changes {block chain_count} {
  set changes 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    foreach element [chain_elements $block $chain] {
      set leaf [[[[$element findITerm CLK] getNet] getFirstOutput] getInst]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# Order the clk flops of the chains by clock leaf, so that a shift hop joins
# two flops of one leaf driver except where the chain passes to the next leaf
# (doc/plan.rst, Modes and scan). Each chain keeps its length, and the first
# chain keeps its pclk flops and lockup latch. The leaves are cut into bands
# from south to north, each band a loop from the west edge by the leaves'
# centres, and each leaf's flops follow one another from the nearest. Hops
# longer than hop_span um are buffered at their driver.
proc order_chains_by_leaf {block dbu hop_span} {
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  set before [leaf_changes $block $chain_count]

  # Keep each chain's prefix up to its last lockup latch; pool the clk flops
  set pclk_flops [dict create]
  foreach cell [all_registers -clock pclk -edge_triggered] {
    dict set pclk_flops [sta::sta_to_db_inst $cell] 1
  }
  set kept {}
  set needed {}
  set pool {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [chain_elements $block $chain]
    set last_latch -1
    set index 0
    foreach element $elements {
      if {[string match DLL* [[$element getMaster] getName]]} {
        set last_latch $index
      }
      incr index
    }
    set prefix [lrange $elements 0 $last_latch]
    set rest [lrange $elements [expr {$last_latch + 1}] end]
    foreach flop $rest {
      if {[dict exists $pclk_flops $flop]} {
        error "scan order: pclk flop [$flop getName] behind the lockup of chain $chain"
      }
    }
    lappend kept $prefix
    lappend needed [llength $rest]
    lappend pool {*}$rest
  }

  # Group the pooled flops by the leaf driver of their clock pin
  set leaf_flops [dict create]
  foreach flop $pool {
    set leaf [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend leaf_flops $leaf $flop
  }
  set keyed {}
  dict for {leaf flops} $leaf_flops {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend keyed [list $leaf [expr {$sx / [llength $flops] / $dbu}] [expr {$sy / [llength $flops] / $dbu}] [llength $flops]]
  }

  # Cut the leaves into bands of equal flop count from south to north
  set keyed [lsort -real -index 2 $keyed]
  set bands [expr {max(1, $chain_count)}]
  set total [llength $pool]
  set order {}
  set band {}
  set counted 0
  set band_index 1
  foreach item $keyed {
    lappend band $item
    incr counted [lindex $item 3]
    if {$counted * $bands >= $total * $band_index} {
      lappend order {*}[west_loop $band]
      set band {}
      incr band_index
    }
  }
  lappend order {*}[west_loop $band]

  # Follow each leaf's flops from the one nearest the chain's last place
  set flat {}
  set px 0
  set py 0
  foreach leaf $order {
    set rest [dict get $leaf_flops $leaf]
    while {[llength $rest]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach flop $rest {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend flat $flop
      lassign [$flop getLocation] px py
    }
  }

  # Stitch each chain again with its own length, off synchronizer first stages
  set next 0
  set span_dbu [expr {$hop_span * $dbu}]
  set ::scan_hop_buffers 0
  set left {}
  set ends {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ends [chain_end_pin $block $chain]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set prefix [lindex $kept $chain]
    set count [lindex $needed $chain]
    set members [lrange $flat $next [expr {$next + $count - 1}]]
    incr next $count
    if {$count == 0} continue
    if {[first_stage [lindex $members end]]} {
      set index [expr {[llength $members] - 1}]
      while {$index >= 0 && [first_stage [lindex $members $index]]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan order: chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    set driver ""
    if {[llength $prefix]} {
      set driver [lindex $prefix end]
      set previous [output_net $driver [expr {[string match DLL* [[$driver getMaster] getName]] ? "Q" : "QN"}]]
    } else {
      set previous [chain_start_net $block $chain]
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      lappend left [$si getNet]
      $si disconnect
      if {$driver ne ""} {
        set previous [hop_net $block $driver $previous {*}[$flop getLocation] $span_dbu]
      }
      $si connect $previous
      set previous [output_net $flop QN]
      set driver $flop
    }
    lassign [lindex $ends $chain] kind end
    lappend left [$end getNet]
    $end disconnect
    if {$kind eq "iterm"} {
      set previous [hop_net $block $driver $previous {*}[[$end getInst] getLocation] $span_dbu]
    }
    $end connect $previous
  }
  set removed [remove_idle_buffers [lsort -unique $left]]

  # Trace every chain again: its length, and every pooled flop once
  set seen [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [chain_elements $block $chain]
    set expected [expr {[llength [lindex $kept $chain]] + [lindex $needed $chain]}]
    if {[llength $elements] != $expected} {
      error "scan order: chain $chain holds [llength $elements] elements, not $expected"
    }
    if {[first_stage [lindex $elements end]]} {
      error "scan order: chain $chain ends on [[lindex $elements end] getName]"
    }
    foreach element $elements {
      if {[dict exists $seen $element]} {
        error "scan order: [$element getName] is on two chains"
      }
      dict set seen $element 1
    }
  }
  foreach flop $pool {
    if {![dict exists $seen $flop]} {
      error "scan order: [$flop getName] left its chain"
    }
  }
  set after [leaf_changes $block $chain_count]
  puts "scan order: [llength $pool] clk flops of $chain_count chains on [dict size $leaf_flops] leaf drivers,\
    $before leaf changes along the chains before and $after after, $removed idle repair buffers removed,\
    $::scan_hop_buffers hops over $hop_span um buffered"
}
