# CONSTRAINTS AFTER THE TREE
# Port budgets follow the tree, so the flow SDC is read again with the clocks
# propagated before anything is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rise latency of a pin at the slow corner, in seconds.
proc slow_latency {pin_name} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [dict get $found core_clk slow]
}

source $::env(FLOW_DIR)/clock_points.tcl

# FANOUT
# The tree builder leaves a root now and then with more than 8 branches (the
# APB tree's drove 16), over the library's fanout limit of 8. Such a net's
# loads are split, in order across the die, among new buffers of the same
# cell, at most 8 to each, each placed at the middle of its loads.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads] <= 8} continue
  set cell [[[$driver getInst] getMaster] getName]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $cell -net [get_nets [escaped [$net getName]]] \
      -load_pins [get_pins [lmap load $group {lindex $load 2}]] -location [list $x $y] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
  utl::info FLW 963 "Split the [llength $loads] loads of clock net [$net getName] among $groups buffers"
}

# SPARE FLOPS
# A spare flop stands alone, so the tree builder hangs it on an inner tree net,
# up to 0.9 mm from that net's buffer: one leaf buffer early, and with 151 ps
# at typical on its clock pin against the 150 ps limit. A spare flop that has
# a leaf net of the same tree within 150 um, driving fewer than 8 loads, moves
# to the nearest such net. Any other gets a buffer of its own, of the driver's
# cell, so that the long wire has a driver to itself; that buffer stands for
# the leaf level. Beside the driver, it left the whole wire to one clock pin:
# in the fourth clean run a spare flop's own buffer drove a Metal2 wire at
# 264 times the gate area against 200, which four diodes did not repair; the
# flop stood 331 um from the driver. The buffer stands halfway between driver
# and flop, so that each net has half the wire, but no farther from the
# driver than the tree's own buffer distance (CTS_BUF_DISTANCE). Halfway
# without that bound, the longest branch to a buffer was 786 um, with 179 ps at
# the buffer's input on placement estimates against the 150 ps clock limit;
# with it, the worst input has 119 ps and the worst spare clock pin 131 ps, as
# before (fourth clean run's placement, 4 threads). Where a macro or its halo
# covers that point, the buffer moves toward the driver.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y $count]
}
set macro_boxes {}
set spare_halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
    [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}
set spares_on_leaves 0
set spares_buffered 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set old [$clock_pin getNet]
  if {[string match clknet_leaf_* [$old getName]]} continue
  if {![regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_(.*)$} [$old getName] -> tree]} continue
  lassign [$inst getLocation] fx fy
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] net x y count
    set name [$net getName]
    if {$count >= 8 || [string range $name end-[string length $tree] end] ne "_$tree"} continue
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best >= 0 && $best_distance <= 150 * $dbu} {
    lassign [lindex $leaves $best] net x y count
    $clock_pin disconnect
    $clock_pin connect $net
    lset leaves $best 3 [expr {$count + 1}]
    incr spares_on_leaves
    continue
  }
  set driver [[$old getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set span [expr {abs($fx - $dx) + abs($fy - $dy)}]
  set first [expr {$span > 0 ? min(0.5, $::env(CTS_BUF_DISTANCE) * $dbu / double($span)) : 0.0}]
  foreach step {1.0 0.8 0.6 0.4 0.2 0.0} {
    set share [expr {$first * $step}]
    set bx [expr {round($dx + $share * ($fx - $dx))}]
    set by [expr {round($dy + $share * ($fy - $dy))}]
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$bx > $x0 && $bx < $x1 && $by > $y0 && $by < $y1} { set covered 1; break }
    }
    if {!$covered} break
  }
  # The database name keeps its escaped brackets, which the STA pattern needs.
  # The buffer is named as a tree buffer: spare_ names only the spare groups,
  # which the own check spare_distance reads.
  insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$old getName]] \
    -load_pins [get_pins [escaped [$inst getName]]/CLK] \
    -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
    -buffer_name clkbuf_spare_$spares_buffered -net_name clknet_spare_$spares_buffered
  [[$inst findITerm CLK] getNet] setSigType CLOCK
  incr spares_buffered
}
utl::info FLW 966 "Spare flops: $spares_on_leaves moved to leaf nets, $spares_buffered given a clock buffer"
estimate_parasitics -placement

