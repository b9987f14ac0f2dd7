# Artifact subtractor

`artifact_subtractor` removes the stimulus artifact from the 64 recording
channels of a neural interface SoC. Each stimulus tag opens a 48-sample window
on every channel. A lane correlates each window with the stored template of the
tag's pattern, fits the peak to 1/8 sample, aligns the template with a cubic
interpolator, subtracts it, streams the residual to the spike detector, updates
the template and checks the residual energy against a per-pattern threshold.
Failures set sticky per-channel flags, an interrupt and a stimulation inhibit.
The block also carries the stimulation engine's 128-bit waveform bus from west
to east through exactly two register stages.

It is one flat level in IHP SG13G2 at 118 MHz, with 14 SRAM macros of 512 x 64
bits, one lane (`LANES` = 1), APB on its own clock, memory BIST over JTAG and
eight scan chains.

![Routed layout](runs/routed.png)

The picture is the final layout of release 1.1 (`make release` of commit
9421249), which the seventh clean `make signoff` of the same commit rebuilt
with the same final database: the two macro columns flush with the west and
east edges, each bank's own logic in front of its pins in the channels, the
lane and control logic in the centre, and the 128-bit waveform bus on its own
Metal5 tracks across the middle pair of macros. The placed design is in
runs/placed.png.

