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

![Routed layout](runs/thirteenth_run_routed.png)

The picture is the final layout of the thirteenth clean run (commit
1b68902), which release 1.2 rebuilt with the same final database. The two
macro columns stand flush with the west and east edges, each bank's own
logic sits in front of its pins in the channels, the lane and control logic
fill the centre, and the waveform bus runs on its own Metal5 tracks across
the middle pair of macros. The placed design is in
runs/placed.png, and release 1.1's final layout in runs/routed.png.

**Release 1.2 is commit dabe926.** `make release` ran from a fresh clone
with nothing set on the command line and ended in `SIGNOFF PASS
artifact_subtractor: 30 passed; not applicable: frozen, rebuilt, levels,
faults`. Its record check found all 17 figures equal to those of the
thirteenth clean run's runs/signoff.csv, every own check passed on the same
layout, and nothing was pending (runs/release_1.2.rst). Its RTL carries
functional ECO 1 and the two repairs listed under Status.

Release 1.1 is commit 9421249 (runs/release_1.1.rst), the RTL before those
changes.

## Targets and results

Each figure names the run and commit that made it. "Thirteenth run" is the
thirteenth clean `make signoff` of commit 1b68902 (runs/thirteenth_clean_run.rst).
`make release` of commit dabe926 (release 1.2, runs/release_1.2.rst) built
the same final database and gave the same figures; "release 1.1" is `make
release` of commit 9421249 (runs/release_1.1.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed, slow corner, func | WNS >= -0.42 ns (5% of 8.47 ns) | -0.355 ns, TNS -0.400 ns, hold +0.106 ns, after setup repair at placement (release 1.1's RTL: +0.058 ns at commit cb70b01) | `make ci` on a clean clone of commit 8e807fc |
| setup and hold after routing, sign-off | setup WNS >= 0 at slow; hold >= 0 in every mode and corner | setup +0.378 ns in func and bist; hold met in func, shift and bist at every corner, worst +0.045 ns at fast in shift (+0.066 ns in func); recovery and removal met; 60 of 60 slack items | sign-off `slack`, thirteenth run |
| lane count | 1 to 3, nearest 32,000 cells as placed | 1 lane | trial synthesis of commit 76b559f (runs/trial_synthesis.rst) |
| cells | about 32,000 at the lane count built | 67,598 placed in the final layout, fill and decap left out (missed, open) | sign-off's `placed_cells`, thirteenth run |
| lane cycles per window N x L / 64, window interval W | each at most 160 | 129.1 (N = 8,265, L = 1); W = 129 | bench `test=workload` in sign-off, thirteenth run (runs/signoff.csv) |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 85% and 70% of mutants | pass: lines 98.7%, branches 95.5%, mutants 96.7% and 85%; bench runs 48 s in the thirteenth run (over the 40 s that sign-off aims at, a note only), and 27.5 s in release 1.2 | sign-off `bench`, `coverage` and `mutants`, thirteenth run |
| utilization and aspect | 52% of the core, about 1.8 to 1 | 51.97% at placement, where the outline is sized for 52.0%; 54.25% in the final layout; 1.799 (core 3,297.6 x 1,833.3 um) | ninth clean run, commit 8e807fc (placement, the same databases up to the detailed route); own check `utilization`, thirteenth run |
| global and detailed route | no overflow, no violation | overflow 0 on every layer, with the waveform bus on its own track plan outside global routing (runs/track_plan.rst); 0 violations at the detailed route and after each of the ECO's five routes | thirteenth run |
| crossings and gate-level bench | every crossing listed with its scheme; every run passes on the synthesized and final netlists | pass, 13 and 22 items | sign-off `crossings` and `gatesim`, thirteenth run |
| netlist structure and size | no unlisted latch, loop or bad net; at most 1.5 x 64,000 cells | pass, 7 items and size | sign-off `structure` and `size`, thirteenth run |
| constraints | sdc, constrained and exceptions in three modes | pass, 31, 26 and 3 items | sign-off `sdc`, `constrained` and `exceptions`, thirteenth run |
| waveform stages | exactly two registers port to port | 2 on all 129 bits of the final netlist | own check `waveform_stages`, thirteenth run |
| reset, no unknown control output | none unknown after reset | pass | own check `reset_x`, thirteenth run |
| spare groups and decap | every cell within 150 um of a group; decap in at least half of the free row area | 136.0 um, 122 groups; 87.6%, placed after the last route | own checks `spare_distance` and `decap_share`, thirteenth run |
| static IR drop | 1.6% per rail at the peak workload, and with BIST activity | 0.657% (7.89 mV) on VDD at 106.35 mW over the workload's peak window; 1.13% on VDD with BIST activity | sign-off `ir` and `power`, own check `ir_drop_bist`, thirteenth run |
| DRC with density, after fill | no marker | none: every item passes, densities included | sign-off `drc`, thirteenth run |
| routed wires, LVS, antennas | no router marker or short, LVS clean, no antenna | pass: 6 of 6 and 10 of 10 items, no net over its ratio | sign-off `routing`, `lvs` and `antenna`, thirteenth run |
| slew, load, fanout | within Liberty's limits | none: 28 of 28 items pass at every corner; every scan port has its buffer | sign-off `electrical`, thirteenth run |
| clocks | registers on port paths within 3% of the period (1.2 ns for tck) of the mean, tree built, clock slew | pass, 27 of 27 items | sign-off `clocks`, thirteenth run |
| TopMetal2 spacing (TM2.bR), clock-pin slew | no pair closer than 5 um over 50 um; slew within a clock-path transition where the SDC sets one | 0 pairs; no transition is set, so nothing to judge | own checks `topmetal2_spacing` and `clock_slew`, thirteenth run |
| pin order | every signal pin on the edge, layer, order and pitch of the pin order file | 0 departures | own check `pin_order`, thirteenth run |
| scan chains | eight, balanced within 5%, every chain shifts | 1,021 to 1,022 flops, every chain shifts with 0 mismatches, spread 0.10% | own check `scan_shift`, thirteenth run |
| memory BIST and memory faults | all 14 macros pass BIST on the final netlist; a stuck macro bit fails only its bank in BIST_STATUS; a corrupted template word raises the parity flag with the specified outcome | BIST passes (status 0x4000); faults pass on the RTL and on the final netlist | own checks `bist_netlist`, `memory_fault_rtl` and `memory_fault`, thirteenth run (runs/own_check_failures.rst) |
| register clock skew and macro lead | at most 0.40 ns at slow; lead 0.3 to 0.5 ns | 0.343 ns, every lead 0.321 to 0.431 ns, on the final SPEF | own check `clock_skew`, thirteenth run |

Every own check was seen to fail on a bad input (runs/own_check_failures.rst).
How the layout reached these figures, run by run, is in runs/history.rst.

## Status

Closed:

- Specification, interface and integration notes, and the review table with
  a covering test or run for every finding of both reviews (`doc/`).
- Bit-exact Python model (`model/`) and the self-checking testbench (`tb/`),
  eleven runs, all passing, with coverage and mutants passing in CI.
- Full RTL at one lane, frozen for release 1.1 at commit 533129d
  (runs/rtl_freeze.rst) and changed for release 1.2 at commit ebd555a, and
  constraints for `func`, `shift` and `bist` with the crossing entries.
- The flow to the filled GDS, and the hand-off views of `make views`: the
  filled GDS, LEF with the twenty TopMetal1 feed points, the netlist and the
  LVS netlist, SPEF and Liberty at slow, typical and fast, an SDC for each
  mode and a manifest with each view's SHA-256 (doc/integration.rst).
- Sign-off's power window is the peak of the workload run
  (runs/power_window.rst).
- Release 1.1 passes sign-off and every own check. Its commit,
  9421249, rebuilds its final database with the recorded SHA-256
  (bb815792…), last shown at commit 8f1df55 (runs/functional_eco_1.rst).
- The RTL of release 1.2 (commit ebd555a and on) carries functional ECO 1
  and repairs two defects of release 1.1 (doc/design_review.rst, rows D1 and
  D2): a tag 1 to 4 cycles after the oldest record's last sample was dropped
  with four records capturing, and two windows of one channel that end on
  the same sample could be processed younger tag first. The tags and order
  runs each gained a case that fails on the RTL before the repair and passes
  after it, at one and at three lanes (runs/eighth_clean_run.rst).
- A layout of release 1.2's RTL passes sign-off and every own check: the
  thirteenth clean run, commit 1b68902 (`SIGNOFF PASS artifact_subtractor:
  29 passed`; setup +0.378 ns, hold +0.045 ns; own check `clock_skew` 0.343
  ns with macro leads 0.321 to 0.431 ns; runs/thirteenth_clean_run.rst). The
  tenth to twelfth runs, which each missed one own check or antenna, are in
  runs/history.rst.
- Release 1.2 is commit dabe926: `make release` from a fresh clone passed
  sign-off (`SIGNOFF PASS artifact_subtractor: 30 passed`, record 19 of 19,
  every figure equal to the thirteenth run's) and every own check, in 2 h
  23 min, with the thirteenth run's final database (SHA-256 9a86e4a4…) and
  netlist (runs/release_1.2.rst).
- The flow's finish, GDS merge, fill and picture run only when their inputs'
  content changes, so a second `make signoff` redoes none of them.
- The global route's alternating checksum is explained: a pin-access list
  inside OpenDB, equal again from the detailed route on
  (runs/global_route_checksum.rst).
- The own check `ir_drop_bist` reads the sign-off report of its own run and
  fails without it.

Open (signoff/pending is empty):

- The timing ECO mends an antenna net whose diodes do not help by swapping
  one gate a route, and it routes at most five times. In the thirteenth
  clean run the one such net took two swaps, in the fourth and fifth
  routes; a net that needed a third would leave the stage with an antenna
  net over its ratio (runs/thirteenth_clean_run.rst).
- Functional ECO 1 in metal on release 1.1's database is no longer the way
  to release 1.2, since the two repairs are not metal changes. Its first
  `make signoff` at commit ece2b85 ended in `SIGNOFF FAIL
  artifact_subtractor_eco1: 29 passed; failed: antenna`
  (runs/functional_eco_1.rst). Its patch, scripts and configuration stay in
  eco/ and run at commit 8f1df55.
- The block is built with one lane. The bench passes its eleven runs in
  local builds at two and three lanes (commit aaafa3a,
  runs/bench_lane_counts.rst), but no layout and no sign-off has been made
  at those counts.
- A tag presented in the cycle of a BIST start request or the three cycles
  before it is discarded and never counted as dropped, even where four
  records capture (doc/spec.rst, "Memory BIST").
- Run time: release 1.2 took 2 h 23 min from start to the end of its own
  checks with only `make ci` beside it for 18 minutes; release 1.1 took
  3 h 58 min from start to verdict beside a second full run of the same
  commit. Two sign-off runs side by side need
  more than the machine's 48 GB: the seventh clean `make signoff`, the second
  of the two, lost its first sign-off to the memory stop and reached its
  verdict 5 h 25 min after its first start (runs/seventh_clean_run.rst).
- The cell count is about twice the plan's estimate at the lane count built
  (runs/trial_synthesis.rst, runs/rtl_freeze.rst); runs/cell_breakdown.rst
  breaks it down by unit and cause.
- Four mutants survive sign-off's mutant run because the bench reaches the
  design only through its ports: the parity check of one bank, which only a
  corrupted memory trips, and three template write-back stalls. The own
  memory-fault checks catch a hand-made copy of the first survivor
  (runs/own_check_failures.rst). For the stalls, `make formal` proves with
  SymbiYosys that they cannot occur at one lane, given that every template
  request of the lane is granted in its cycle; release 1.2's RTL asserts that
  in every bench run (runs/write_back_stalls.rst).
- The kit's density rule for TopMetal2 (TM2.c) asks for fill on a layer that
  belongs to the chip. The fill script adds it, which chip integration must
  agree to.
- The kit's well rules report NW.b1 inside the macros where two stand back to
  back; sign-off does not count markers inside the kit's macros
  (runs/first_signoff.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys (`make formal` only) and Python 3 with pytest. The IHP
SG13G2 kit is read from `$PDK_ROOT` and never copied.

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, the early sign-off run on the placed
database and the floorplan and scan check, in about 30 minutes. Other targets:

| target | what it does |
|---|---|
| `make model` | the model's tests |
| `make sim TEST=order` | one bench run in a local Verilator build |
| `make bench` | the bench as sign-off runs it |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, under `build/flow` |
| `make floorplan-check` | floorplan and scan targets on the placed database |
| `make own-checks` | the project's own checks on the final database |
| `make pin-table PIN_TABLE_LAYOUT="..."` | the pin table of the integration notes, read from the final database (`PIN_TABLE_ODB`) and naming the layout given |
| `make signoff` | the flow to the filled GDS, the layout's views, sign-off on `signoff/artifact_subtractor.toml` and the own checks; sign-off records its figures in runs/signoff.csv, and build/stage_times.txt gets each step's time. Each step from the flow's finish on runs only when its inputs' content changes. Run no second sign-off beside it: two need more than 48 GB |
| `make release` | the same run with sign-off's release bars (`--release`) in place of `--record`, into `build/signoff/release`: nothing may be open, and the record check compares the run's figures with the committed runs/signoff.csv. It exits non-zero while an own check fails |
| `make formal` | the SymbiYosys proofs of tests/formal, outside CI |

`FLOW_VARIANT` names the flow's folders under `build/flow`, `FLOW_THREADS`
sets the threads (8 by default), and `SIGNOFF_OUT` and `CHECK_DIR` move the
reports. `build/` is scratch, and every target rebuilds it from the committed
files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its SV reference |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/formal/` | SymbiYosys proofs that the template write-back never stalls at one lane |
| `constraints/` | SDC for the flow and the modes `func`, `shift` and `bist` |
| `flow/` | flow settings and Tcl scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `eco/` | functional ECO 1 in metal on release 1.1's database: the patch, the ECO script, its sign-off configuration and make rules. The RTL now carries the change, so none of it is built or run in CI; it runs at commit 8f1df55 (`make eco1`, `make signoff`) |
| `doc/` | specification (`spec.rst`), interface notes (`interface.rst`), integration notes (`integration.rst`) and the review table (`design_review.rst`) |
| `runs/` | the table of runs (`runs.rst`), the record of each run that decided something, the path to the release (`history.rst`) and `signoff.csv`, written by `signoff run --record` |
