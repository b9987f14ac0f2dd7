source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
# The views are written without the SDC's port drivers: a driving cell on the
# clock port would count in every arc of the timing model, and the chip's own
# drivers count at the level above.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

# PHYSICAL AND NETLIST VIEWS
# Views without a corner are written once, from the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$::env(DESIGN_NAME).spef
}

# TIMING VIEW
# Only this corner is loaded, because with several the fast view takes the slow
# corner's clock-to-output. The model counts from the clock port, so source
# latency is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
