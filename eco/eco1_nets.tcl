# Slew, load and slack of the nets that ECO 1 changed, at the slow corner on
# the extracted wires of the ECO's layout (the views' slow SPEF). Runs with
# CORNERS=slow, after make view-files of the eco1 variant. Writes the own
# check's report ECO1_NETS_REPORT and stops on a miss.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.spef
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
set lines {}

# CHANGED NETS
# The ECO's own report lists them. Tie nets of the spare groups are left out:
# they feed only spare inputs.
set file [open $::env(REPORTS_DIR)/eco1.txt]
set names {}
foreach line [split [read $file] \n] {
  if {[regexp {^net (\S+)$} $line -> name] && ![string match spare_* $name]} { lappend names $name }
}
close $file
if {![llength $names]} { utl::error FLW 968 "No changed nets in $::env(REPORTS_DIR)/eco1.txt" }

set misses 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} { utl::error FLW 969 "Net $name is not in the design" }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { utl::error FLW 970 "Net $name has no driving pin" }
  set capacitance [$net capacitance [sta::cmd_scene] max]
  set worst_slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  set setup [get_property $driver slack_max]
  set hold [get_property $driver slack_min]
  # Pin properties come in the timer's user units (ns), the net's
  # capacitance in farads.
  lappend lines [format "net %-40s driver %-36s cap_ff %7.2f slew_ns %6.3f setup_ns %7.3f hold_ns %7.3f" \
    $name [get_full_name $driver] [expr {$capacitance * 1e15}] $worst_slew $setup $hold]
  if {$setup < 0 || $hold < 0} { incr misses }
}
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set report [open $::env(ECO1_NETS_REPORT) w]
puts $report "FIGURE eco1_nets [expr {$misses + $slews + $loads}]"
puts $report [join $lines \n]
puts $report "$misses changed nets with negative setup or hold slack at the driver"
puts $report "$slews slew and $loads load violations in the design at the slow corner"
puts $report [expr {$misses + $slews + $loads ? "FAIL eco1_nets" : "PASS eco1_nets"}]
close $report
if {$misses || $slews || $loads} {
  utl::error FLW 971 "ECO nets miss timing, slew or load ($::env(ECO1_NETS_REPORT))"
}
