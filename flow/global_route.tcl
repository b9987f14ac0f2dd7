# Congestion reports of an earlier run would read as this run's overflow in
# route_check.tcl, and the router writes them only when overflow is left.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt]

# INCREMENTAL ROUTES
# The flow's incremental routes after this hook pass neither -allow_congestion
# nor an iteration count, so they stop on any overflow left (GRT-0116) or run
# the default 50 iterations. Every call in this stage gets both.
# The flow's antenna repair routes its diodes' nets incrementally and stops
# on any overflow left (GRT-0232), which the calls above allow.
if {[info commands repair_antennas_stock] eq ""} {
  rename repair_antennas repair_antennas_stock
  proc repair_antennas {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    uplevel 1 [list repair_antennas_stock {*}$args]
  }
}
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    if {"-congestion_iterations" ni $args} { lappend args -congestion_iterations 5 }
    uplevel 1 [list global_route_stock {*}$args]
  }
}

# METAL5 OVER THE MACROS
# The router gives Metal5 no capacity over a macro while Metal5 is the top
# routing layer, and the waveform bus crosses T0 and T1 on Metal5. Guided over
# the macros on any layer, its nets left 2,700 shorts with the macros' Metal4
# supply pins after six passes of the detailed router. TopMetal1 joins the
# range for global routing with all of its capacity taken away, which gives
# Metal5 its tracks back, and route_check.tcl ends the range at Metal5 again
# before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# METAL5 AT THE MACRO EDGES
# A macro's Metal4 is its supply pins and obstructions from edge to edge, so a
# Metal5 track over a macro is reached only from beyond its ends. The gcell row
# that a macro's lower or upper edge cuts counts all of its Metal5 tracks, and
# the router took a via down to Metal4 anywhere along it: in the fourth clean
# run, the guide of template_bank_data[293] had its Metal5 in the row that
# template bank 4's lower edge cuts, and the detailed router, short of free
# tracks below the edge, climbed over the edge on Metal4 into the macro's
# VDD pin and kept that short through 20 passes and the ECO's four routes.
# Each such row loses the Metal5 tracks that lie over the macro: within one
# gcell row, the router takes the tracks that a region covers off each of its
# edges, scaled by one less the adjustment, so the adjustment is 0 (with at
# least one track left).
# The router's gcells here are 15 Metal2 pitches (7.2 um) from the die's
# corner. route_check.tcl stops the stage if the router's grid differs: taken
# from Metal3's pitch (6.3 um), the rows were wrong and it did.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::macro_edge_tile [expr {15 * [[[ord::get_db_tech] findLayer Metal2] getPitch]}]
set ::macro_edge_origin [$die yMin]
set edge_rows 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {edge side} [list [$box yMin] lower [$box yMax] upper] {
    set offset [expr {($edge - $::macro_edge_origin) % $::macro_edge_tile}]
    if {$offset == 0} continue
    set row_bottom [expr {$edge - $offset}]
    if {$side eq "lower"} {
      set over [list $edge [expr {$row_bottom + $::macro_edge_tile - 1}]]
    } else {
      set over [list $row_bottom $edge]
    }
    set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
      [expr {[lindex $over 0] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[lindex $over 1] / double($dbu)}]] -layer Metal5 -adjustment 0
    incr edge_rows
  }
}
utl::info FLW 997 "Metal5 derated over the macros in $edge_rows gcell rows that macro edges cut"

# CHANNEL CAPACITY
# The macro channels carry every bank's address, data and mask from the centre
# and the read data back, and with Metal3 derated by half they overflow, so
# Metal3 keeps 85% of its tracks at global route. A region adjustment over the
# columns alone broke the resource count (Metal3 at -1854% reduction), so the
# layer's own value is lowered.
set_global_routing_layer_adjustment Metal3 0.15

# WAVEFORM INPUT DIODES
# Each waveform input runs about 800 um on Metal5 from its pin across T0 to
# the gate of its port buffer, far past the antenna ratio, and the bus is left
# out of global routing, where the antenna repair works. Each input net gets a
# diode in the three sites that after_global_place.tcl left free on its
# buffer's macro side, and joins the buffer's fence. Placed at the buffer's pin
# and legalized, the diodes were pushed out of the exclusive fence, up to
# 91 um from their buffers.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { utl::error FLW 975 "No sg13g2_antennanp in the libraries" }
set wave_diodes 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match wave_in_* [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master wave_in_diode_$wave_diodes]
    [$diode findITerm A] connect $net
    lassign [$buffer getLocation] x y
    $diode setOrient [$buffer getOrient]
    $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
    $diode setPlacementStatus PLACED
    set group [$buffer getGroup]
    if {$group ne "NULL"} { $group addInst $diode }
    incr wave_diodes
  }
}
utl::info FLW 976 "Waveform bus: $wave_diodes antenna diodes on its input nets"