# CLOCK GATE BALANCE
# The tree builder balances the 15 clock gates against the free registers only
# coarsely: the lane's registers came out 0.14 ns early and two banks' read
# registers 0.15 ns late. A gate whose registers are late first moves to an
# earlier point of the tree near it. Every gate then gets delay cells in front
# of its clock pin until the mean of its registers lies within 0.05 ns of the
# free registers' mean at slow.
set early 0.1e-9

proc slow_latencies {} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found [sta::get_full_name $pin] [dict get $corners slow]
  }
  return $found
}

set groups [clock_groups]
set latencies [slow_latencies]
set free_mean [group_mean $latencies [dict get $groups free]]
set gate_start [dict create]
dict for {gate pins} $groups {
  if {$gate eq "free"} continue
  set mean [group_mean $latencies $pins]
  if {$mean ne ""} { dict set gate_start $gate [expr {$mean - $free_mean}] }
}

set tree [tree_points slow_latency]
set gate_moves 0
dict for {gate offset} $gate_start {
  if {$offset <= 0.05e-9} continue
  set iterm [[$block findInst $gate] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  set goal [expr {[slow_latency [escaped $gate]/CLK] - $offset - $early}]
  set point [choose_point $tree $x $y $goal]
  $iterm disconnect
  $iterm connect [lindex $point 4]
  set tree [take_point $tree [lindex $point 4]]
  incr gate_moves
}
if {$gate_moves} { estimate_parasitics -placement }

set gate_cells 0
foreach round {1 2 3 4 5} {
  set changed [delay_early_gates $groups [slow_latencies] [dict keys $gate_start] clock_balance]
  incr gate_cells $changed
  if {!$changed} break
  estimate_parasitics -placement
}
set latencies [slow_latencies]
set free_mean [group_mean $latencies [dict get $groups free]]
dict for {gate offset} $gate_start {
  utl::info FLW 964 [format "Clock gate %s: registers %.3f ns from the free mean, were %.3f ns" $gate \
    [expr {([group_mean $latencies [dict get $groups $gate]] - $free_mean) * 1e9}] [expr {$offset * 1e9}]]
}
utl::info FLW 965 [format "Free registers at %.3f ns mean at slow; %d clock gates moved, %d delay cells in front of them" \
  [expr {$free_mean * 1e9}] $gate_moves $gate_cells]

set register_latency [expr {[mean_clock_arrival core_clk slow] * 1e-9}]
set lead 0.4e-9
set ::read_pins [dict create]
foreach entry $::macro_clock_pins {
  set inst_name [lindex $entry 0]
  if {![dict exists $::read_pins $inst_name]} { dict set ::read_pins $inst_name [read_registers [$block findInst $inst_name]] }
}
set latencies [slow_latencies]
set tree [tree_points slow_latency]
utl::info FLW 961 "Register tree mean latency [format %.3f [expr {$register_latency * 1e9}]] ns at slow,\
  [llength $tree] tree points"

# MACRO CLOCK BUFFERS
# Each macro's clock pins get a buffer of their own beside the pins, fed from
# a tree point 0.1 ns ahead of the target, and delay cells in front of the
# buffer then take up the rest. The buffer's own delay is first taken as
# 0.25 ns.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin
  dict lappend macros $inst_name $pin
}

proc macro_target {latencies inst_name fallback lead} {
  set read_latency [group_mean $latencies [dict get $::read_pins $inst_name]]
  if {$read_latency eq ""} { set read_latency $fallback }
  return [expr {$read_latency - $lead}]
}

set buffers [dict create]
set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set target [macro_target $latencies $inst_name $register_latency $lead]
  set point [choose_point $tree $x $y [expr {$target - $early - 0.25e-9}]]
  set net [lindex $point 4]
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  set tree [take_point $tree $net]
  dict set buffers $inst_name [list $index $net $x $y [lindex $point 0] $target]
  incr index
}
estimate_parasitics -placement

