# Hold buffer count by the pin each chain ends at

source flow/setup.tcl
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
set database $build_dir/$stage.odb
if {![file exists $database]} {
  error "hold buffers: $database does not exist"
}
read_db $database
set block [ord::get_db_block]

proc hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Follow a net through further hold buffers to the pins it ends at
proc chain_ends {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[hold_buffer $inst] && $depth < 50} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[chain_ends [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend ends [list [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  return $ends
}

# Count the buffers, and the ends of each chain from its first buffer
set buffers 0
set chains 0
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr buffers
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL"} {
    continue
  }
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
    continue
  }
  incr chains
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach end [chain_ends [$output getNet] 0] {
      lassign $end pin master
      if {$pin eq "SI"} {
        set kind "scan input"
      } elseif {[[[$block getDb] findMaster $master] isBlock]} {
        set kind "SRAM input"
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind "flip-flop $pin"
      } else {
        set kind "gate input"
      }
      dict incr kinds $kind
    }
  }
}
puts "hold buffers: $buffers buffers in $chains chains on $database"
dict for {kind count} $kinds {
  puts [format "hold buffers: %5d chain ends at a %s" $count $kind]
}
if {$buffers == 0} {
  error "hold buffers: no cell named hold* in $database"
}