# CHANNEL MOUTHS
# A net that reaches two or more macro channels gets a buffer at the mouth of
# each channel that does not hold its driver, and one at its driver's mouth when
# the driver sits in a channel. Its Steiner tree can then join the channels only
# through the centre. Clock leaves, scan hops, shared BIST and select nets
# otherwise ran straight over the macros, where Metal2 to Metal4 are blocked.
# The waveform bus crosses over T0 and T1 on Metal5 by design.
source $::env(FLOW_DIR)/channels.tcl
source $::env(FLOW_DIR)/clock_points.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::mouth_boxes [lindex [channel_layout] 0]
set ::mouth_reach [expr {round(8.0 * $dbu)}]

proc mouth_zone {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return centre }
  dict for {key box} $::mouth_boxes {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low - $::mouth_reach && $y <= $y_high + $::mouth_reach} {
      return $key
    }
  }
  return centre
}

proc mouth_point {zone} {
  lassign [dict get $::mouth_boxes $zone] x_low y_low x_high y_high
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[string match channel_west_* $zone] ? $x_high + $::mouth_reach : $x_low - 2 * $::mouth_reach}]
  return [list [expr {$x / double($dbu)}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
}

# Clock sinks (register, clock gate and macro clock pins) below a net, through
# buffers, inverters and delay cells.
proc clock_sinks {net} {
  set sinks {}
  foreach below [repeater_nets $net] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && ![repeater [$iterm getInst]]} { lappend sinks [pin_name $iterm] }
    }
  }
  return $sinks
}
set core_clock_net [[[$block findInst u_core_clock_mux.u_mux] findITerm X] getNet]

estimate_parasitics -placement
set ::sink_arrivals [dict create]
foreach pin [clock_sinks $core_clock_net] { dict set ::sink_arrivals $pin [late_arrival $pin] }
set clock_mouths {}
set mouth_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [string match wave_* [$net getName]]} continue
  set driver_zone centre
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set zone [mouth_zone $iterm]
    if {[$iterm isOutputSignal]} {
      set driver_zone $zone
    } elseif {[$iterm isInputSignal]} {
      dict lappend loads $zone $iterm
    }
  }
  set channels [lsort -unique [concat [dict keys $loads] [list $driver_zone]]]
  set channels [lsearch -all -inline -not -exact $channels centre]
  if {[llength $channels] < 2} continue

  set cell [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set net_name [string map {\\ ""} [$net getName]]
  dict for {zone iterms} $loads {
    if {$zone eq "centre" || $zone eq $driver_zone} continue
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] \
      -location [mouth_point $zone] -buffer_name mouth_buffer_$mouth_buffers -net_name mouth_net_$mouth_buffers
    if {$cell eq "sg13g2_buf_8"} { lappend clock_mouths [[[lindex $iterms 0] getNet] getFirstOutput] }
    incr mouth_buffers
  }
  if {$driver_zone ne "centre"} {
    set outside {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [mouth_zone $iterm] ne $driver_zone} { lappend outside [get_pins [pin_name $iterm]] }
    }
    if {[llength $outside]} {
      insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $outside \
        -location [mouth_point $driver_zone] -buffer_name mouth_buffer_$mouth_buffers -net_name mouth_net_$mouth_buffers
      if {$cell eq "sg13g2_buf_8"} {
        lappend clock_mouths [[[sta::sta_to_db_pin [lindex $outside 0]] getNet] getFirstOutput]
      }
      incr mouth_buffers
    }
  }
  incr split_nets
}
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 972 "Split $split_nets nets at the channel mouths with $mouth_buffers buffers"

# CLOCK MOUTHS
# A clock net split at the mouths takes one to three buffer stages more on its
# far branches. On the fourth clean run's placement and tree, register skew
# went from 0.341 ns at the tree stage to 0.709 ns here, the bank read
# registers behind mouth buffers coming out up to 0.57 ns late. The first
# mouth buffer of each branch of the core tree is therefore hung from an
# earlier point of the tree, chosen as the tree stage chooses a late clock
# gate's, by what the split added below it on average; no point below a
# mouth buffer is taken. Delay cells then go in front of a branch that runs
# early on average, and in front of a macro's clock buffer where the macro
# leads its read registers by more than 0.5 ns.
set ::mouths [dict create]
foreach iterm $clock_mouths { dict set ::mouths [[$iterm getInst] getName] [$iterm getInst] }
set below_mouths [dict create]
foreach iterm $clock_mouths {
  foreach net [repeater_nets [$iterm getNet]] { dict set below_mouths $net 1 }
}
set tree {}
foreach point [tree_points late_arrival] {
  if {![dict exists $below_mouths [lindex $point 4]]} { lappend tree $point }
}
set tree_nets [lmap point $tree {lindex $point 4}]

