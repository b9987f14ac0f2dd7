# Shift-mode hold on the routed database, for the timing ECO (eco.tcl), in a
# session of its own: the flow's session holds the flow SDC, whose port
# delays carry reference pins that OpenSTA can neither replace nor unset.
# In shift mode tck clocks every register, and each port counts from the mean
# arrival over all of them, so ports into the TAP and APB registers, which the
# flow SDC times against their own trees, can miss hold here alone. So can a
# crossing that the flow SDC leaves without a hold check, such as the TAP's
# BIST start toggle into its synchronizer (-0.061 ns at fast in the second
# clean run). Writes each endpoint with less hold slack than the ECO's
# margin, at either corner, as "pin slack_ns" lines.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_SHIFT_HOLD) w]
set found [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $found $pin] || $slack < [dict get $found $pin]} { dict set found $pin $slack }
}
dict for {pin slack} $found { puts $out "$pin $slack" }
close $out
puts "shift-mode hold: [dict size $found] endpoints under the margin"
