# SCAN CHAINS
# Eight chains of equal length are stitched by location once cells are placed.
# Flops on the core clock tree are ordered through the west channels, a
# serpentine of vertical strips over the centre and the east channels, and cut
# into chains, and the APB tree's flops close the last chain behind a lockup
# latch. The TAP's flops (tck tree) stay out and hold their state in
# shift. No chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set strip [expr {round(100.0 * $dbu)}]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 930 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The instance or port at the root of a clock pin's tree, through clock gates
# and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# PORT BUFFERS
# The flow buffers its ports before global placement, while the scan ports
# still hang free, so each scan port gets its own buffer here: sign-off wants
# a buffer between every switching port and the logic. It stands where the
# pin meets the core, and detailed placement legalizes it.
proc port_point {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
  return [list $x $y]
}
proc port_buffer {name bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $buffer setLocation {*}[port_point $bterm]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# SCAN MODE BUFFERS
# Case analysis holds scan_mode, so buffer_ports and repair_design leave its net
# alone. Each group of up to eight loads in one channel or in the centre, taken
# west to east, gets its own buffer at the group's centre. This comes before
# the stitching, whose database edits leave the parasitics that insert_buffer
# needs out of date (EST-0104).
set mode_net [[$block findBTerm scan_mode] getNet]
set loads {}
foreach iterm [$mode_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set zone centre
  dict for {key box} [lindex [channel_layout] 0] {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { set zone $key }
  }
  lappend loads [list $x $y [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $zone]
}
set groups {}
foreach load [lsort -index 3 [lsort -integer -index 0 $loads]] {
  if {![llength $groups] || [llength [lindex $groups end]] == 8 || [lindex $groups end end 3] ne [lindex $load 3]} {
    lappend groups [list $load]
  } else {
    lset groups end [concat [lindex $groups end] [list $load]]
  }
}
set index 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$mode_net getName]] \
    -load_pins [lmap load $group {get_pins [lindex $load 2]}] -location [list $x $y] \
    -buffer_name scan_mode_buffer_$index
  incr index
}

# FLOPS BY CLOCK TREE
set scan_enable [port_net scan_en]
set core_flops {}
set apb_flops {}
set held 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  connect_pin $inst SCE $scan_enable
  set root [clock_root [$inst findITerm CLK]]
  if {[string match *u_core_clock_mux* $root]} {
    lappend core_flops $inst
  } elseif {[string match *u_apb_clock_mux* $root]} {
    lappend apb_flops $inst
  } else {
    connect_pin $inst SCD [[$inst findITerm Q] getNet]
    incr held
  }
}