# Pins face the channel, so the buffer stands a few microns into it.
dict for {inst_name entry} $buffers {
  lassign $entry index net x y
  set inst [$block findInst $inst_name]
  set step [expr {[string match *MX* [$inst getOrient]] ? 3.0 : -3.0}]
  set load_pins [lmap pin [dict get $macros $inst_name] {get_pins [escaped $inst_name]/$pin}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [escaped [$net getName]]] -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $step}]] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
}
estimate_parasitics -placement

# Three rounds of correction for a macro that is late or more than 0.3 ns
# early, each with the stage delay measured on the last source. Every macro
# ends on the best source that it tried.
proc macro_buffer_input {macro_name pin_name} {
  set net [[[[ord::get_db_block] findInst $macro_name] findITerm $pin_name] getNet]
  return [[[$net getFirstOutput] getInst] findITerm A]
}
proc hang_error {latency target early} {
  set error [expr {abs($latency - ($target - $early))}]
  if {$latency > $target + 0.05e-9} { set error [expr {$error + 1.0}] }
  return $error
}
set tried [dict create]
set moved 0
foreach round {1 2 3} {
  set changed 0
  dict for {inst_name entry} $buffers {
    lassign $entry index net x y source_latency target
    set pin [escaped $inst_name]/[lindex [dict get $macros $inst_name] 0]
    set latency [slow_latency $pin]
    dict set tried $inst_name $net [hang_error $latency $target $early]
    if {$latency <= $target + 0.05e-9 && $latency >= $target - 0.3e-9} continue
    set point [choose_point $tree $x $y [expr {$target - $early - ($latency - $source_latency)}]]
    if {[dict exists $tried $inst_name [lindex $point 4]]} continue
    set buffer_input [macro_buffer_input $inst_name [lindex [dict get $macros $inst_name] 0]]
    $buffer_input disconnect
    $buffer_input connect [lindex $point 4]
    dict set buffers $inst_name [list $index [lindex $point 4] $x $y [lindex $point 0] $target]
    incr changed
    incr moved
  }
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {inst_name entry} $buffers {
  lassign $entry index net x y source_latency target
  set pin [escaped $inst_name]/[lindex [dict get $macros $inst_name] 0]
  dict set tried $inst_name $net [hang_error [slow_latency $pin] $target $early]
  set best [lindex [lsort -real -stride 2 -index 1 [dict get $tried $inst_name]] 0]
  if {$best eq $net} continue
  set buffer_input [macro_buffer_input $inst_name [lindex [dict get $macros $inst_name] 0]]
  $buffer_input disconnect
  $buffer_input connect $best
}
estimate_parasitics -placement

# LEAD TRIM
# The macros' own buffers load the tree, so the target is measured again in
# every round.
set trim_cells 0
foreach round {1 2 3 4 5} {
  set changed 0
  set latencies [slow_latencies]
  dict for {inst_name entry} $buffers {
    set target [macro_target $latencies $inst_name $register_latency $lead]
    set need [expr {$target - [slow_latency [escaped $inst_name]/[lindex [dict get $macros $inst_name] 0]]}]
    if {$need <= 0.05e-9} continue
    set cell [delay_cell $need]
    if {$cell eq ""} continue
    set buffer [[macro_buffer_input $inst_name [lindex [dict get $macros $inst_name] 0]] getInst]
    delay_in_front $buffer A $cell macro_clock_delay
    incr changed
  }
  incr trim_cells $changed
  if {!$changed} break
  estimate_parasitics -placement
}
set leads {}
set latencies [slow_latencies]
dict for {inst_name entry} $buffers {
  set target [macro_target $latencies $inst_name $register_latency $lead]
  lappend leads [expr {$target + $lead - [slow_latency [escaped $inst_name]/[lindex [dict get $macros $inst_name] 0]]}]
}
utl::info FLW 962 [format "Hung %d macros on the tree after %d moves and %d delay cells, lead %.3f to %.3f ns at slow" \
  [dict size $buffers] $moved $trim_cells [expr {[tcl::mathfunc::min {*}$leads] * 1e9}] \
  [expr {[tcl::mathfunc::max {*}$leads] * 1e9}]]

# SHIFT MODE
# The TAP and APB trees are brought level with the core tree under tck
# (clock_balance.tcl), with scan_mode set as in shift mode. The shift
# constraints themselves can't be read in this session: their port delays
# count from other reference pins, which OpenSTA can't replace.
set_case_analysis 1 [get_ports scan_mode]
source $::env(FLOW_DIR)/clock_balance.tcl
set_case_analysis 0 [get_ports scan_mode]

read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# CLOCK GROUP REPORT
proc clock_group_report {file_name} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set groups [clock_groups]
  set out [open $file_name w]
  foreach corner {slow fast} {
    set latencies [dict create]
    dict for {pin corners} $registers { dict set latencies [sta::get_full_name $pin] [dict get $corners $corner] }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-5s registers %5d  latency min %.3f mean %.3f max %.3f ns  skew %.3f ns" $corner \
      [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {$mean * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e9}]]
    set free_mean [group_mean $latencies [dict get $groups free]]
    dict for {group pins} $groups {
      set group_values {}
      foreach pin $pins {
        if {[dict exists $latencies $pin]} { lappend group_values [dict get $latencies $pin] }
      }
      if {![llength $group_values]} continue
      set group_mean [expr {[tcl::mathop::+ {*}$group_values] / [llength $group_values]}]
      puts $out [format "%-5s %-45s %5d  latency min %.3f mean %.3f max %.3f ns  mean less free mean %.3f ns" \
        $corner [string map {\\ ""} $group] [llength $group_values] [expr {[tcl::mathfunc::min {*}$group_values] * 1e9}] \
        [expr {$group_mean * 1e9}] [expr {[tcl::mathfunc::max {*}$group_values] * 1e9}] \
        [expr {($group_mean - $free_mean) * 1e9}]]
    }
    set macro_values {}
    set leads {}
    foreach entry $::macro_clock_pins {
      lassign $entry inst_name pin
      set pin_name [string map {\\ ""} $inst_name]/$pin
      set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
      set value [dict get $found core_clk $corner]
      lappend macro_values $value
      set read_latency [group_mean $latencies [dict get $::read_pins $inst_name]]
      if {$read_latency eq ""} { set read_latency $mean }
      lappend leads [expr {$read_latency - $value}]
      if {$pin eq "A_CLK"} {
        puts $out [format "%-5s %-45s lead %.3f ns" $corner [string map {\\ ""} $inst_name] \
          [expr {($read_latency - $value) * 1e9}]]
      }
    }
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}]
    puts $out [format "%-5s macro pins %4d  latency min %.3f mean %.3f max %.3f ns  skew %.3f ns  lead %.3f to %.3f ns" \
      $corner [llength $macro_values] [expr {[tcl::mathfunc::min {*}$macro_values] * 1e9}] \
      [expr {$macro_mean * 1e9}] [expr {[tcl::mathfunc::max {*}$macro_values] * 1e9}] \
      [expr {([tcl::mathfunc::max {*}$macro_values] - [tcl::mathfunc::min {*}$macro_values]) * 1e9}] \
      [expr {($mean - [tcl::mathfunc::max {*}$macro_values]) * 1e9}] \
      [expr {($mean - [tcl::mathfunc::min {*}$macro_values]) * 1e9}]]
    puts $out [format "%-5s macro lead on the bank's own read registers %.3f to %.3f ns" $corner \
      [expr {[tcl::mathfunc::min {*}$leads] * 1e9}] [expr {[tcl::mathfunc::max {*}$leads] * 1e9}]]
  }
  close $out
  puts [exec cat $file_name]
}
clock_group_report $::env(REPORTS_DIR)/4_clock_groups_before_repair.rpt

# REPAIR
# The waveform ports' nets cross a macro column to port buffers that are
# dont_touch from placement on. Hold repair walked past such a buffer to the
# port and stopped there (RSZ-3009), so the nets are held too while it runs.
set wave_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match wave_* [$bterm getName]]} continue
  [$bterm getNet] setDoNotTouch 1
  lappend wave_nets [$bterm getNet]
}
repair_timing_helper
foreach net $wave_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_group_report $::env(REPORTS_DIR)/4_clock_groups.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
