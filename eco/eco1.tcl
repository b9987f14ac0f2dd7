# Runs on release 1.1's final database, after fill and decap, and writes the
# patched design as 6_1_fill.odb of its own flow variant. No cell is added,
# removed or moved: spare gates are taken off their ties and joined to the
# registers that the change needs, and only the nets that changed are routed
# again. Figures go to REPORTS_DIR/eco1.txt.
read_db $::env(ECO1_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco1.txt w]
proc figure {name value} {
  puts $::report "$name $value"
  utl::info FLW 960 "$name $value"
}

# REGISTERS
# Each register is found by its RTL name. Every flop of the library resets to
# 0, so synthesis keeps a register whose RTL reset value is 1 inverted in its
# flop and marks the cell name _PN1 (inhibit_enable and the initializer's
# state bit 0).
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "[llength $found] instances match $pattern, expected 1"
  }
  set flop [lindex $found 0]
  if {[$flop findITerm RESET_B] eq "NULL" || [$flop findITerm Q] eq "NULL"} {
    utl::error FLW 962 "[$flop getName] is not a flop with Q and RESET_B"
  }
  return $flop
}
proc output_net {flop inverted} {
  set stored_inverted [string match {*_PN1*} [$flop getName]]
  if {$stored_inverted != $inverted} {
    utl::error FLW 963 "[$flop getName] holds its value [expr {$stored_inverted ? {inverted} : {true}}]"
  }
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} { utl::error FLW 964 "Q of [$flop getName] is on no net" }
  return $net
}

set inhibit_flop [register {u_event_flags.stim_inhibit*}]
set init_start_flop [register {u_mbist_controller.init_start*}]
set inhibit_enable_n [output_net [register {u_core_regs.inhibit_enable*}] 1]
set bist_busy [output_net [register {u_mbist_controller.busy*}] 0]
set init_state_0_n [output_net [register {u_template_init.state*0*$_DFF*}] 1]
set init_state_1 [output_net [register {u_template_init.state*1*$_DFF*}] 0]
set bist_state_0 [output_net [register {u_mbist_controller.state*0*$_DFF*}] 0]
set bist_state_1 [output_net [register {u_mbist_controller.state*1*$_DFF*}] 0]
set bist_state_2 [output_net [register {u_mbist_controller.state*2*$_DFF*}] 0]
set fail_term [[$inhibit_flop findITerm D] getNet]
set old_init_start [[$init_start_flop findITerm D] getNet]