# A mouth buffer's own sinks and the mouth buffers below it, through
# repeaters other than mouth buffers.
proc mouth_children {inst} {
  set sinks {}
  set children {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $::mouths [$load getName]]} {
        lappend children $load
      } elseif {[repeater $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return [list $sinks $children]
}
# Mean of after less before the split over the given sinks, or "".
proc split_offset {pins} {
  set deltas {}
  foreach pin $pins {
    if {![dict exists $::sink_arrivals $pin]} continue
    set before [dict get $::sink_arrivals $pin]
    set after [late_arrival $pin]
    if {$before ne "" && $after ne ""} { lappend deltas [expr {$after - $before}] }
  }
  if {![llength $deltas]} { return "" }
  return [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
}
proc mouth_offset {inst} { return [split_offset [lindex [mouth_children $inst] 0]] }
proc branch_offset {head} { return [split_offset [clock_sinks [[$head findITerm X] getNet]]] }
# The mouth buffers of a branch, top down.
proc branch_mouths {head} {
  set order [list $head]
  for {set i 0} {$i < [llength $order]} {incr i} {
    lappend order {*}[lindex [mouth_children [lindex $order $i]] 1]
  }
  return $order
}

set heads {}
foreach iterm $clock_mouths {
  set inst [$iterm getInst]
  set input [$inst findITerm A]
  if {[lsearch -exact $tree_nets [$input getNet]] >= 0} { lappend heads $inst }
}
# Mouth buffers below a head are hung first, each from the tree point near
# its own mouth, by what the split added to its own sinks. On the fifth clean
# run's tree a tree leaf in the channel at y = 714 um fed, through a mouth
# buffer back out at x = 803 um and another 500 um down, the read clock gates
# of template banks 4 and 6 in the channel at y = 265 um: three mouth buffers
# in a row, and those banks' read registers at 3.42 ns set the register skew
# (0.445 ns). Deepest first, so that no buffer is hung on an arrival that a
# later change moves; the head then takes what is left below it.
# Hangs a mouth buffer from the tree point near it that comes nearest its
# arrival less the offset; 1 if one was found. The tree points and the nets
# that lost a load are the caller's variables of the given names.
proc hang_earlier {inst offset tree_name from_name} {
  upvar 1 $tree_name tree $from_name rehung_from
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  set point [choose_point $tree $x $y [expr {[late_arrival [pin_name $input]] - $offset}]]
  if {$point eq ""} { return 0 }
  lappend rehung_from [[$input getNet] getName]
  $input disconnect
  $input connect [lindex $point 4]
  set tree [take_point $tree [lindex $point 4]]
  return 1
}
set rehung 0
set rehung_from {}
set children_rehung 0
foreach head $heads {
  foreach inst [lreverse [lrange [branch_mouths $head] 1 end]] {
    set offset [mouth_offset $inst]
    if {$offset eq "" || $offset < 0.05e-9} continue
    incr children_rehung [hang_earlier $inst $offset tree rehung_from]
  }
}
estimate_parasitics -placement
set added {}
foreach head $heads {
  set offset [branch_offset $head]
  if {$offset eq ""} continue
  lappend added $offset
  if {$offset < 0.05e-9} continue
  incr rehung [hang_earlier $head $offset tree rehung_from]
}
estimate_parasitics -placement
set mouth_cells 0
foreach round {1 2 3} {
  set changed 0
  foreach head $heads {
    set offset [branch_offset $head]
    if {$offset eq "" || -$offset <= 0.05e-9} continue
    set cell [delay_cell [expr {-$offset}]]
    if {$cell eq ""} continue
    delay_in_front $head A $cell clock_balance_mouth
    incr changed
  }
  incr mouth_cells $changed
  if {!$changed} break
  estimate_parasitics -placement
}
set left {}
foreach iterm $clock_mouths {
  set offset [mouth_offset [$iterm getInst]]
  if {$offset ne ""} { lappend left $offset }
}
utl::info FLW 977 [format "Clock mouths: %d branches of the core tree, %d mouth buffers below their heads and %d heads hung from earlier points, %d delay cells; the branches' sinks had come out %.3f to %.3f ns late on average, each mouth buffer's own sinks now %.3f to %.3f ns" \
  [llength $added] $children_rehung $rehung $mouth_cells \
  [expr {[llength $added] ? [tcl::mathfunc::min {*}$added] * 1e9 : 0}] \
  [expr {[llength $added] ? [tcl::mathfunc::max {*}$added] * 1e9 : 0}] \
  [expr {[llength $left] ? [tcl::mathfunc::min {*}$left] * 1e9 : 0}] \
  [expr {[llength $left] ? [tcl::mathfunc::max {*}$left] * 1e9 : 0}]]

# CLOCK GATES AGAIN
# The tree stage put each clock gate's registers within 0.05 ns of the free
# registers' mean, but the mouth buffers and their new wires move both. On the
# fifth clean run's tree, with the mouth buffers hung as above, the free
# registers came out at 3.283 ns on average, the lane's at 3.103 ns and
# template bank 1's read registers at 3.091 ns, which also left that macro
# leading them by only 0.291 ns. Each gate whose registers now run early gets
# delay cells in front of its clock pin, as at the tree stage.
proc group_arrivals {groups} {
  set found [dict create]
  dict for {group pins} $groups {
    foreach pin $pins {
      set arrival [late_arrival $pin]
      if {$arrival ne ""} { dict set found $pin $arrival }
    }
  }
  return $found
}
set groups [clock_groups]
set gate_cells 0
foreach round {1 2 3} {
  set changed [delay_early_gates $groups [group_arrivals $groups] \
    [lsearch -all -inline -not -exact [dict keys $groups] free] clock_balance_gate]
  incr gate_cells $changed
  if {!$changed} break
  estimate_parasitics -placement
}
set arrivals [group_arrivals $groups]
set free_mean [group_mean $arrivals [dict get $groups free]]
set offsets {}
dict for {gate pins} $groups {
  if {$gate ne "free" && [set mean [group_mean $arrivals $pins]] ne ""} { lappend offsets [expr {$mean - $free_mean}] }
}
utl::info FLW 967 [format "Clock gates: %d delay cells in front of them; free registers at %.3f ns mean, the gates' registers %.3f to %.3f ns from it" \
  $gate_cells [expr {$free_mean * 1e9}] [expr {[tcl::mathfunc::min {*}$offsets] * 1e9}] [expr {[tcl::mathfunc::max {*}$offsets] * 1e9}]]

# MACRO LEADS
# A macro that now leads its read registers by more than 0.5 ns gets delay
# cells in front of its clock buffer, towards the tree stage's 0.4 ns.
set macro_cells 0
foreach round {1 2 3} {
  set changed [delay_leading_macros 0.5e-9 clock_balance_macro]
  incr macro_cells $changed
  if {!$changed} break
  estimate_parasitics -placement
}
utl::info FLW 978 "Macro leads: $macro_cells delay cells in front of macro clock buffers"

# UNLOADED TREE BUFFERS
# A tree buffer whose only load was a branch head hung elsewhere drives
# nothing: in the fifth clean run clkbuf_1_0_2_capture_banks[0].u_arbiter.clk
# (size 16) did, and the own check clock_skew could not run on a driver
# without parasitics. Such a buffer and its net go, and so does each
# repeater above that is left the same way.
set unloaded 0
foreach name [lsort -unique $rehung_from] {
  set old [$block findNet $name]
  while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    if {![repeater $inst] || ![[lindex [$old getITerms] 0] isOutputSignal]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    incr unloaded
    set old $input
  }
}
if {$unloaded} { estimate_parasitics -placement }
utl::info FLW 979 "Clock mouths: $unloaded tree buffers left without loads removed"

# REPAIR
# The mouth buffers add a stage to each split net, so slew and timing are
# repaired here on placement wires, before the routes are drawn.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CLOCK RULES
# With overflow left after its iterations, the router takes the non-default
# rule off one clock net after another, running its iterations again after
# each. The tree's nets are routed with the default rule
# from the start instead.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 973 "Took the non-default rule off $cleared clock nets"

# WAVEFORM BUS
# The bus gets its own guides after global routing (bus_guides.tcl). The global
# router leaves special nets alone, so the bus is marked special until then
# and neither overflows nor pushes other nets aside here, and the incremental
# routes after the timing repairs of this stage find no overflow to work on.
# The repairs of this stage leave the bus's nets alone, as at the tree
# (cts.tcl).
set bus_nets 0
foreach bterm [$block getBTerms] {
  if {![string match wave_* [$bterm getName]]} continue
  [$bterm getNet] setSpecial
  [$bterm getNet] setDoNotTouch 1
  incr bus_nets
}
utl::info FLW 974 "Waveform bus: $bus_nets nets left out of global routing"