**Release 1.1 is commit 9421249.** RTL freeze is declared
(runs/rtl_freeze.rst). `make release` ran from a fresh clone of commit
9421249 with nothing set on the command line, in 3 h 58 min from start to
verdict (flow steps 2 h 22 min by their logs, sign-off 87 min, beside a second
full run), and ended in `SIGNOFF PASS artifact_subtractor: 30 passed; not
applicable: frozen, rebuilt, levels, faults` (runs/release_1.1.rst). Every own
check passed on the same layout, `clock_skew` among them (0.346 ns against
0.40 ns, every macro lead inside 0.3 to 0.5 ns), so nothing is pending. The
figures are setup +0.166 ns and hold +0.054 ns. There is no slew, load or
fanout miss, and routing, lvs, antenna, drc, clocks, power and ir all pass.
Release 1.0 (commit 0ade47a, runs/release_1.0.rst) had the sixth clean
run's layout, on which `clock_skew` read 0.401 ns. The figures below name the
run that gave them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed, slow corner, func | WNS >= -0.42 ns (5% of 8.47 ns) | +0.058 ns, TNS 0, hold +0.105 ns, after setup repair at placement | `make ci` on a clean clone of commit cb70b01 (the same as at b5b27ee; the fanout limit in the SDC left placement unchanged) |
| core clock after the tree, flow SDC, both corners | sign-off after routing | no overflow; the ECO read -0.627 ns before its repairs on the extracted routes | release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| core clock after routing, sign-off, slow corner | WNS >= 0 | +0.166 ns in func and bist, every slack item passes; +0.030 ns in release 1.0 (commit 0ade47a), +0.198 ns in the fifth clean run (commit b304ddd) | sign-off `slack`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| core clock after the timing ECO, sign-off, slow corner (trial) | WNS >= 0 | +0.140 ns in func and bist on the third clean run's routes, hold +0.044 ns at fast, with the repairs aimed 0.3 ns above the clock; -0.091 ns with 0.1 ns | the ECO of commit 6230781 on the third clean run's routes, `signoff --only timing,parasitics,electrical,antenna` (runs/eco_trial.rst, fifth trial) |
| hold after routing, sign-off | >= 0 in every mode and corner | met in func, shift and bist at every corner, worst +0.054 ns at fast; recovery and removal met | sign-off `slack`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| lane count | 1 to 3, nearest 32,000 cells as placed | 1 lane | runs/trial_synthesis.rst |
| cells | about 32,000 at the lane count built | 70,892 placed in the final layout, fill and decap left out (missed, open) | sign-off's figure `placed_cells`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| lane cycles per window, N x L / 64 | at most 160 | 129.1 (N = 8,265, L = 1) | bench `test=workload`, `make ci` at commit cb70b01 |
| window interval W | at most 160 | 129 | bench `test=workload`, `make ci` at commit cb70b01 |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 85% and 70% of mutants | pass: lines 98.7%, branches 95.5%, mutants 96.7% and 85%; bench runs 43 s (over the 40 s that sign-off aims at, a note only) | `make ci` on a clean clone of commit cb70b01 |
| utilization | 52% of the core | 51.7% at placement, where the outline is sized for 52.0%; 54.36% in the final layout | floorplan check in `make ci`; own check `utilization`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| aspect ratio | about 1.8 to 1 | 1.799 (core 3,297.6 x 1,833.3 um) | same |
| global route | no overflow | total overflow 0 on every layer, with the Metal5 tracks over the macros taken off the 28 gcell rows that macro edges cut; the waveform bus on its own track plan outside global routing | release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) (runs/track_plan.rst) |
| detailed route | no violation | 0 after 13 passes, and 0 after each of the ECO's three routes; 0 after 12 in the fifth clean run, 7 at template bank 4's lower edge in the fourth | release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| clock-domain crossings | each listed with its scheme | pass, 13 items | clean `make signoff` of commit 37f95c0 (runs/release_run.rst) |
| gate-level bench | every run passes on the synthesized and final netlists | pass, 22 items | clean `make signoff` of commit 37f95c0 (runs/release_run.rst) |
| netlist structure and size | no unlisted latch, loop or bad net; at most 1.5 x 64,000 cells | pass | clean `make signoff` of commit 37f95c0 (runs/release_run.rst) |
| constraints | sdc, constrained and exceptions in three modes | pass | `signoff --early` in `make ci` at commit cb70b01; clean `make signoff` of commit 37f95c0 (runs/release_run.rst) |
| spare groups | every cell within 150 um of one | 141.6 um, 122 groups | own check `spare_distance`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| waveform stages | exactly two registers port to port | 2 on all 129 bits of the final netlist | own check `waveform_stages`, same run |
| memory BIST on the netlist | all 14 macros pass | pass on the final netlist (status 0x4000), netlist SHA-256 in the report | own check `bist_netlist`, same run |
| static IR drop, BIST activity | 1.6% per rail | 1.17% on VDD at 77.9 mW | own check `ir_drop_bist`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| reset, no unknown control output | none unknown after reset | pass | own check `reset_x`, same run |
| decap | at least half of the free row area | 87.5%, placed after the last route | own check `decap_share`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| static IR drop at the workload's power | 1.6% per rail at the peak workload | 0.698% (8.38 mV) at 105.15 mW over the workload's peak window | sign-off `ir` and `power`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| DRC with density, after fill | no marker | none: every item passes, densities included, with decap placed after the last route | sign-off `drc`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| routed wires | no router marker, no short | pass, 6 of 6 items | sign-off `routing`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| LVS | clean | pass, 10 of 10 items | sign-off `lvs`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| antennas | none | pass: no net over its ratio | sign-off `antenna`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| slew, load, fanout | within Liberty's limits | none: 28 of 28 items pass, no slew, load or fanout miss at any corner; every scan port has its buffer; one load miss (301.2 fF for 300) in the fifth clean run | sign-off `electrical`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| clocks | registers on port paths within 3% of the period (1.2 ns for tck) of the mean, tree built, clock slew | pass, 27 of 27 items | sign-off `clocks`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um over 50 um | 0 pairs | own check `topmetal2_spacing`, same run |
| clock-pin slew | where the SDC sets a clock-path transition | none is set, so nothing to judge | own check `clock_slew`, same run |
| pin order | every signal pin on the edge, layer, order and pitch of the pin order file | 0 departures over 428 pins | own check `pin_order`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| scan chains | eight, balanced within 5% | 972 to 979 flops, 7,825 of 8,013 scan flops (the rest are TAP and spare flops); no chain starts or ends behind a clock gate | floorplan check in `make ci` at commit e7b2e1e |
| scan shift through eight chains | every chain shifts | pass, spread 0.72%, netlist SHA-256 in the report | own check `scan_shift`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst) |
| memory faults on RTL and the final netlist | a stuck macro bit fails only its bank in BIST_STATUS; a corrupted template word raises the parity flag with the specified outcome | pass on the RTL and on the final netlist | own checks `memory_fault_rtl` and `memory_fault`, same run (runs/own_check_failures.rst) |
| register clock skew and macro lead | at most 0.40 ns at slow; lead 0.3 to 0.5 ns | 0.346 ns, every lead 0.343 to 0.457 ns, on the final SPEF; 0.401 ns with leads up to 0.564 ns in release 1.0, before the ECO balanced the clock again on the extracted wires (commit ff61072) | own check `clock_skew`, release 1.1, `make release` of commit 9421249 (runs/release_1.1.rst), and the seventh clean run of the same commit (runs/seventh_clean_run.rst) |

