# SHIFT-MODE CLOCK BALANCE
# In shift mode scan_mode hands the core and APB trees to tck through their
# clock muxes, so tck reaches three trees: the core tree behind the core mux,
# about 4.0 ns deep at slow, the APB tree behind the APB mux and the TAP's own
# tree, each about 1.2 to 1.7 ns deep. Chains cross between the trees, and
# sign-off holds tck's skew to 1.2 ns. A chain of delay cells goes in front of
# the TAP tree and in front of the APB mux's tck input, each as long as its
# tree falls short of the core registers' mean at the slow corner. The APB
# chain sits on the shift-only leg of its mux, so pclk keeps its short tree;
# the TAP tree is on tck in both modes, and its port budgets follow its mean
# arrival (common.sdc).
#
# Sourced from cts.tcl with scan_mode held at 1 and the clocks propagated;
# every latency here is the mean rise arrival of tck at the slow corner.

set ::balance_cell sg13g2_dlygate4sd3_1

# Register clock pins below a net, through buffers, inverters and delay cells
# and into the clock muxes' outputs.
proc balance_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {[$master isBlock]} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate|mux2|lgcp|slgcp)} $cell]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend sinks [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

proc balance_mean {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found tck slow]} continue
    lappend values [dict get $found tck slow]
  }
  if {![llength $values]} { utl::error FLW 940 "No tck arrival on [llength $pins] clock pins" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Puts count delay cells in series in front of load (an instance pin), near it.
proc balance_chain {load count prefix} {
  set block [ord::get_db_block]
  lassign [split $load /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set name ${prefix}_[incr ::balance_index]
    insert_buffer -buffer_cell $::balance_cell -net [get_nets [string map {\\ ""} [$net getName]]] \
      -load_pins [get_pins $load] -location [list [expr {$x / double($dbu) - 6.0}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

set block [ord::get_db_block]
set ::balance_index 0
set core_root [[[$block findInst u_core_clock_mux.u_mux] findITerm X] getNet]
set apb_root [[[$block findInst u_apb_clock_mux.u_mux] findITerm X] getNet]
set tap_root_pin ""
foreach iterm [[$block findNet tck] getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match clkbuf_regs_*_tck $name]} { set tap_root_pin $name/A }
}
if {$tap_root_pin eq ""} { utl::error FLW 941 "No register tree root on tck" }
set tap_net [[[$block findInst [lindex [split $tap_root_pin /] 0]] findITerm X] getNet]
# The APB mux input that tck reaches in shift mode.
set apb_tck_pin u_apb_clock_mux.u_mux/A1

set core_sinks [balance_sinks $core_root]
set apb_sinks [balance_sinks $apb_root]
set tap_sinks [balance_sinks $tap_net]
utl::info FLW 942 "Clock sinks: core [llength $core_sinks], APB [llength $apb_sinks], TAP [llength $tap_sinks]"

# Each chain is sized on the delay that its cells have added so far, in up to
# four rounds, and stops within half a cell of the core registers' mean.
foreach {label sinks load} [list TAP $tap_sinks [lindex [lmap it [$tap_net getITerms] {
    expr {[$it isInputSignal] ? "[[$it getInst] getName]/[[$it getMTerm] getName]" : [continue]}}] 0] \
  APB $apb_sinks $apb_tck_pin] {
  set core_mean [balance_mean $core_sinks]
  set before [balance_mean $sinks]
  set mean $before
  set cells 0
  set step 0.5e-9
  foreach round {1 2 3 4} {
    set count [expr {int(round(($core_mean - $mean) / $step))}]
    if {$round == 1} { set count [expr {min($count, 1)}] }
    if {$count <= 0} break
    balance_chain $load $count shift_balance_[string tolower $label]
    incr cells $count
    estimate_parasitics -placement
    set mean [balance_mean $sinks]
    set step [expr {($mean - $before) / $cells}]
  }
  utl::info FLW 943 [format "%s tree in shift mode: mean %.3f ns against the core's %.3f ns at slow;\
    %d delay cells of %.3f ns on average; now %.3f ns" $label [expr {$before * 1e9}] [expr {$core_mean * 1e9}] \
    $cells [expr {$step * 1e9}] [expr {$mean * 1e9}]]
}
