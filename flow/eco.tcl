# TIMING ECO ON THE ROUTED DATABASE
# Runs in the fill-cell step, ahead of the plain fill, on the detailed routes.
# Timing was repaired up to global routing on estimated wires. This stage
# reads the extracted wires of the routed design, moves cells off the grid's
# via stacks where the router left a short, repairs slew, load, fanout, setup
# and hold on them (shift-mode hold at the ports too), places the new,
# resized and moved cells, puts antenna diodes in and routes what changed.
# The new routes are then extracted and timed again, and a second round
# follows where they miss (ROUNDS below). Decap then goes into the empty rows
# (decap_routed.tcl). Figures go to REPORTS_DIR/5_3_eco.txt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
set ::eco_report [open $::env(REPORTS_DIR)/5_3_eco.txt w]
proc eco_figure {name value} {
  puts $::eco_report "$name $value"
  flush $::eco_report
  utl::info FLW 990 "ECO $name $value"
}

# EXTRACTION
# The kit's extraction rules, at nominal RC, in a session of its own (see
# eco_extract.tcl). As at sign-off, the slow corner takes 1.12 times the
# extracted capacitance and the fast corner 0.88 times. The SPEF is kept with
# the checksum of the database that it was extracted from, and is extracted
# again when that database's content changes.
proc extract_routes {odb} {
  set ::env(ECO_INPUT_ODB) $odb
  set ::env(ECO_RCX_RULES) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set ::env(ECO_SPEF) $::eco_dir/nominal.spef
  set source_sum [lindex [exec sha256sum $odb] 0]
  set sum_file $::env(ECO_SPEF).source
  set kept_sum [expr {[file exists $sum_file] ? [string trim [read [set file [open $sum_file]]]] : ""}]
  if {$kept_sum ne ""} { close $file }
  if {![file exists $::env(ECO_SPEF)] || $kept_sum ne $source_sum} {
    file delete $sum_file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_DIR)/eco_extract.tcl \
      >& $::env(LOG_DIR)/5_3_eco_extract.log
    set file [open $sum_file w]
    puts $file $source_sum
    close $file
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $::env(ECO_SPEF) $::eco_dir/$corner.spef $scale
  }
}
# Copies a SPEF with its capacitance unit set to the given multiple of 1 pF.
proc scale_spef {from to scale} {
  set in [open $from]
  set out [open $to w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} { utl::error FLW 991 "No '*C_UNIT 1 PF' line in $from" }
}
set ::eco_dir $eco_dir
extract_routes $::env(RESULTS_DIR)/5_2_route.odb

# CONSTRAINTS
# The step loads the flow SDC as written after the tree, with port delays
# against each corner's mean clock arrival; the clocks are propagated here.
# Sign-off holds the library's fanout limit of 8, which the flow SDC sets too.
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
sta::set_recovery_removal_checks_enabled 1

# THE WAVEFORM BUS
# The bus runs on its own Metal5 track plan (bus_guides.tcl). Its nets are
# marked special and untouchable, which keeps them out of the global router
# and gets them no buffers. Its port buffers have been dont_touch since
# placement (after_global_place.tcl), so no repair here resizes them. The
# track plan's guides are written again before detailed routing, from where
# the port buffers then stand.
proc hold_bus {} {
  set ::bus_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match wave_* [$bterm getName]]} continue
    set net [$bterm getNet]
    $net setSpecial
    $net setDoNotTouch 1
    lappend ::bus_nets $net
  }
}
proc release_bus {} {
  foreach net $::bus_nets { $net setDoNotTouch 0 }
  source $::env(FLOW_DIR)/bus_guides.tcl
}