Every own check was seen to fail on a bad input (runs/own_check_failures.rst).

## Status

Closed:

- Specification (`doc/spec.rst`), interface notes (`doc/interface.rst`),
  integration notes and the review table (`doc/design_review.rst`), with a
  covering test or run for every finding of both reviews.
- Bit-exact Python model (`model/`) and the self-checking testbench (`tb/`),
  eleven runs, all passing, with coverage and mutants passing in CI.
- Full RTL at one lane, pipelined until placed timing met the target, and
  frozen at commit 533129d with the outline that 52% at 1.8 to 1 gives
  (runs/rtl_freeze.rst).
- Constraints for `func`, `shift` and `bist`, passing the early sign-off run,
  and the crossing entries, passing the crossings check.
- The flow through placement on the designed floorplan, with scan flops,
  eight channel-aware chains, spare groups, channel logic in front of its
  macros and timing repair, held to the floorplan and scan targets by
  `scripts/check_floorplan.py` in CI.
- Clock tree with the macro clock pins hung ahead of the register tree, a
  global route that no longer overflows at the channel mouths
  (runs/channel_logic.rst), no clock net over the fanout limit of 8, and the
  TAP and APB trees level with the core tree in shift mode. In the third
  clean run sign-off's port skew passes in every mode and corner, with the
  scan chains ending on free-tree flops.
- The waveform bus on its own Metal5 track plan, outside global routing: the
  global route has no overflow, and the bus routes clean
  (runs/track_plan.rst).
- Timing and antennas repaired on the global routes; the waveform inputs
  carry a diode each.
- The whole flow to a filled GDS and the hand-off views, run by
  `make signoff` from a clean checkout with sign-off and every own check
  (runs/release_run.rst, commit 37f95c0), to a verdict of SIGNOFF FAIL. Fill
  takes about a minute and meets the global densities.
- Decap after the last route (flow/decap_routed.tcl): the router works on
  rows that hold only the logic, and decap fills each gap afterwards with
  one plain fill site beside every cell. In the ECO trial the decap cells
  covered 2.50 mm2, and the ECO's first route took about 19 minutes where
  the one with decap in the rows had taken 69 (runs/decap_after_route.rst).
- A fitted wire model (flow/rc.tcl, written by scripts/rc_fit.py) for the
  resistance and capacitance of Metal2 to Metal5 and the vias, read by every
  stage from the floorplan on. At global route it reads sign-off's 100 worst
  endpoints 0.26 ns optimistic at the median, against 1.94 ns with the
  platform's values (runs/rc_correlation.rst).
- A timing ECO on the extracted routes as a stage of the flow (flow/eco.tcl,
  in the fill-cell step): sizing and pin swaps on the extracted wires, then
  slew, load, fanout, setup, recovery and hold repair with new nets on
  estimates scaled to the routed wire, shift-mode hold at every endpoint,
  cells off the grid's via stacks, antenna diodes, the changed nets routed
  with antenna rounds, and the new routes extracted and timed again
  (`5_3_eco.txt`). Its post-route figure equalled sign-off's setup in the
  third clean run (-0.425 ns), in the fourth trial (-0.091 ns) and in the
  fourth clean run (+0.024 ns).
- Setup and hold after routing: sign-off's slack check passes every item in
  the fourth clean run, setup +0.024 ns at slow and hold +0.036 ns at fast,
  with the ECO aiming its repairs 0.3 ns above the clock and upsizing drivers
  over their load limit on the extracted wires (runs/fourth_clean_run.rst).
- Sign-off's clocks, parasitics and port-buffer items pass in the fourth
  clean run: the spare flops hang on leaf nets or their own clock buffers,
  the ECO's one round leaves no net without a wire, and each scan port has
  its own buffer.
- Hand-off views from `make views`: the filled GDS, LEF with the twenty
  TopMetal1 feed points, the netlist and the LVS netlist, SPEF and Liberty at
  slow, typical and fast, a standalone SDC for each mode and a manifest with
  each view's SHA-256 (doc/integration.rst).
