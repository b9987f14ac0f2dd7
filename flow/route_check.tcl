# GLOBAL ROUTE OVERFLOW
# The waveform bus overflows over T0 and T1, where the router counts no Metal5.
# Overflow on any other net is written to grt_overflow.txt for the run record,
# and detailed routing, which has the reserved tracks too, decides.
set others [dict create]
set gcells 0
set reports [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt]
if {![llength $reports]} {
  utl::error FLW 980 "No global route congestion report in $::env(REPORTS_DIR)"
}
foreach report $reports {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {![string match wave_* $name]} { dict incr others $name }
    }
    if {[regexp {net:} $sources] && [regexp {net:(?!wave_)} $sources]} { incr gcells }
  }
  close $file
}
set out [open $::env(REPORTS_DIR)/grt_overflow.txt w]
puts $out "reports [join [lmap report $reports {file tail $report}] { }]"
puts $out "other_nets [dict size $others]"
puts $out "other_entries $gcells"
foreach name [lrange [lsort [dict keys $others]] 0 49] { puts $out "net $name" }
close $out
if {[dict size $others]} {
  utl::warn FLW 981 "Global route overflow on [dict size $others] nets besides the waveform bus\
    in $gcells report entries"
} else {
  utl::info FLW 982 "Global route overflow only on the waveform bus ([llength $reports] reports read)"
}