# WIRES OF NEW AND CHANGED NETS
# Every net that a repair creates or changes is estimated on its Steiner tree
# with the fitted wire model (parasitics.tcl), which placement estimates set
# up here. The extracted SPEF then replaces the estimates of every routed net.
# Without this, the repairs judged their own new nets as ideal wires and left
# size-1 buffers driving 350 fF (second clean run). Routed nets carry more
# wire than their Steiner trees: on the third clean run's routes, at the slow
# corner, the extracted wire capacitance was 1.07 to 1.10 times the estimate
# at the median and 1.30 to 1.41 times at the 90th percentile, by size of net
# (scripts/wire_detour.tcl). The estimates here therefore take ECO_WIRE_SCALE
# times each of the fitted set_wire_rc values, corner by corner, so that a
# repaired net is not judged on less wire than it will get.
remove_fillers
set file [open $::env(FLOW_DIR)/rc.tcl]
set rc_lines [split [read $file] \n]
close $file
set scaled 0
foreach line $rc_lines {
  if {![regexp {^\s*set_wire_rc (.*) -resistance (\S+) -capacitance (\S+)\s*$} $line -> options res cap]} continue
  if {[regexp {\-corner (\S+)} $options -> corner] && [sta::find_scene $corner] eq "NULL"} continue
  set_wire_rc {*}$options -resistance [expr {$res * $::env(ECO_WIRE_SCALE)}] \
    -capacitance [expr {$cap * $::env(ECO_WIRE_SCALE)}]
  incr scaled
}
if {$scaled < 2} { utl::error FLW 992 "No set_wire_rc lines in $::env(FLOW_DIR)/rc.tcl" }
eco_figure wire_rc_lines_scaled $scaled
estimate_parasitics -placement
proc read_routes {} {
  read_spef -corner slow $::eco_dir/slow.spef
  read_spef -corner fast $::eco_dir/fast.spef
}
read_routes

# STA's own fanout count crashes in this session (signal 11 in
# CheckFanouts), so nets over the limit are counted from the database, antenna
# diodes aside. The spare groups' tie nets hold constants and are not counted.
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
    }
    incr loads [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    if {$loads > 8} { incr count }
  }
  return $count
}
proc eco_timing {stage} {
  eco_figure ${stage}_setup_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
  eco_figure ${stage}_hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
  eco_figure ${stage}_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  eco_figure ${stage}_slew_violations [sta::max_slew_violation_count]
  eco_figure ${stage}_cap_violations [sta::max_capacitance_violation_count]
  eco_figure ${stage}_fanout_violations [fanout_violations]
}
# What each net connects to, and where, before the repairs.
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set ::shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::shapes [$net getName] [net_shape $net]
  }
  set ::masters [dict create]
  set ::places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    dict set ::places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# SHORTS WITH THE GRID
# A cell pin that the router can reach only through the grid's via stack at a
# rail leaves a short with the supply that no further pass removes. The route
# step's last report names them; each cell of the signal net at such a short
# moves beside the stack, and its nets are routed again with the rest.
proc supply_shorts {report} {
  set shorts {}
  if {![file exists $report]} { return $shorts }
  set file [open $report]
  set text [read $file]
  close $file
  set number {(-?[0-9.]+)}
  foreach {- type nets x_low y_low x_high y_high layer} [regexp -all -inline \
      "violation type: (\\S+)\\s+srcs: (\[^\\n\]*)\\s+bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text] {
    if {$type ne "Short"} continue
    # Split on blanks, not as a Tcl list, which would drop the backslashes
    # that the database's names of bus bits keep.
    set names [lmap source [regexp -all -inline {\S+} $nets] {string range $source 4 end}]
    set supply [lsearch -all -inline -regexp $names {^(VDD|VSS)$}]
    set signal [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
    if {[llength $supply] != 1 || [llength $signal] != 1} continue
    lappend shorts [list [lindex $supply 0] [lindex $signal 0] $x_low $y_low $x_high $y_high $layer]
  }
  return $shorts
}
proc move_off_stacks {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set moved {}
  foreach short [supply_shorts $report] {
    lassign $short supply signal x_low y_low x_high y_high layer
    set marker [odb::new_Rect [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
    # The supply's wires on the marker's layer, and its vias, at the marker.
    set stack {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMax] < [$marker xMin] || [$box xMin] > [$marker xMax] ||
            [$box yMax] < [$marker yMin] || [$box yMin] > [$marker yMax]} continue
        set stack [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $stack]} continue
    lassign $stack stack_low stack_high
    set signal_net [$block findNet $signal]
    if {$signal_net eq "NULL"} {
      utl::warn FLW 996 "No net $signal in the database for the $layer short with $supply"
      continue
    }
    foreach iterm [$signal_net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$box xMax] < [$marker xMin] - $reach || [$box xMin] > [$marker xMax] + $reach ||
          [$box yMax] < [$marker yMin] - $reach || [$box yMin] > [$marker yMax] + $reach} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      lassign [$inst getLocation] x y
      set right [expr {$stack_high + $reach}]
      set left [expr {$stack_low - $reach - $width}]
      $inst setLocation [expr {abs($right - $x) < abs($x - $left) ? $right : $left}] $y
      lappend moved $inst
      utl::info FLW 994 "Moved [$inst getName] off the $supply stack at a $layer short with $signal"
    }
  }
  return [llength $moved]
}

