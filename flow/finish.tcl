# SUPPLY PINS OF DONT_TOUCH CELLS
# Sourced after the flow's density-fill step (POST_DENSITY_FILL_TCL) on the
# routed design. global_connect leaves dont_touch instances alone, so the spare
# gates and ties, which stand on the rails, have supply pins on no net. They are
# tied here, with dont_touch lifted for the call, and the design is written
# again as 6_1_fill.odb.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 993 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 994 "$open supply pins are on no net"
}
utl::info FLW 995 "Supply pins of [llength $held] dont_touch instances tied"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
