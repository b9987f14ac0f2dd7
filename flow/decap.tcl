# DECAP
# Decap cells fill every gap of four sites or more before detailed routing,
# which keeps well over half of the free row area as decoupling. Placed after
# routing they break Metal1 spacing (M1.b), so the fill cells of the last step
# are plain ones.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr decaps }
}
utl::info FLW 970 "Placed $decaps decap cells"