# SHIFT-MODE HOLD
# eco_shift.tcl lists, from a session of its own, the endpoints of input
# ports' paths that are under the hold margin in shift mode, on the database
# and SPEF that extract_routes last read. Here each gets the offset between
# its shift-mode slack and its slack in the flow SDC, so that after the
# repairs delay cells can take its flow-SDC slack to the margin plus that
# offset. An endpoint that the flow SDC leaves without a hold check (a
# crossing) gets one delay cell a round, and the next extraction judges it
# again.
proc pin_slack {pin what} {
  set value [get_property [get_pins $pin] $what]
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}
proc shift_offsets {} {
  set ::env(ECO_SLOW_SPEF) $::eco_dir/slow.spef
  set ::env(ECO_FAST_SPEF) $::eco_dir/fast.spef
  set ::env(ECO_SHIFT_HOLD) $::eco_dir/shift_hold.txt
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_DIR)/eco_shift.tcl \
    >& $::env(LOG_DIR)/5_3_eco_shift.log
  set offsets [dict create]
  set ::shift_misses 0
  set file [open $::env(ECO_SHIFT_HOLD)]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    lassign $line pin slack
    # An output port has no cell pin to take a delay cell, so its slack is
    # only counted here and judged by sign-off as it stands.
    if {[llength [get_pins -quiet $pin]] == 0} {
      utl::info FLW 995 "Shift-mode hold at port $pin: $slack ns, no delay cell"
      if {$slack < 0} { incr ::shift_misses }
      continue
    }
    dict set offsets $pin [expr {$slack - [pin_slack $pin slack_min]}]
    if {$slack < 0} { incr ::shift_misses }
  }
  close $file
  return $offsets
}

