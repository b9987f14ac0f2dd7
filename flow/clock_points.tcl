# CORE TREE POINTS
# The points of the core clock tree where a branch can be hung, for the tree
# stage (cts.tcl) and the channel mouths (global_route.tcl).

proc escaped {name} {
  return [string map {\\ ""} $name]
}

# Delay cells for a branch that runs early, with their delay at slow under a
# light load.
if {![info exists ::delay_index]} { set ::delay_index 0 }
set ::delay_cells {sg13g2_buf_1 0.13e-9 sg13g2_dlygate4sd1_1 0.24e-9 sg13g2_dlygate4sd2_1 0.32e-9
  sg13g2_dlygate4sd3_1 0.61e-9}

# The delay cell whose delay at slow, with a light load, comes nearest the
# need, or none when no cell brings the error down.
proc delay_cell {need} {
  set best ""
  set best_error [expr {abs($need)}]
  dict for {cell delay} $::delay_cells {
    set error [expr {abs($need - $delay)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}

proc delay_in_front {inst pin_name cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set name ${prefix}_[incr ::delay_index]
  insert_buffer -buffer_cell $cell -net [get_nets [escaped [[$iterm getNet] getName]]] \
    -load_pins [sta::find_pin [escaped [$inst getName]]/$pin_name] \
    -location [list [expr {$x / double($dbu) - 6.0}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# A pin's name for the STA, from its database terminal.
proc pin_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Late clock arrival at a pin at the slow corner, in seconds.
proc late_arrival {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  return [expr {$arrival eq "" ? "" : $arrival * 1e-9}]
}

# A buffer, an inverter or a delay cell.
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# A net and every net below it through repeaters.
proc repeater_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![repeater [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# Every buffer of the core tree above the clock gates, with its latency in
# seconds from latency_cmd, place, fanout and output net. Delay cells of the
# gates are left out.
proc tree_points {latency_cmd} {
  set block [ord::get_db_block]
  set root [$block findInst u_core_clock_mux.u_mux]
  set points [list [list [$root getName] [[$root findITerm X] getNet]]]
  set queue [list [[$root findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
      if {[string match clock_balance_* [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lappend points [list [$inst getName] $output]
      lappend queue $output
    }
  }
  set tree {}
  foreach point $points {
    lassign $point name net
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr fanout }
    }
    lassign [[[$block findInst $name] findITerm X] getAvgXY] found x y
    lappend tree [list [{*}$latency_cmd [escaped $name]/X] $x $y $fanout $net]
  }
  return $tree
}

# The tree point that comes nearest the goal for the least wire. A late point
# costs four times as much, since delay can only be added later.
proc choose_point {tree x y arrival_goal} {
  set best ""
  set best_cost 1e12
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach point $tree {
    lassign $point latency point_x point_y fanout net
    if {$fanout >= 8} continue
    set distance [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
    set error [expr {($latency > $arrival_goal ? 4.0 : 1.0) * abs($latency - $arrival_goal)}]
    set cost [expr {$error / 0.05e-9 + $distance / 200.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $point
    }
  }
  return $best
}

proc take_point {tree net} {
  return [lmap entry $tree {expr {[lindex $entry 4] eq $net ? [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]] : $entry}}]
}

# CLOCK GROUPS
# Register clock pins of the free tree and behind each clock gate, through
# buffers, inverters and delay cells.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set queue [list free [[[$block findInst u_core_clock_mux.u_mux] findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue group net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match *lgcp* [$master getName]]} {
        dict set groups [$inst getName] {}
        lappend queue [$inst getName] [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue $group [$output getNet] }
        }
      } else {
        dict lappend groups $group [escaped [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $groups
}

# Mean of the given pins' values in a dictionary of pin values, or "".
proc group_mean {latencies pins} {
  set values {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} { lappend values [dict get $latencies $pin] }
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# One round of delay cells in front of the clock pin of each named gate whose
# registers' mean arrival lies more than 0.05 ns before the free registers'
# mean, from a dictionary of pin arrivals; the number of cells put in.
proc delay_early_gates {groups latencies gates prefix} {
  set block [ord::get_db_block]
  set free_mean [group_mean $latencies [dict get $groups free]]
  set changed 0
  foreach gate $gates {
    set mean [group_mean $latencies [dict get $groups $gate]]
    if {$mean eq "" || $free_mean - $mean <= 0.05e-9} continue
    set cell [delay_cell [expr {$free_mean - $mean}]]
    if {$cell eq ""} continue
    delay_in_front [$block findInst $gate] CLK $cell $prefix
    incr changed
  }
  return $changed
}

# READ REGISTERS
# The lead counts from the registers that capture A_DOUT, through repeaters at
# most, and from the mean of all registers where a bank has none.
proc read_registers {inst} {
  set pins {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $seen [$load_inst getName]]} continue
      dict set seen [$load_inst getName] 1
      set master [$load_inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [$load_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$master isSequential]} {
        lappend pins [escaped [$load_inst getName]]/CLK
      }
    }
  }
  return $pins
}

# How long a macro's clock leads the mean of its read registers' clocks, in
# seconds, or "" where it has no clock or no timed read register.
proc macro_lead {inst} {
  set clock [$inst findITerm A_CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
  set reads [lsearch -all -inline -not -exact [lmap pin [read_registers $inst] {late_arrival $pin}] ""]
  set own [late_arrival [pin_name $clock]]
  if {![llength $reads] || $own eq ""} { return "" }
  return [expr {[tcl::mathop::+ {*}$reads] / [llength $reads] - $own}]
}

# One round of delay cells in front of the clock buffer of each macro that
# leads its read registers by more than the given time, towards the tree
# stage's 0.4 ns; the number of cells put in.
proc delay_leading_macros {most prefix} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lead [macro_lead $inst]
    if {$lead eq "" || $lead <= $most} continue
    set driver [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [delay_cell [expr {$lead - 0.4e-9}]]
    if {$cell eq ""} continue
    delay_in_front [$driver getInst] A $cell $prefix
    incr changed
  }
  return $changed
}
