# WIRE DETOUR OF ROUTED NETS
# Compares each signal net's extracted wire capacitance with the Steiner
# estimate that the flow's placement wire model (flow/rc.tcl) gives it, on one
# routed database, and prints the ratio's median and 90th percentile by the
# net's extracted wire capacitance. The timing ECO scales its estimates of new
# and changed nets by such a ratio (ECO_WIRE_SCALE in flow/config.mk).
#
#   ODB_FILE=build/.../5_2_route.odb SPEF_FILE=build/.../eco/slow.spef \
#   MACRO_LIB=build/.../macro_lib/RM_..._slow_1p08V_125C.lib \
#   openroad -no_init -no_splash -exit scripts/wire_detour.tcl
#
# Every fifth net with two pins or more is read. A net with no wire in either
# view (abutting pins) is left out. A missing input stops the script.
foreach name {ODB_FILE SPEF_FILE MACRO_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts stderr "wire_detour: set $name to an existing file"
    exit 1
  }
}
define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(MACRO_LIB)
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/rc.tcl

set names {}
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
  if {[incr index] % 5} continue
  lappend names [$net getName]
}
proc wire_caps {names} {
  set scene [sta::cmd_scene]
  set found {}
  foreach name $names {
    set net [get_nets -quiet $name]
    lappend found [expr {$net eq "" ? 0 : [$net wire_capacitance $scene max]}]
  }
  return $found
}
estimate_parasitics -placement
set estimated [wire_caps $names]
read_spef -corner slow $::env(SPEF_FILE)
set extracted [wire_caps $names]

set bins {{0 5} {5 20} {20 50} {50 100000}}
foreach bin $bins { set ratios($bin) {} }
foreach estimate $estimated extract $extracted {
  if {$estimate <= 0 || $extract <= 0} continue
  set femto [expr {$extract * 1e15}]
  foreach bin $bins {
    lassign $bin low high
    if {$femto >= $low && $femto < $high} { lappend ratios($bin) [expr {$extract / $estimate}] }
  }
}
puts [format "%-16s %7s %7s %7s" "extracted wire" nets median p90]
foreach bin $bins {
  set values [lsort -real $ratios($bin)]
  set count [llength $values]
  if {!$count} {
    puts stderr "wire_detour: no net in [lindex $bin 0] to [lindex $bin 1] fF"
    exit 1
  }
  puts [format "%-16s %7d %7.2f %7.2f" "[lindex $bin 0]-[lindex $bin 1] fF" $count \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.9 * $count)}]]]
}