# LOADS ON THE EXTRACTED WIRES
# The repairs with buffers judge every net on its estimate, a routed one too,
# so a routed net whose extracted load is over its driver's limit stays over
# it: a register of template bank 3 drove 304 fF against 300 fF after a
# trial. Such a driver takes the next larger equivalent cell, up to three
# times, while the extracted wires are in force.
proc overloaded_pins {} {
  return [violating_pins -max_capacitance]
}
# Pins that the STA reports over the given limit (-max_capacitance or
# -max_slew).
proc violating_pins {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { lappend names $name }
  }
  return $names
}
# Drivers of nets with a pin over its slew limit. In the ninth clean run a
# size-1 NAND drove a macro's bit-mask pin at 0.607 ns against 0.595 ns at
# slow from the stage's start to its end, and no repair of the stage changed
# it. Read on the extracted wires, after the sizing.
proc slew_violator_drivers {} {
  set names {}
  foreach name [violating_pins -max_slew] {
    # Brackets of the instance's name are escaped; those of a bus pin's
    # index are not.
    set split [string last / $name]
    set inst_name [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$split - 1}]]]
    set pin [get_pins $inst_name/[string range $name [expr {$split + 1}] end]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend names [get_full_name $driver]
    }
  }
  return [lsort -unique $names]
}
# Each named driver pin's cell takes the next larger cell of its function.
proc upsize_pins {names} {
  set resized 0
  foreach name $names {
    set inst [get_cells -of_objects [get_pins [string map {\[ \\\[ \] \\\]} $name]]]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    set next [next_size [get_property [get_lib_cells -of_objects $inst] name]]
    if {$next eq ""} continue
    replace_cell $inst $next
    incr resized
  }
  return $resized
}
# The next larger cell of the same function, or "" where there is none.
# Drive strengths of one function differ only in the last number.
proc next_size {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} { return "" }
  set next ""
  set next_size 0
  foreach equiv [get_lib_cells -quiet */${base}_*] {
    set equiv_name [get_property $equiv name]
    if {![regexp {_([0-9]+)$} $equiv_name -> equiv_size] || $equiv_name ne "${base}_$equiv_size"} continue
    if {$equiv_size > $size && ($next eq "" || $equiv_size < $next_size)} {
      set next $equiv_name
      set next_size $equiv_size
    }
  }
  return $next
}
# Slow edges whose driver has no larger size. After the sizing, on the
# extracted wires, each driver whose slew at slow is still over
# ECO_SLEW_MOST ns on a path within ECO_SLEW_SLACK ns of its clock, and whose
# cell has no larger size, gets a buffer beside it that takes all its loads.
# In the ninth clean run the worst path after the ECO ran through bank 2's
# BIST compare, where size-1 NAND3, O21AI and NAND4 cells, which the kit has
# in no larger size, drove 54 to 110 fF at slews up to 1.95 ns.
proc buffer_slow_edges {slew most_slack} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name [slow_edge_pins $slew $most_slack] {
    set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]
    set inst [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} continue
    if {[next_size [get_property [get_lib_cells -of_objects $inst] name]] ne ""} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {![llength $loads]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_slow_edge_$count -net_name eco_slow_edge_net_$count
    incr count
  }
  return $count
}
proc upsize_overloaded {} {
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set names [overloaded_pins]
    if {![llength $names]} break
    incr resized [upsize_pins $names]
  }
  return $resized
}
# Drivers near their limit on the extracted wires. The fifth clean run ended
# with one net at 301.2 fF against 300 fF at slow, an inverter's 1.1 mm wire to
# one gate. No repair touched it and its route stayed as it was, but a
# neighbour that took an antenna diode in the ECO was routed again beside it,
# and the new coupling took it from 250 fF (83% of its limit) on the routed
# database's extraction to 301 fF. So, while every routed net still carries
# its extracted wire, the slow corner's wires are read at 1/ECO_LOAD_SHARE
# times their capacitance, and every driver then over its limit takes the next
# drive strength; the true wires are read again after that.
proc upsize_near_limit {share} {
  scale_spef $::eco_dir/nominal.spef $::eco_dir/near_limit.spef [format %.4f [expr {1.12 / $share}]]
  read_spef -corner slow $::eco_dir/near_limit.spef
  set resized [upsize_overloaded]
  # The new cells leave their nets' parasitics marked stale, which the
  # repairs below, on the incremental global route, do not expect (EST-0104,
  # inconsistent parasitics state, in a trial on the fifth clean run's
  # routes). Every net is estimated again and the extracted wires are read
  # over the estimates, as at the start of the stage.
  estimate_parasitics -placement
  read_routes
  file delete $::eco_dir/near_limit.spef
  return $resized
}
# Slow edges on the extracted wires. In the sixth clean run and in two trials
# on its routes, the worst path after the route ran through a size-1 AOI cell
# driving 89 to 102 fF over 320 um with a 1.8 to 2.0 ns slew, which the
# repairs had read 0.25 to 0.3 ns better than the extraction after the route
# did: on such an edge a few femtofarads of estimate error are worth tenths
# of a nanosecond. So, while every routed net carries its extracted wire,
# each driver whose slew at slow is over ECO_SLEW_MOST ns on a path within
# ECO_SLEW_SLACK ns of its clock takes the next drive strength before the
# repairs; the true wires are read again after that.
proc slow_edge_pins {slew most_slack} {
  set names {}
  foreach pin [get_pins -hierarchical -filter "direction==output"] {
    set value [get_property $pin slew_max]
    if {$value eq "" || $value <= $slew} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > $most_slack} continue
    lappend names [get_full_name $pin]
  }
  return $names
}
proc upsize_slow_edges {slew most_slack} {
  set resized [upsize_pins [slow_edge_pins $slew $most_slack]]
  estimate_parasitics -placement
  read_routes
  return $resized
}
# Driver pins of the given nets whose load exceeds the given share of their
# limit, from the STA's own report for each net. Database names keep the
# escapes that the STA's pattern needs.
proc near_limit_pins {nets share} {
  set names {}
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    if {[regexp {Pin (\S+) } $text -> pin] && [regexp {max capacitance\s+([-0-9.e]+)} $text -> limit] &&
        [regexp {\ncapacitance\s+([-0-9.e]+)} $text -> load] && $load > $share * $limit} {
      lappend names $pin
    }
  }
  return [lsort -unique $names]
}

