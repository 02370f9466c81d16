# BLOCKS' REGISTERS ON THE LEVEL'S MEAN
# The tree builder clocks a hardened block's pin so that the block's registers fall near the
# latest of the level's own registers, not their mean: the top's registers then stood 31 ps
# ahead of the partitions' at SS once routed (r11, flat timing: 321.0 against 352 ps), and flat
# timing, which counts the port budgets from the mean of all sinks, missed setup on the pc_
# input paths by 13.6 ps. Here every branch of the tree that holds registers but no block is
# delayed by the same chain of buffers, at the point where it leaves a branch that leads to a
# block, until the level's registers stand on the blocks' mean, less the shift that routing
# was seen to add (block_clock_routing_shift). A chain at the head of a branch delays all its
# registers alike, and their paths among themselves share it.

# The block's mean register arrival from its clock pin, which its views step writes.
proc block_clock_view_arrival {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {mean_arrival_ps ([0-9.]+)} $text -> arrival]} {
    error "no mean arrival in $path"
  }
  return $arrival
}

proc block_clock_is_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match fakeram* [$master getName]]}]
}

# Registers (SRAMs among them) and blocks below a clock net, through buffers and gates.
proc block_clock_counts {net} {
  set registers 0
  set blocks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[block_clock_is_block $inst]} {
      incr blocks
      continue
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      incr registers
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [block_clock_counts [$output getNet]] r b
        incr registers $r
        incr blocks $b
      }
    }
  }
  return [list $registers $blocks]
}

# The load pins where branches of registers alone leave branches that lead to a block.
proc block_clock_branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[block_clock_is_block $inst]} {
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $output eq ""} {
      lappend pins $iterm
      continue
    }
    lassign [block_clock_counts $output] registers blocks
    if {$blocks == 0} {
      lappend pins $iterm
    } else {
      set pins [concat $pins [block_clock_branch_pins $output]]
    }
  }
  return $pins
}

proc block_clock_pin {iterm} {
  return [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] \
    -filter "name == [[$iterm getMTerm] getName]"]
}

# The late arrival (ps) at the level's own registers of a clock, and at the blocks' registers.
proc block_clock_means {block clock view_arrival} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || $cell eq "csx_part" ||
        [lmap c [get_property $pin clocks] {get_name $c}] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  set block_total 0.0
  set blocks 0
  foreach inst [$block getInsts] {
    if {![block_clock_is_block $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set arrival [get_property [block_clock_pin $iterm] arrival_max_rise]
        set block_total [expr {$block_total + $arrival + $view_arrival}]
        incr blocks
      }
    }
  }
  if {$count == 0 || $blocks == 0} {
    error "block_clock_means: $count registers and $blocks blocks on $clock"
  }
  return [list [expr {$total / $count}] [expr {$block_total / $blocks}]]
}

# Delays the registers' branches of the clock that enters at port PORT, one buffer a round on
# each branch, until the registers' mean reaches the blocks' less SHIFT, and stops before a round
# that would pass the aim by more than it leaves short. Returns the number of buffers on each
# branch.
proc block_clock_balance {block port view_file cell shift {rounds 8}} {
  set view_arrival [block_clock_view_arrival $view_file]
  set net [[$block findBTerm $port] getNet]
  set pins [block_clock_branch_pins $net]
  if {![llength $pins]} {
    error "block_clock_balance: no branch of registers alone below $port"
  }
  set names [lmap iterm $pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lassign [block_clock_means $block $port $view_arrival] registers blocks
  puts [format "block clock: %d register branches; registers %.1f ps, blocks' registers %.1f ps (view %.1f ps), aim %.1f ps" \
    [llength $names] $registers $blocks $view_arrival [expr {$blocks - $shift}]]
  set stages 0
  set stage_delay 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    set gap [expr {$blocks - $shift - $registers}]
    if {$gap <= 0 || ($stages > 0 && $gap < $stage_delay / 2)} {
      break
    }
    foreach name $names {
      lassign $name inst_name mterm
      set load [get_pins -of_objects [sta::find_instance $inst_name] -filter "name == $mterm"]
      if {[llength $load] != 1} {
        error "block_clock_balance: no pin $mterm on $inst_name"
      }
      # Beside the load, so that the tree's own buffer still drives the long wire: placed by
      # the tool next to the driver, a BUFx4 drove 119 um of it at 41 ps (FF) on one branch
      # and 18 ps on a short one.
      lassign [[[ord::get_db_block] findInst $inst_name] getLocation] x y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins $load -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clk_block_delay -net_name clk_block_delay
    }
    estimate_parasitics -placement
    lassign [block_clock_means $block $port $view_arrival] after blocks
    set stage_delay [expr {$after - $registers}]
    set registers $after
    incr stages
    puts [format "block clock: round %d, registers %.1f ps (%.1f ps a buffer), blocks' registers %.1f ps" \
      $round $registers $stage_delay $blocks]
  }
  return $stages
}

