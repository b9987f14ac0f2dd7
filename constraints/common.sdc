# Read by flow.sdc, func.sdc, shift.sdc and bist.sdc, each of which sets
# sdc_mode first. Paths count from the project's root.
source /opt/signoff/sdc.tcl

set functional [expr {$sdc_mode ne "shift"}]

# CLOCKS
# In shift mode the clock muxes hand both core flops and APB flops to tck, so
# tck is then the only clock.
if {$functional} {
  create_clock -name core_clk -period 8.47 [get_ports core_clk]
  create_clock -name pclk -period 40.0 [get_ports pclk]
}
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
set bist_enable_pins [get_pins *u_macro/A_BIST_EN]
switch $sdc_mode {
  flow {
    # Functional clocks through the clock muxes.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en and the macros' BIST enables stay free, so that shift paths and
    # the macros' BIST pins are timed and repaired along with capture paths.
  }
  func {
    # Functional clocks through the clock muxes, scan flops on their D inputs.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    # Macros on their functional port.
    set_case_analysis 0 $bist_enable_pins
  }
  bist {
    # Functional clocks through the clock muxes, scan flops on their D inputs.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    # Macros on their BIST port.
    set_case_analysis 1 $bist_enable_pins
  }
  shift {
    # tck through the clock muxes, scan flops on their scan inputs.
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    # Macros on their functional port.
    set_case_analysis 0 $bist_enable_pins
  }
  default {
    error "sdc_mode must be flow, func, bist or shift, not $sdc_mode"
  }
}

# DRIVERS AND LOADS
# A neighbour's port buffer drives each input (sg13g2_buf_4, the strongest that
# sign-off allows), and each output sees that neighbour's input pin plus a short
# wire, about 10 fF. Long runs to far neighbours lie in their port budgets.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# FANOUT
# The library's fanout limit of 8, which sign-off holds, is set here so that
# every repair of the flow keeps to it.
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE CLOCK PORTS
if {$functional} {
  set core [at_mean_arrival core_clk]

  set sample_ports [get_ports {sample_* tag_*}]
  set_input_delay {*}$core -max 3.4 $sample_ports
  set_input_delay {*}$core -min 0.0 $sample_ports

  set_input_delay {*}$core -max 3.8 [get_ports residual_ready]
  set_input_delay {*}$core -min 0.0 [get_ports residual_ready]
  set residual_ports [get_ports {residual_valid residual_data[*] stim_inhibit}]
  set_output_delay {*}$core -max 3.8 $residual_ports
  set_output_delay {*}$core -min 0.0 $residual_ports

  set_input_delay {*}$core -max 4.2 [get_ports wave_in_*]
  set_input_delay {*}$core -min 0.0 [get_ports wave_in_*]
  set_output_delay {*}$core -max 4.2 [get_ports wave_out_*]
  set_output_delay {*}$core -min 0.0 [get_ports wave_out_*]
}

# APB CLOCK PORTS
# irq leaves from a pclk register and gets the APB budget.
if {$functional} {
  set apb [at_mean_arrival pclk]

  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}$apb -max 16.0 $apb_inputs
  set_input_delay {*}$apb -min 0.0 $apb_inputs
  set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
  set_output_delay {*}$apb -max 16.0 $apb_outputs
  set_output_delay {*}$apb -min 0.0 $apb_outputs
}

# TEST CLOCK PORTS
# The tester's budget is 40% of the tck period, 16 ns, both ways.
set test [at_mean_arrival tck]

set_input_delay {*}$test -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 16.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

if {$functional} {
  # Scan ports carry nothing outside shift mode, but each chain's last register
  # still drives its scan_out, so both sides get the sample budget against
  # core_clk and every port stays constrained.
  set_input_delay {*}$core -max 3.4 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 3.4 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$test -max 16.0 [get_ports {scan_in[*]}]
  set_input_delay {*}$test -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$test -max 16.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$test -min 0.0 [get_ports {scan_out[*]}]
}

# FUNCTIONAL PORTS IN SHIFT
# tck is the only clock in shift mode, so the functional ports are timed
# against it at the tester's budget.
if {!$functional} {
  set data_inputs [get_ports {sample_* tag_* residual_ready wave_in_* apb_psel apb_penable \
    apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}$test -max 16.0 $data_inputs
  set_input_delay {*}$test -min 0.0 $data_inputs
  set data_outputs [get_ports {residual_valid residual_data[*] stim_inhibit wave_out_* \
    apb_prdata[*] apb_pready apb_pslverr irq}]
  set_output_delay {*}$test -max 16.0 $data_outputs
  set_output_delay {*}$test -min 0.0 $data_outputs
}

# CLOCK CROSSINGS
# The three clocks are asynchronous. Each crossing is synchronized on the
# receiving side, so it gets a bound of one core period for skew across the bits
# of a held word, and no hold check.
if {$functional} {
  # APB request and held word into the core
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
  # APB request and held word into the core
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
  # Acknowledge, read data and interrupt level to APB
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
  # Acknowledge, read data and interrupt level to APB
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
  # BIST control from the TAP
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
  # BIST control from the TAP
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
  # BIST status to the TAP
  set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
  # BIST status to the TAP
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}

# RESETS
# Resets are asserted asynchronously and released through a two-flop
# synchronizer in each domain that they clear, so each port is bounded to one
# core period with no hold check.
set reset_ports [get_ports {core_rst_n presetn trst_n}]
# Reset assertion and release into the synchronizers
set_max_delay 8.47 -ignore_clock_latency -from $reset_ports
# Reset assertion and release into the synchronizers
set_false_path -hold -from $reset_ports