# CLOCK ON THE EXTRACTED WIRES
# The global route balances the clock on placement estimates, and the routed
# wires move it: in the sixth clean run, template banks 0 to 3's read
# registers came out 0.04 to 0.07 ns later on the final extraction than on
# the global route's estimate, so that template banks 1, 2 and 3 led them by
# 0.564, 0.503 and 0.519 ns against at most 0.5 ns, and one context tracker
# register at 3.067 ns, 0.025 ns before any other, set register skew at
# 0.401 ns against 0.40 ns. Here, on the extracted wires at slow:
# - a macro that leads its read registers by more than ECO_LEAD_MOST gets a
#   cell in front of its clock buffer, the one of several that brings the
#   lead nearest ECO_LEAD_AIM;
# - the core clock's register clock pins are sorted by arrival, the window of
#   ECO_SKEW_WINDOW that holds the most of them is found (the later one where
#   two hold as many), and each register that runs before it gets a delay
#   cell in front of its clock pin. Registers after the window are counted,
#   and left as they are.
# Arrivals are late ones, with the constraints' 5% late derate, as at the
# global route; config.mk gives the limits in the own check's terms.
source $::env(FLOW_DIR)/clock_points.tcl
proc register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival ne ""} { lappend found [list $pin $arrival] }
  }
  return [lsort -real -index 1 $found]
}
proc clock_figures {stage} {
  set arrivals [register_arrivals]
  eco_figure ${stage}_register_skew_ns [format %.3f [expr {([lindex $arrivals end 1] - [lindex $arrivals 0 1]) * 1e9}]]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [set lead [macro_lead $inst]] ne ""} {
      lappend leads $lead
      utl::info FLW 985 [format "ECO %s lead of %s %.3f ns" $stage [$inst getName] [expr {$lead * 1e9}]]
    }
  }
  eco_figure ${stage}_macro_lead_least_ns [format %.3f [expr {[tcl::mathfunc::min {*}$leads] * 1e9}]]
  eco_figure ${stage}_macro_lead_most_ns [format %.3f [expr {[tcl::mathfunc::max {*}$leads] * 1e9}]]
}
proc delay_early_registers {window prefix} {
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  set best_first 0
  set best_count 0
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    set low [lindex $arrivals $first 1]
    while {$last < $count && [lindex $arrivals $last 1] <= $low + $window} { incr last }
    if {$last - $first >= $best_count} {
      set best_first $first
      set best_count [expr {$last - $first}]
    }
  }
  set low [lindex $arrivals $best_first 1]
  set cells 0
  foreach entry [lrange $arrivals 0 [expr {$best_first - 1}]] {
    lassign $entry pin arrival
    set cell [delay_cell [expr {$low - $arrival + 0.03e-9}]]
    if {$cell eq ""} { set cell [lindex $::delay_cells 0] }
    delay_in_front [sta::sta_to_db_inst [get_cells -of_objects $pin]] CLK $cell $prefix
    utl::info FLW 968 [format "Delay cell %s in front of %s at %.3f ns, %.3f ns before the window" \
      $cell [get_full_name $pin] [expr {$arrival * 1e9}] [expr {($low - $arrival) * 1e9}]]
    incr cells
  }
  set late [expr {$count - $best_first - $best_count}]
  if {$late} { utl::warn FLW 969 "$late register clock pins after the window of [expr {$window * 1e9}] ns, left as they are" }
  return [list $cells $late]
}
# A macro that leads by more than the given most takes a cell in front of its
# clock buffer. Each cell of ::eco_lead_cells stands there in turn, the lead
# is read again, and the cell that brings it nearest the aim stays. A fixed
# delay per cell does not serve here: in the eleventh run a
# sg13g2_buf_1 taken at its light-load 0.13 ns moved template bank 1's lead
# from 0.488 to 0.319 ns, and the own check read 0.292 ns against at least
# 0.3 ns.
set ::eco_lead_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc delay_macros_to_aim {most aim prefix} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lead [macro_lead $inst]
    if {$lead eq "" || $lead <= $most} continue
    set driver [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    # insert_buffer returns the new instance; with one load pin it appends a
    # number to the name that it is given.
    set new_inst [delay_in_front [$driver getInst] A [lindex $::eco_lead_cells 0] $prefix]
    set best ""
    set best_lead ""
    foreach cell $::eco_lead_cells {
      replace_cell $new_inst $cell
      set trial [macro_lead $inst]
      utl::info FLW 951 [format "Trial %s in front of the clock buffer of %s: lead %.3f ns" \
        $cell [$inst getName] [expr {$trial * 1e9}]]
      if {$best eq "" || abs($trial - $aim) < abs($best_lead - $aim)} {
        set best $cell
        set best_lead $trial
      }
    }
    replace_cell $new_inst $best
    utl::info FLW 952 [format "Delay cell %s (%s) in front of the clock buffer of %s: lead %.3f to %.3f ns" \
      [get_full_name $new_inst] $best [$inst getName] [expr {$lead * 1e9}] [expr {$best_lead * 1e9}]]
    incr changed
  }
  return $changed
}
proc balance_clock {round} {
  clock_figures round_${round}_clock_before
  eco_figure round_${round}_macro_clock_cells [delay_macros_to_aim [expr {$::env(ECO_LEAD_MOST) * 1e-9}] \
    [expr {$::env(ECO_LEAD_AIM) * 1e-9}] eco_clock_macro]
  lassign [delay_early_registers [expr {$::env(ECO_SKEW_WINDOW) * 1e-9}] eco_clock_register] cells late
  eco_figure round_${round}_register_clock_cells $cells
  eco_figure round_${round}_registers_after_window $late
}