# SPARE GROUPS
# A spare cell is free while every input but the flop's clock is on one of
# its group's tie nets.
proc free_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]]} { return 0 }
  }
  return 1
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2_1|nor2_1|inv_1|mux2_1|flop)$} [$inst getName] -> group kind]} continue
  if {![free_gate $inst]} continue
  dict set groups $group $kind $inst
}
figure spare_groups [dict size $groups]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc net_centre {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {!$count} { utl::error FLW 967 "No driver on [lmap net $nets {$net getName}]" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest group with the kind free that keeps a free gate and its flop.
proc take {kind point} {
  lassign $point x y
  set best ""
  set best_distance 1e30
  dict for {group gates} $::groups {
    if {![dict exists $gates $kind] || ![dict exists $gates flop]} continue
    if {[dict size $gates] <= 2} continue
    lassign [centre [dict get $gates $kind]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 965 "No spare $kind left" }
  set gate [dict get $::groups $best $kind]
  dict unset ::groups $best $kind
  return $gate
}

# NETS THAT CHANGE
# Wires of every net whose pins change are destroyed, and the incremental
# global route then routes those nets alone. The routing layers stay as the
# routes were made, since a lower top layer routes every net on Metal5 again
# (DRT-0415), but Metal5 has no capacity left for new routes, so that it keeps
# its mask. The waveform bus stays out of global routing as in the flow.
source $::env(FLOW_DIR)/fastroute.tcl
foreach layer $::env(ECO1_FULL_LAYERS) {
  set_global_routing_layer_adjustment $layer 1.0
}
set bus_nets {}
foreach bterm [$block getBTerms] {
  if {![string match wave_* [$bterm getName]]} continue
  [$bterm getNet] setSpecial
  lappend bus_nets [$bterm getNet]
}
global_route -start_incremental -allow_congestion
set changed {}
proc touch {net} {
  if {[lsearch -exact $::changed $net] < 0} { lappend ::changed $net }
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}
set used {}
proc gate {kind name inputs reference_nets} {
  set inst [take $kind [net_centre $reference_nets]]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $::block eco1_$name]
  foreach {pin input} $inputs { join_pin $inst $pin $input }
  join_pin $inst [expr {$kind eq "mux2_1" ? "X" : "Y"}] $net
  lappend ::used [list $inst $name $reference_nets]
  return $net
}

# INHIBIT WHILE BIST OR THE INITIALIZER IS BUSY
# stim_inhibit takes inhibit_enable && (|fail_flags || busy). Its old input is
# the fail term, so a mux passes inhibit_enable while BIST or the initializer
# is busy, and the fail term otherwise. BIST is busy while its flop is set,
# and the initializer while its state is not idle (state 0 is idle).
set not_busy_part [gate nor2_1 busy_parts [list A $bist_busy B $init_state_1] \
  [list $bist_busy $init_state_1 $init_state_0_n]]
set unit_busy [gate nand2_1 unit_busy [list A $not_busy_part B $init_state_0_n] \
  [list $bist_busy $init_state_1 $init_state_0_n]]
set inhibit_enable [gate inv_1 inhibit_enable [list A $inhibit_enable_n] [list $inhibit_enable_n $fail_term]]
set inhibit_next [gate mux2_1 inhibit_next [list A0 $fail_term A1 $inhibit_enable S $unit_busy] \
  [list $fail_term $unit_busy $inhibit_enable]]
join_pin $inhibit_flop D $inhibit_next

# INITIALIZER START AFTER BIST
# The start now comes from state BIST_GUARD_OUT (6) in place of BIST_DISABLE
# (7), so that the initializer's busy bit rises where BIST's falls.
set guard_high [gate nand2_1 guard_high [list A $bist_state_2 B $bist_state_1] \
  [list $bist_state_2 $bist_state_1 $bist_state_0]]
set init_start_next [gate nor2_1 init_start_next [list A $guard_high B $bist_state_0] \
  [list $guard_high $bist_state_0]]
join_pin $init_start_flop D $init_start_next

# GATES USED
# Each gate's distance is taken to the farthest register whose output it
# reads or whose input it drives.
foreach entry $used {
  lassign $entry inst name reference_nets
  lassign [centre $inst] x y
  set farthest 0.0
  foreach iterm [concat [$inst getITerms]] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match spare_* [$net getName]]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![string match *sdf* [[$peer getMaster] getName]]} continue
      lassign [centre $peer] px py
      set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
    }
  }
  puts $report [format "gate %s %s %s at %.1f %.1f farthest_register_um %.1f" $name [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$farthest / $dbu}]]
}
figure spare_gates_used [llength $used]
set touched_groups [lsort -unique [lmap entry $used {regsub {^spare_(\d+)_.*$} [[lindex $entry 0] getName] {\1}}]]
figure spare_groups_used [llength $touched_groups]
foreach group $touched_groups {
  puts $report "group $group free_after [lsort [dict keys [dict get $groups $group]]]"
}

# ROUTE
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
figure nets_changed [llength $changed]
foreach net $changed { puts $report "net [$net getName]" }
global_route -end_incremental -allow_congestion
foreach net $bus_nets { $net clearSpecial }
set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -db_process_node 1 -or_seed 1 -or_k 1 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
figure route_violations $violations
set open 0
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr open }
}
figure changed_nets_unrouted $open
figure antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
close $report
if {$open} { utl::error FLW 966 "$open changed nets have pins and no wire" }

write_db $::env(RESULTS_DIR)/6_1_fill.odb
