# BICHIR-DFE clock tree leaves

# Split sinks ({iterm x y} in um) by halves along the longer side until each
# group holds at most max_sinks within max_span um
proc split_sinks {sinks max_sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($width, $height)}]
  set count [llength $sinks]
  if {$count < 2 || ($count <= $max_sinks && ($span <= $max_span \
      || ($count < $max_sinks / 2 && $span <= 2 * $max_span)))} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# Fold each group of fewer than min_sinks into the nearest group, where the
# two together stay within max_span
proc merge_small {groups min_sinks max_span} {
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      set small [lindex $groups $i]
      if {[llength $small] >= $min_sinks} {
        continue
      }
      lassign [group_centre $small 1] sx sy
      set best -1
      set best_distance 1e30
      for {set j 0} {$j < $count} {incr j} {
        if {$j == $i} {
          continue
        }
        set both [concat $small [lindex $groups $j]]
        set xs [lmap sink $both {lindex $sink 1}]
        set ys [lmap sink $both {lindex $sink 2}]
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        lassign [group_centre [lindex $groups $j] 1] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$span <= $max_span && $distance < $best_distance} {
          set best $j
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        lset groups $best [concat [lindex $groups $best] $small]
        set groups [lreplace $groups $i $i]
        set merged 1
        break
      }
    }
  }
  return $groups
}

# Clock pins of a net's loads, with their places
proc net_sinks {net dbu} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "cts: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $sinks
}

proc group_centre {group dbu} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $group]
  return [list [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]]
}

# Pick a first drive from the group's size
proc leaf_master {family count} {
  foreach {limit size} {8 x2 16 x3 1000000 x4} {
    if {$count <= $limit} {
      break
    }
  }
  return [[ord::get_db] findMaster [format $family $size]]
}

