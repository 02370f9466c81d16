source flow/lib/setup.tcl
source flow/lib/ports.tcl
source flow/lib/block_clock.tcl
read_stage place
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers that feed them. Their clock pins leave the clock net while the tree is built and are
# then hung on the nearest leaf of their own clock's register tree, so that each SRAM is clocked
# with its flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# The net at the head of a tree: up through the tree's buffers to the net that the clock came on.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# CLOCK TREE
# The tree is built of SLVT buffers. Sign-off derates every clock path by 5% each way, and a port
# path gets no credit for the clock path it shares with its register, so each 100 ps of insertion
# costs a port register 10 ps of its setup and hold window.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_nets {}
if {$clock_trunk} {
  source flow/lib/trunk.tcl
  # The other clocks keep trees of their own: every net at a register clock pin that the trunk
  # left alone.
  set tree_nets [lmap net $tap_nets {$net getName}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL" &&
          [$net getName] ni $tree_nets && ![string match clk_trunk_* [$net getName]]} {
        lappend tree_nets [$net getName]
      }
    }
  }
  set tree_nets [concat [list -clk_nets [lsort -unique $tree_nets]] [flow_leaf_tree_options]]
}

# TREE ROOT
# A level may place the root of one clock's tree itself. The tree builder then builds from that
# buffer's net and the other clocks' ports in one pass, which leaves the nets behind clock muxes
# as they are, and builds those nets' trees in a second pass. The root's net goes first, so that
# a clock mux's input from it counts among its sinks, as in a tree built from the port: with the
# APB clock's port first, that port took the 82 registers behind the mux, and the core tree on
# the other 11,116 sinks came out 17 levels deep (registers at 530 ps) against 12 (371 ps).
set later_nets {}
if {[info exists cts_root_location]} {
  set register_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
        lappend register_nets [$net getName]
      }
    }
  }
  set root [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [sta::find_net $cts_root_clock] \
    -location $cts_root_location -buffer_name clkbuf_root -net_name clk_root_net]
  detailed_placement
  set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
  set first_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [get_full_name $source] ne $cts_root_clock} {
        lappend first_nets [$port getNet]
      }
    }
  }
  set first_nets [concat [list [$root_net getName]] [lsort -unique [lmap net $first_nets {$net getName}]]]
  foreach net [lsort -unique $register_nets] {
    if {$net ni $first_nets && $net ne $cts_root_clock} {
      lappend later_nets $net
    }
  }
  set tree_nets [list -clk_nets $first_nets]
  puts "tree root [get_full_name $root] at $cts_root_location; first pass $first_nets; second pass $later_nets"
}

# Sign-off holds the clock pins' slew to 60 ps at TT. The tree is built at SS, where the same
# leaves are about a third slower, so a level may give the tree a slew aim at SS of its own.
if {[info exists cts_clock_slew]} {
  set_max_transition -clock_path $cts_clock_slew [all_clocks]
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  {*}$tree_nets {*}[flow_tree_options $cts_max_skew] {*}$cts_options
if {[llength $later_nets]} {
  clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -clk_nets $later_nets {*}[flow_tree_options $cts_max_skew] {*}$cts_options
}

# Leaf nets are those whose loads are all register clock pins; a hardened block's clock pin is no
# register (r10 hung the directory SRAM on the net into u_part1's clock pin, 220 ps early).
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    } else {
      set sinks -1000000
    }
  }
  if {$driver ne "" && $sinks > 0} {
    lappend leaves [list $net [$driver getInst]]
  }
}
foreach {pin clock_net} $sram_clocks {
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[tree_root $net] ne $clock_net} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$clock_net getName] for [[$pin getInst] getName]"
  }
  # An SRAM whose read paths need an early clock is hung the level's given number of tree levels
  # above its register leaf, within the skew that the hierarchy allows.
  set name [[$pin getInst] getName]
  set levels 0
  if {[info exists sram_clock_lead] && [dict exists $sram_clock_lead $name]} {
    set levels [dict get $sram_clock_lead $name]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set upper ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set upper [$input getNet]
          }
        }
      }
    }
    if {$upper eq ""} {
      error "no tree level above [$best getName] for $name"
    }
    set best $upper
  }
  $pin connect $best
  puts "SRAM clock $name on [$best getName], $levels levels above the leaf, leaf driver [expr {$best_distance / 1000.0}] um away"
  # The tree was built without the SRAM's clock pin, so a leaf that takes one may get the next
  # larger buffer (sram_leaf_upsize): at the top a BUFx12f leaf of 64 registers and an SRAM read
  # 80.4 ps of slew at SS once routed, over the tree's aim of 72, and sign-off 61.1 ps at TT
  # against 60 (trial t1b of r12).
  if {$levels == 0 && [info exists sram_leaf_upsize] && $sram_leaf_upsize} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    set size [lsearch $sizes [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      set larger [lindex $sizes [expr {$size + 1}]]
      replace_cell [sta::find_instance [$driver getName]] $larger
      puts "SRAM clock $name: leaf driver [$driver getName] now $larger"
    }
  }
}

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$clock_trunk} {
  source flow/lib/trunk_match.tcl
}
report_stage cts_built
report_clock_skew > $build/cts_built.skew.rpt

# BLOCKS ON THE REGISTERS' MEAN
# A level with hardened blocks may delay its own registers' branches onto the blocks' registers
# (flow/lib/block_clock.tcl); the port budgets then count from the new mean, so the constraints
# are read again.
if {[info exists block_clock_view]} {
  set stages [block_clock_balance $block $block_clock_port $block_clock_view $block_clock_cell \
    $block_clock_routing_shift]
  puts "block clock: $stages buffers on each register branch"
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_stage cts_balanced
  report_clock_skew > $build/cts_balanced.skew.rpt
}

# TIMING REPAIR
# Hold is repaired without margin on estimated wires: a margin here left hold buffers on port
# paths that setup could not pay for once routed, at the top. The routed stages keep 2 ps. The
# level's settings may give a margin of their own (cts_hold_margin).
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $cts_hold_margin

# INPUT PORT HOLD
# The repair puts hold delay at a register's D pin, behind the gate where the port's data and the
# register's enable meet, so it costs the enable's setup: on the partition the routed repair
# stopped short, and sign-off read hold at FF 2 ps short on 32 cin_data and rin_data registers
# that the tree stage had estimated at +10 ps. Here the port's data alone gets a buffer, after the
# port's input buffer, wherever its register keeps less than the level's floor of hold slack. The
# buffer is SLVT: an RVT one took 34 ps at SS, and the same registers then missed setup by 14 ps.
if {$port_hold_floor > 0} {
  set added 0
  foreach pair [input_port_registers $block] {
    lassign $pair target register
    set d [register_d_pin $register]
    if {$d eq ""} {
      continue
    }
    set slack [get_property $d slack_min]
    if {$slack ne "" && $slack < $port_hold_floor} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [sta::find_net [$target getName]] \
        -buffer_name port_hold]
      # The later setup repairs would take the buffer out again, as they did in a first trial.
      set_dont_touch $buffer
      incr added
    }
  }
  puts "input port hold buffers: $added"
}
detailed_placement
check_placement
estimate_parasitics -placement
write_stage cts_func
report_stage cts_func
report_clock_skew > $build/cts_func.skew.rpt