# ORDER
# A chain never jumps from one macro channel to another across a macro. It
# enters each channel at the mouth, runs out along the upper pin row and back
# along the lower one. West channels come first from north to south, then
# strips of the centre west to east, up the even strips and down the odd ones,
# then east channels in the direction that the last strip ends.
proc scan_order {flops strip} {
  lassign [channel_layout] boxes
  set channels [dict create]
  set centre {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set zone ""
    dict for {key box} $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { set zone $key }
    }
    if {$zone eq ""} {
      set column [expr {$x / $strip}]
      lappend centre [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    } else {
      lassign [dict get $boxes $zone] x_low y_low x_high y_high
      set upper [expr {2 * $y >= $y_low + $y_high}]
      set depth [expr {[string match channel_west_* $zone] ? $x_high - $x : $x - $x_low}]
      dict lappend channels $zone [list [expr {$upper ? 0 : 1}] [expr {$upper ? $depth : -$depth}] $inst]
    }
  }
  set centre [lsort -integer -index 0 [lsort -integer -index 1 $centre]]
  set west {}
  set east {}
  foreach key [dict keys $boxes] {
    set low [lindex [dict get $boxes $key] 1]
    if {[string match channel_west_* $key]} { lappend west [list $low $key] } else { lappend east [list $low $key] }
  }
  set last_column [expr {[llength $centre] ? [lindex $centre end 0] : 0}]
  set west [lsort -integer -decreasing -index 0 $west]
  set east [lsort -integer [expr {$last_column % 2 ? "-increasing" : "-decreasing"}] -index 0 $east]
  set order {}
  foreach entry [concat $west [list centre] $east] {
    if {$entry eq "centre"} {
      foreach flop $centre { lappend order [lindex $flop 2] }
      continue
    }
    set key [lindex $entry 1]
    if {![dict exists $channels $key]} continue
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $channels $key]]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}
set core_order [scan_order $core_flops $strip]
set apb_order [scan_order $apb_flops $strip]
set total [expr {[llength $core_order] + [llength $apb_order]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]

set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set last_core [lrange $core_order [expr {($chain_count - 1) * $length}] end]
lappend chains [concat $last_core $apb_order]

# CHAIN ENDS
# In the functional modes the scan ports are timed against the core clock, so
# a chain's first and last flops are port registers, whose clock arrival
# sign-off holds within 0.5 ns of the mean. A flop behind a clock gate runs a
# gate and its own subtree late (0.61 ns over the mean at capture bank 0's
# read data in the second clean run). Each end therefore swaps with the
# nearest flop of its chain on the free tree that is no synchronizer stage.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} { return 1 }
    if {![string match sg13g2_buf* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc free_end {flop} {
  return [expr {![gated $flop] && ![regexp {_sync\.stage_} [$flop getName]]}]
}
set swapped 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set ends [list 0 [expr {[llength $flops] - 1}]]
  set reach [llength $flops]
  # The last chain ends in the APB flops: only its head can move, and only
  # among its core flops.
  if {$chain == $chain_count - 1 && [llength $apb_order]} {
    set ends {0}
    set reach [llength $last_core]
  }
  foreach end $ends {
    if {[free_end [lindex $flops $end]]} continue
    set step [expr {$end == 0 ? 1 : -1}]
    for {set index [expr {$end + $step}]} {$index >= 0 && $index < $reach} {incr index $step} {
      if {![free_end [lindex $flops $index]]} continue
      set flop [lindex $flops $index]
      lset flops $index [lindex $flops $end]
      lset flops $end $flop
      incr swapped
      break
    }
  }
  lset chains $chain $flops
}
set last_core [lrange [lindex $chains end] 0 [expr {[llength $last_core] - 1}]]

# STITCHING
set db [ord::get_db]
set last_core_flop [lindex $last_core end]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops [lindex $chains $chain]
  if {[regexp {_sync\.stage_one} [[lindex $chain_flops end] getName]]} {
    set chain_flops [lreplace $chain_flops end-1 end [lindex $chain_flops end] [lindex $chain_flops end-1]]
  }
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer scan_in_buffer_$chain $bterm]
  connect_pin $buffer A [port_net "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  connect_pin $buffer X $net
  foreach flop $chain_flops {
    connect_pin $flop SCD $net
    set net [[$flop findITerm Q] getNet]
    if {$flop ne $last_core_flop || ![llength $apb_order]} continue

    # A negative latch on the core flop's clock holds its data for half a cycle,
    # so the APB tree can be late against the core tree.
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_latch]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
    connect_pin $tie L_HI $tie_net
    connect_pin $latch RESET_B $tie_net
    connect_pin $latch GATE_N [[$flop findITerm CLK] getNet]
    connect_pin $latch D $net
    set net [odb::dbNet_create $block scan_lockup_q]
    connect_pin $latch Q $net
    foreach cell [list $latch $tie] {
      $cell setLocation {*}[$flop getLocation]
      $cell setPlacementStatus PLACED
    }
  }

  # scan_out drops its tie-low cell and takes the chain's last flop through a
  # buffer of its own.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set buffer [port_buffer scan_out_buffer_$chain $bterm]
  connect_pin $buffer A $net
  set port [odb::dbNet_create $block scan_out_buffered_$chain]
  connect_pin $buffer X $port
  $bterm connect $port
  # What drove the port before (a tie cell, or the flow's port buffer and
  # its tie cell) goes.
  while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set input [lsearch -inline -all -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old [expr {[llength $input] == 1 ? [lindex $input 0] : "NULL"}]
  }
}
utl::info FLW 931 "Scan chains of [join [lmap c $chains {llength $c}] {, }] flops,\
  [llength $apb_order] APB flops behind a lockup latch, $held flops held out,\
  $swapped gated chain ends swapped for free-tree flops, a buffer at each scan port"