proc place_leaf {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Move a group's sinks onto a new net driven by the leaf
proc attach_group {block leaf output group net_name} {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$leaf findITerm $output] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean clock arrival at the loads of a leaf driver
proc leaf_arrival {inst output} {
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Worst slew, rising or falling, at the loads of a net or a driver
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc leaf_slew {inst output} {
  return [net_slew [[$inst findITerm $output] getNet]]
}

# Resize the leaf drivers so that their loads' mean arrival comes nearest the
# target while their slew stays within max_slew, trying one step up and down
# a round. A leaf over the slew bound steps up even if that takes it further
# from the target. The ladders start with an RVT step below the weakest LVT
# drive for clusters that arrive early even then. The ICG ladder ends in the
# kit's ICGx6p67DC and ICGx8DC, which drive a cluster's 20 to 25 fF at SS with
# 15 to 25 ps less slew than ICGx5 but load the tree with 5.75 fF a pin.
proc tune_leaves {leaves target tolerance rounds max_slew} {
  set ladders {
    ICG {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    BUF {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set errors {}
    set worst_slew 0.0
    foreach leaf $leaves {
      lassign $leaf inst output
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set ladder [dict get $ladders [string range $master 0 2]]
      set step [lsearch $ladder $master]
      if {$step < 0} {
        error "cts: leaf $name has master $master, which no ladder holds"
      }
      set error [expr {[leaf_arrival $inst $output] - $target}]
      set slew [leaf_slew $inst $output]
      if {abs($error) > $tolerance || $slew > $max_slew} {
        set best_step -1
        set top $step
        foreach trial [list $step [expr {$step - 1}] [expr {$step + 1}]] {
          if {$trial < 0 || $trial >= [llength $ladder]} {
            continue
          }
          replace_cell $name [lindex $ladder $trial]
          set trial_error [expr {[leaf_arrival $inst $output] - $target}]
          set trial_slew [leaf_slew $inst $output]
          dict set tried $trial [list $trial_error $trial_slew]
          set top [expr {max($top, $trial)}]
          if {$trial_slew <= $max_slew && ($best_step < 0 || abs($trial_error) < abs($best_error))} {
            set best_step $trial
            set best_error $trial_error
          }
        }
        if {$best_step < 0} {
          set best_step $top
        }
        replace_cell $name [lindex $ladder $best_step]
        if {$best_step != $step} {
          incr changed
        }
        lassign [dict get $tried $best_step] error slew
        unset tried
      }
      lappend errors $error
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
    set errors [lsort -real $errors]
    puts [format "cts: leaf round %d, mean arrival from %+.1f to %+.1f ps of the target, worst slew %.1f ps, %d leaves resized" \
      $round [lindex $errors 0] [lindex $errors end] $worst_slew $changed]
    if {$changed == 0} {
      break
    }
  }
}

# Put a delay buffer ahead of each leaf driver whose loads still arrive more
# than threshold ps before the target, so that the leaf need not be weakened
# past the slew bound. Returns the number of buffers added.
proc delay_leaves {block leaves target threshold} {
  global delay_buffers
  if {![info exists delay_buffers]} {
    set delay_buffers 0
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set added 0
  foreach leaf $leaves {
    lassign $leaf inst output
    if {[leaf_arrival $inst $output] - $target >= -$threshold} {
      continue
    }
    set input [$inst findITerm [expr {$output eq "Y" ? "A" : "CLK"}]]
    set tree_net [$input getNet]
    set buffer [odb::dbInst_create $block $master "clkdelay_$delay_buffers"]
    set net [odb::dbNet_create $block "clkdelay_${delay_buffers}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $buffer
    }
    place_leaf $buffer [$inst getLocation]
    incr delay_buffers
    incr added
  }
  return $added
}

# Drive a clock port's loads through a buffer next to the port. The port's
# driving cell (BUFx4, RVT) gave 70 ps at a root that the tree builder had
# placed 88 um away.
proc buffer_port {block dbu port} {
  set net [[$block findBTerm $port] getNet]
  set sinks [net_sinks $net $dbu]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "clkbuf_port_$port"]
  [$buffer findITerm A] connect $net
  attach_group $block $buffer Y $sinks "clknet_port_$port"
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  place_leaf $buffer [list $x $y]
}

# Halve sinks along the longer side of their bounding box
proc halve_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Halve a leaf's sinks and give the second half a copy of the leaf driver,
# with the same inputs, at its centre. Returns the new leaf.
proc split_leaf {block dbu leaf} {
  lassign $leaf inst output
  set net [[$inst findITerm $output] getNet]
  lassign [halve_sinks [net_sinks $net $dbu]] first second
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_half"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  attach_group $block $copy $output $second "[$net getName]_half"
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $copy
  }
  place_leaf $inst [group_centre $first $dbu]
  place_leaf $copy [group_centre $second $dbu]
  return [list $copy $output]
}

# Halve a tree net's loads and drive each half with a new buffer at its
# centre, fed from the net
proc split_tree_net {block dbu net index} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set part 0
  foreach group [halve_sinks [net_sinks $net $dbu]] {
    set buffer [odb::dbInst_create $block $master "clkbuf_split_${index}_$part"]
    [$buffer findITerm A] connect $net
    attach_group $block $buffer Y $group "clknet_split_${index}_$part"
    place_leaf $buffer [group_centre $group $dbu]
    incr part
  }
}

# Buffer each clock port whose loads exceed max_slew, step up each tree and
# delay buffer over it, and split the net of a buffer at the top of the
# ladder that drives four loads or more. A long net with fewer loads is left
# to the report, because halving it keeps the wire.
proc repair_tree_slew {block dbu max_slew rounds} {
  global tree_splits
  if {![info exists tree_splits]} {
    set tree_splits 0
  }
  set ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set split 0
    set worst 0.0
    foreach port {clk pclk} {
      set slew [net_slew [[$block findBTerm $port] getNet]]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $max_slew && [$block findInst clkbuf_port_$port] eq "NULL"} {
        buffer_port $block $dbu $port
        incr resized
      }
    }
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|clkdelay)_} [$inst getName]]} {
        continue
      }
      set slew [leaf_slew $inst Y]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $max_slew} {
        continue
      }
      set step [lsearch $ladder [[$inst getMaster] getName]]
      if {$step < 0} {
        error "cts: tree buffer [$inst getName] has master [[$inst getMaster] getName], which the ladder lacks"
      }
      if {$step < [llength $ladder] - 1} {
        replace_cell [$inst getName] [lindex $ladder [expr {$step + 1}]]
        incr resized
      } elseif {![string match clkdelay_* [$inst getName]]
          && [llength [net_sinks [[$inst findITerm Y] getNet] $dbu]] >= 4} {
        split_tree_net $block $dbu [[$inst findITerm Y] getNet] $tree_splits
        incr tree_splits
        incr split
      }
    }
    puts [format "cts: tree round %d, worst slew %.1f ps, %d buffers added or resized, %d nets split" \
      $round $worst $resized $split]
    if {$resized + $split == 0} {
      break
    }
  }
}