# REPAIR
# The incremental global router keeps the routes of the nets that stay and
# routes the ones that change. Buffer removal is skipped: in a trial it took
# out the port buffers of two scan inputs and six scan outputs, which
# sign-off requires. Delay cells for shift-mode hold go in one at a time
# while the flow-SDC slack is short of its target, at most four a pin, and
# none where setup would keep less than 1 ns.
proc repair {round drc_report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offsets [shift_offsets]
  eco_figure round_${round}_shift_hold_endpoints [dict size $offsets]
  eco_figure round_${round}_upsized_near_load_limit [upsize_near_limit $::env(ECO_LOAD_SHARE)]
  eco_figure round_${round}_upsized_slow_edges [upsize_slow_edges $::env(ECO_SLEW_MOST) $::env(ECO_SLEW_SLACK)]
  eco_timing round_${round}_near_limit_sized
  global_route -start_incremental -allow_congestion
  eco_figure round_${round}_moved_off_supply_stacks [move_off_stacks $drc_report]
  balance_clock $round
  # Sizing first, with the source of parasitics set to the
  # detailed routes: a net whose driver or loads change keeps its extracted
  # wire, or takes the incremental global route's estimate where the router
  # routes it again, in place of a Steiner tree. The Steiner tree missed a
  # 92 fF route of the context tracker by enough to hide a 0.4 ns miss in
  # the third clean run.
  # Pins are not swapped here. A net whose loads swap pins is estimated again
  # on its routed wire with the fitted layer values, which read a context
  # tracker net at 76 fF where the extraction gives 89 fF. On the sixth
  # clean run's routes with this stage's clock cells, the sizing with pin
  # swaps read +0.401 ns in its own view and +0.120 ns on the extraction read
  # again over the same cells, and that path, left alone by the repairs
  # after it, ended the route at -0.002 ns. Without pin swaps both read
  # +0.079 ns, and the repairs below see the path as it is.
  est::set_parasitics_src detailed_routing
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -verbose
  eco_figure round_${round}_upsized_for_load [upsize_overloaded]
  eco_figure round_${round}_upsized_for_slew [upsize_pins [slew_violator_drivers]]
  eco_figure round_${round}_buffered_slow_edges [buffer_slow_edges $::env(ECO_SLEW_MOST) $::env(ECO_SLEW_SLACK)]
  eco_timing round_${round}_sized
  # Slew, load and fanout are then repaired on the scaled estimates, and
  # setup once more with pin swaps and cloning but no buffering: in the
  # ninth clean run that repair's buffering built chains of up to 12 size-1
  # buffers (of the 74 cells named rebuffer*, 58 of them new, 45 drove only
  # another), and the routed setup fell from the sizing's -0.090 ns to
  # -0.454 ns over 7 endpoints. Without it, a trial of the stage on the same routes ended at
  # -0.439 ns on one endpoint, a BIST compare path of slow edges
  # (runs/ninth_clean_run.rst).
  est::set_parasitics_src placement
  repair_design_helper
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set cells 0
  dict for {pin offset} $offsets {
    set target [expr {$::env(ECO_HOLD_MARGIN) - $offset}]
    set most [expr {[pin_slack $pin slack_min] >= 1e8 ? 1 : 4}]
    for {set n 0} {$n < $most} {incr n} {
      if {($most == 4 && [pin_slack $pin slack_min] >= $target) || [pin_slack $pin slack_max] < 1.0} break
      set load [get_pins $pin]
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_shift_hold_${round}_$cells -net_name eco_shift_hold_net_${round}_$cells
      incr cells
    }
  }
  eco_figure round_${round}_shift_hold_cells $cells
  eco_timing round_${round}_repaired
}

