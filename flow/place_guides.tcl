set block [ord::get_db_block]

# CHANNEL BLOCKAGES
# Nothing is placed in the macro channels during global placement. Their own
# logic moves in afterwards, behind fences, and so do the waveform stages
# (after_global_place.tcl). With fences the placer runs one region for each,
# and it stopped twice. Timing-driven repair started while the cells were still
# heaped in the centre (RSZ-2008), and with the blockages it counted them as
# fixed area in every region and diverged (GPL-0305).
source $::env(FLOW_DIR)/channels.tcl
set ::channel_blockages {}
dict for {key box} [lindex [channel_layout] 0] {
  lappend ::channel_blockages [odb::dbBlockage_create $block {*}$box]
}
utl::info FLW 943 "Blocked [llength $::channel_blockages] macro channels for global placement"