- The pin order as one file (`flow/pin_order.txt`), from which the
  floorplan places every signal pin, the pin table of the integration notes
  written from the final layout (`make pin-table`), and the own check
  `pin_order` that holds the final layout to the file.
- Sign-off's power window is the peak of the workload run, where four
  records capture, the lane is busy and the waveform bus is valid every
  cycle (runs/power_window.rst).
- Own checks for memory faults on the RTL and the final netlist, and for
  register clock skew and macro lead on the final layout; a breakdown of the
  cells by unit and of the repeaters by cause (runs/cell_breakdown.rst).
- The waveform port buffers (size 8) and both stages' registers in track
  order at the inner edges of the macro columns (runs/waveform_ports.rst),
  each capture reader bit placed between the columns at its own height
  (runs/capture_reader.rst), and a clock tree that balances the gated groups
  and trims each macro's lead with delay cells (runs/clock_tree.rst), all
  routed in the third clean run, whose global route has no overflow and
  whose detailed route ends at 0 violations.
- Sign-off's drc check passes every item, densities included, on the third
  clean run's layout with decap placed after the last route.
- Routed wires, shorts and antennas: in the fifth clean run (commit b304ddd,
  runs/fifth_clean_run.rst) the detailed route ends at 0 after 12 passes and
  each of the ECO's routes at 0, and sign-off's routing, lvs, antenna and drc
  checks pass every item. The global route takes the Metal5 tracks over a
  macro off each gcell row that a macro edge cuts (the cause of the fourth
  run's short), the spare flops' own clock buffers stand halfway to their
  flops, and the ECO upsizes the drivers of diode nets near their load limit
  (commit f878e90).
- Setup and hold after routing in the fifth clean run: setup +0.198 ns at
  slow, hold +0.037 ns in shift at fast, every slack item passing, with the
  ECO aiming its repairs 0.4 ns above the clock.
- Sign-off passes: the sixth clean `make signoff` (commit 40e3c97,
  runs/sixth_clean_run.rst), from a fresh clone with nothing set on the
  command line, ended in SIGNOFF PASS in 3 h 36 min, with setup +0.030 ns,
  hold +0.060 ns and no slew, load or fanout miss. The ECO upsizes every
  driver above 80% of its load limit on the extracted wires before its
  repairs (43 in that run): a neighbour routed again beside an unchanged net
  had taken the fifth run's one load miss from 83% to 100.4% of its limit
  (runs/eco_trial.rst, seventh trial).
- The ECO balances the clock again on the extracted wires, sizes without
  pin swaps and upsizes slow edges on near-critical paths (commits ff61072,
  b02cade, 267ee0e). Each was tried on the sixth clean run's routes
  (runs/eco_trial.rst, eighth to tenth trials).
- Release 1.0 (commit 0ade47a, runs/release_1.0.rst): `make release` from a
  fresh clone ended in SIGNOFF PASS with `--release`. Its record check
  compared all 17 figures with runs/signoff.csv and found them equal. The
  hand-off views and their manifest are listed in the record.
- The global route hangs each mouth buffer from the tree near its own mouth
  and balances the clock gates again, so no bank's read registers sit behind
  three mouth buffers in a row; sign-off's clocks check passes 27 of 27
  items (runs/clock_tree.rst).
- Register clock skew and macro lead: the ECO balances the clock again on
  the extracted wires (commit ff61072). In release 1.1 the own check
  `clock_skew` read 0.346 ns against 0.40 ns on the final SPEF, with every
  macro lead inside 0.3 to 0.5 ns (0.343 to 0.457 ns); release 1.0 had read
  0.401 ns with leads up to 0.564 ns. The pending row is removed.
- Setup margin: the ECO sizes without pin swaps and upsizes slow edges on
  near-critical paths before its repairs (commits b02cade and 267ee0e).
  Setup after routing went from +0.030 ns in release 1.0 to +0.166 ns in
  release 1.1, hold +0.054 ns (runs/eco_trial.rst, eighth to tenth trials,
  for the probes behind it).
- Release 1.1 (commit 9421249, runs/release_1.1.rst): `make release` from a
  fresh clone ended in SIGNOFF PASS with `--release` in 3 h 58 min, and
  every own check passed on its layout. Its record check compared the
  figures with the sixth clean run's runs/signoff.csv (19 of 19 items within
  bounds).