# PLACEMENT
# Only new, resized and moved cells move: every other placed cell is locked
# while they are legalized.
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName] &&
    [dict get $::places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}
proc legalize_changes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
proc place_changes {round} {
  legalize_changes
  eco_figure round_${round}_new_cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $::masters]}]
}

# ROUTING
# Diodes go in on the detailed routes, while the rows are still empty. Nets
# whose pins changed or moved lose their wires and are routed again. Nets
# rerouted here can break an antenna rule again, so each route that leaves one
# gets diodes and another route, four times at most: in a trial on the third
# clean run's routes, three routes left 20, 3 and then 1 net over its ratio.
# From the second repair on, diodes are sized for 20% under the limit: in the
# twelfth clean run four routes left 29, 9, 1 and 1 net, the last the input
# of a channel mouth buffer at 329 against 200 on Metal2, after a repair
# that put in one diode. With the margin, a trial on the same routes left
# 29, 9, 1, 1 and 1: the net runs 530 um up a macro channel on Metal2 to
# the buffer's input, and the router joined each new diode to it only
# through Metal3, so the Metal2 island under the gate never held a diode.
# From the third route on, a gate pin over a ratio therefore first takes a
# larger cell of its function whose input has at least
# ECO_ANTENNA_GATE_SPARE times the gate area that the ratio needs (the
# kit's buf_8 has 2.3 times the gate area of buf_4); only where no such
# cell exists do diodes go in again.
proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
# Gate areas of the cells' pins, read from the kit's cell LEF.
proc gate_areas {} {
  if {[info exists ::gate_area]} return
  set ::gate_area [dict create]
  set file [open $::env(SC_LEF)]
  set cell ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] &&
              ![dict exists $::gate_area $cell/$pin]} {
      dict set ::gate_area $cell/$pin $area
    }
  }
  close $file
  if {![dict size $::gate_area]} { utl::error FLW 956 "No ANTENNAGATEAREA read from $::env(SC_LEF)" }
}
# Gate pins over a ratio in a check_antennas report, each with the largest
# factor by which one of its ratios exceeds the limit.
proc antenna_gate_pins {report} {
  set pins [dict create]
  set file [open $report]
  set pin ""
  set ratio ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ratio:\s+([0-9.]+)\s*$} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
      if {$pin eq "" || $ratio eq "" || $limit <= 0} {
        utl::error FLW 957 "Unparsed violation in $report: $line"
      }
      set factor [expr {$ratio / $limit}]
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} { dict set pins $pin $factor }
    }
  }
  close $file
  return $pins
}
# Swaps each violating gate's cell for the smallest larger one of its
# function with enough gate area, legalizes it with every other cell locked,
# and takes the wires off the nets of each cell that changed or moved, to be
# routed again on an incremental global route. Returns the cells swapped.
proc upsize_antenna_gates {report} {
  gate_areas
  set block [ord::get_db_block]
  set chosen {}
  dict for {pin factor} [antenna_gate_pins $report] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} { utl::error FLW 958 "Unparsed pin $pin in $report" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 959 "No instance $inst_name from $report" }
    if {[$inst isDoNotTouch]} continue
    set cell [[$inst getMaster] getName]
    if {![dict exists $::gate_area $cell/$term]} continue
    set need [expr {[dict get $::gate_area $cell/$term] * $factor * $::env(ECO_ANTENNA_GATE_SPARE)}]
    set next [next_size $cell]
    while {$next ne "" && !([dict exists $::gate_area $next/$term] && [dict get $::gate_area $next/$term] >= $need)} {
      set next [next_size $next]
    }
    if {$next eq ""} continue
    lappend chosen [list $inst $next]
    utl::info FLW 953 "Antenna: $pin ($cell) at [format %.2f $factor] times its ratio limit takes $next"
  }
  if {![llength $chosen]} { return 0 }
  set places [dict create]
  foreach inst [$block getInsts] { dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]] }
  global_route -start_incremental -allow_congestion
  set swapped {}
  foreach pair $chosen {
    lassign $pair inst next
    $inst swapMaster [[ord::get_db] findMaster $next]
    lappend swapped $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $swapped} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set nets {}
  foreach inst [$block getInsts] {
    if {$inst ni $swapped && [dict get $places $inst] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  release_bus
  return [llength $swapped]
}
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
proc route_changes {round drc_report} {
  set block [ord::get_db_block]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_before_$round.log]
  eco_figure round_${round}_antenna_nets_before $antenna_nets
  if {$antenna_nets} {
    repair_antennas -iterations 1 -allow_congestion
    check_placement -verbose
    # The diodes' pins load their nets, and their nets are routed again with
    # a branch to each diode. In the fourth clean run a buffer's net took 24
    # diodes and ended at 623.8 fF against 600 fF; on the routed database
    # before the ECO, on the global route's estimate, it read 530 fF (88%).
    # The driver of a net that took diodes and stands above
    # ECO_DIODE_LOAD_SHARE of its limit takes the next drive strength before
    # any wire is routed again.
    set diode_nets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $::masters [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { lappend diode_nets [$iterm getNet] }
      }
    }
    set diode_nets [lsort -unique $diode_nets]
    est::set_parasitics_src detailed_routing
    set near [near_limit_pins $diode_nets $::env(ECO_DIODE_LOAD_SHARE)]
    set upsized [upsize_pins $near]
    est::set_parasitics_src placement
    eco_figure round_${round}_diode_nets [llength $diode_nets]
    eco_figure round_${round}_upsized_after_diodes $upsized
    if {$upsized} { legalize_changes }
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::shapes $name] && [dict get $::shapes $name] eq [net_shape $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  eco_figure round_${round}_changed_nets $changed
  global_route -end_incremental -allow_congestion
  release_bus
  for {set pass 0} {1} {incr pass} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas_after.log]
    eco_figure round_${round}_route_${pass}_violations [route_violations $drc_report]
    eco_figure round_${round}_route_${pass}_antenna_nets $antenna_nets
    if {!$antenna_nets || $pass == 4} break
    if {$pass >= 2} {
      set upsized [upsize_antenna_gates $::env(REPORTS_DIR)/5_3_eco_antennas_after.log]
      eco_figure round_${round}_route_${pass}_antenna_gates_upsized $upsized
      if {$upsized} continue
    }
    repair_antennas -iterations 1 -allow_congestion -ratio_margin [expr {$pass ? 20 : 0}]
    check_placement -verbose
  }
  eco_figure round_${round}_route_violations [route_violations $drc_report]
  set open [unrouted_nets]
  eco_figure round_${round}_unrouted_nets $open
  if {$open} { utl::error FLW 995 "ECO round $round left $open nets with pins and no wire" }
  eco_figure round_${round}_supply_shorts [llength [supply_shorts $drc_report]]
  eco_figure round_${round}_antenna_nets_after $antenna_nets
}

