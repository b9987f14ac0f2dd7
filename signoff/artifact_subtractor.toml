include = "signoff/artifact_subtractor.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/artifact_subtractor/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rules are left out, as at a release of over 10,000 cells:
# on this 6.2 mm2 die they add over an hour to every run.
[decks]
extra_rules = false

# POWER
# The peak of test=workload: four records capture, the lane has a window
# queued or in work and wave_in_valid is high in every cycle. The bench prints
# these spans with +peak_monitor, and this is the first of the two long ones.

[power]
from_ns = 233842
to_ns = 284390

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# TIMING BEYOND THE LOCKED LIMITS
# The TAP clock runs in every mode, and the test and interrupt ports, which the
# specification leaves to the project, get 40% of their 40 ns period outside.

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["tms", "tdi", "tdo", "irq"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_core_regs.acknowledge_toggle", "u_event_flags.interrupt_level", "u_jtag_tap.bist_start_toggle", "u_mbist_controller.busy", "u_mbist_controller.done"]
reason = "APB request and acknowledge toggles, the interrupt level into pclk, the BIST start toggle from the TAP and the BIST busy and done levels back to it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.apb_awake", "u_core_regs.core_ready"]
reason = "each half of the APB handshake reports its own reset state to the other half through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_one", "u_core_reset_sync.stage_two", "u_tap_core_reset_sync.stage_one", "u_tap_core_reset_sync.stage_two"]
reason = "core reset port, released through its synchronizer in the core domain and in the TAP domain, where it clears the BIST start toggle"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_one", "u_apb_reset_sync.stage_two"]
reason = "APB reset port, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stage_one", "u_tap_reset_sync.stage_two"]
reason = "TAP reset port, released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb_slave.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a scan chain that ends in the APB flops reaches scan_out, which carries data only in shift mode, where every register runs on tck"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_data", "u_apb_slave.request_write"]
reason = "held by the APB half from the request toggle until the acknowledge, and taken by the core half only after the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
to = ["u_apb_slave.response_data_q", "u_apb_slave.response_error_q"]
reason = "held by the core half from its acknowledge toggle until the next request, and taken by the APB half only after the synchronized acknowledge edge"

[[crossing]]
scheme = "qualified"
from = ["capture_banks[*].u_bank.bist_fail", "template_banks[*].u_bank.bist_fail"]
to = ["u_jtag_tap.data_shift"]
reason = "the fail bits stop changing before BIST done rises, and the TAP captures them only once the synchronized done is set"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch where a scan chain passes from the core tree to the APB tree"