- The seventh clean `make signoff` of the same commit (runs/seventh_clean_run.rst)
  built the same final database. Its sign-off, started beside the release
  run's, was stopped by the kernel when the two together ran out of memory;
  run again alone on the same layout, it ended in SIGNOFF PASS (29 passed) and wrote
  runs/signoff.csv (`--record`).

Open (nothing is in signoff/pending):

- Run time: release 1.1 took 3 h 58 min from start to verdict, the flow
  steps 2 h 22 min by their logs (detailed route 46 min, ECO 53 min) and
  sign-off 87 min, beside a second full run of the same commit. Two
  sign-off runs side by side need more than the machine's 48 GB: the
  seventh clean `make signoff`, the second of the two, lost its first
  sign-off to the memory stop and reached its verdict in a second start,
  5 h 25 min after its first (runs/seventh_clean_run.rst).
- The cell count is about twice the plan's estimate at the lane count built
  (runs/trial_synthesis.rst, runs/rtl_freeze.rst); runs/cell_breakdown.rst
  breaks it down by unit and cause.
- Four mutants survive sign-off's mutant run because the bench reaches the
  design only through its ports: the parity check of one bank, which only a
  corrupted memory trips, and three template write-back stalls, which one
  lane never meets. The own checks `memory_fault_rtl` and `memory_fault`
  (on the final netlist) force a stuck bit into each macro during BIST and
  corrupt a stored template word. They catch a hand-made copy of the first
  survivor; the three stalls are not reached (runs/own_check_failures.rst).
- The kit's density rule for TopMetal2 (TM2.c) asks for fill on a layer that
  belongs to the chip. The fill script adds it, which chip integration must
  agree to.
- The kit's well rules report NW.b1 inside the macros where two stand back to
  back; sign-off does not count markers inside the kit's macros
  (runs/first_signoff.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3 with pytest. The IHP
SG13G2 kit is read from `$PDK_ROOT` and never copied.

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, the early sign-off run on the placed
database and the floorplan and scan check, in about 20 minutes. Other targets:

| target | what it does |
|---|---|
| `make model` | the model's tests |
| `make sim TEST=order` | one bench run in a local Verilator build |
| `make bench` | the bench as sign-off runs it |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, under `build/flow` |
| `make floorplan-check` | floorplan and scan targets on the placed database |
| `make own-checks` | the project's own checks on the final database |
| `make pin-table PIN_TABLE_LAYOUT="..."` | the pin table of the integration notes, read from the final database (`PIN_TABLE_ODB`) and naming the layout given |
| `make signoff` | the whole flow to the filled GDS, the views, sign-off and the own checks; sign-off records its figures in runs/signoff.csv, and build/stage_times.txt gets each step's time. The sixth clean run took 3 h 36 min from start to verdict: flow steps 2 h 6 min by their logs (detailed route 43 min, ECO 38 min), sign-off 81 min (runs/sixth_clean_run.rst). The seventh (commit 9421249), whose ECO routes 1,208 nets again, took 2 h 23 min in its flow steps (ECO 53 min) beside a second full run, and its sign-off was stopped by the kernel for want of memory; run again alone, it ended in SIGNOFF PASS after 80 min (runs/seventh_clean_run.rst). Run no second sign-off beside it: two need more than 48 GB |
| `make release` | the same run with sign-off's release bars (`--release`) in place of `--record`, into `build/signoff/release`: nothing may be open, and the record check compares the run's figures with the committed runs/signoff.csv. Release 1.1 took 3 h 58 min from a fresh clone, beside a second full run, and exited 0 (runs/release_1.1.rst); it exits non-zero while an own check fails, as `clock_skew` did in release 1.0 |

`FLOW_VARIANT` names the flow's folders under `build/flow`, `FLOW_THREADS`
sets the threads (8 by default), and `SIGNOFF_OUT` and `CHECK_DIR` move the
sign-off and own-check reports.

`build/` is a scratch folder that every target rebuilds from the committed
files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its SV reference |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC for the flow and the modes `func`, `shift` and `bist` |
| `flow/` | flow settings and Tcl scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface and integration notes, review table |
| `runs/` | table of runs and the records of runs that decided something; `signoff.csv` is written by `signoff run --record` |