# ROUNDS
# Each round repairs on the extracted routes, places and routes what changed,
# then extracts the new routes in a session of its own and times them again.
# Another round follows while setup, hold (shift-mode hold too), slew or load
# is missed, up to ECO_ROUNDS in all. A second round in the same session
# left 36 of its new nets without global route guides, so the detailed
# router never routed them (third clean run, sign-off's parasitics check):
# ECO_ROUNDS is 1 until that is understood, and a round that leaves a net
# with pins and no wire stops the stage. The figures after the last round's route are the stage's
# result; sign-off extracts and times the filled database on its own.
eco_timing before
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  hold_bus
  snapshot
  repair $round $drc_report
  place_changes $round
  set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  route_changes $round $drc_report
  set routed_odb $::eco_dir/round_$round.odb
  write_db $routed_odb
  extract_routes $routed_odb
  read_routes
  eco_timing round_${round}_routed
  clock_figures round_${round}_routed_clock
  shift_offsets
  eco_figure round_${round}_routed_shift_hold_misses $::shift_misses
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $::shift_misses == 0 &&
      [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} break
}
file delete {*}[glob -nocomplain $::eco_dir/round_*.odb]

# DECAP
source $::env(FLOW_DIR)/decap_routed.tcl
check_placement -verbose
close $::eco_report
