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

![Placed layout](runs/placed.png)

The picture is the placed design of commit c7a69e4 at the frozen outline: the
two macro columns flush with the west and east edges, each bank's own logic in
front of its pins in the channels, the lane and control logic in the centre,
and the two waveform stages beside T0 and T1.

**The block is not signed off.** RTL freeze is declared (runs/rtl_freeze.rst).
The flow runs through global routing with the channel congestion solved.
Detailed routing has not yet ended clean, and no `make signoff` run has
reached its end (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed, slow corner, func | WNS >= -0.42 ns (5% of 8.47 ns) | +0.009 ns, TNS 0, hold +0.107 ns, after setup repair at placement | `make ci` on a clean clone of commit c7a69e4 (runs/channel_logic.rst) |
| core clock after the tree, flow SDC, both corners | sign-off after routing | -0.01 ns, TNS -0.05 ns, hold +0.05 ns, before global routing | variant `fence`, commit c92aa38 |
| lane count | 1 to 3, nearest 32,000 cells as placed | 1 lane | runs/trial_synthesis.rst |
| cells | about 32,000 at the lane count built | 65,288 as placed, about 20,000 of them buffers (missed, open) | `make ci`, commit c7a69e4 |
| lane cycles per window, N x L / 64 | at most 160 | 129.1 (N = 8,265, L = 1) | bench `test=workload`, `make ci` at commit c7a69e4 |
| window interval W | at most 160 | 129 | bench `test=workload`, `make ci` at commit c7a69e4 |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 85% and 70% of mutants | pass: lines 98.7%, branches 95.5%, mutants 96.7% and 85%; bench runs 39.1 s | `make ci` at commit c7a69e4 |
| utilization | 52% of the core | 51.7% (65,288 cells, 1.024 mm2) at placement; outline sized for 52.0% | floorplan check in `make ci` at commit c7a69e4 |
| aspect ratio | about 1.8 to 1 | 1.799 (core 3,297.6 x 1,833.3 um) | same |
| global route | no overflow | total overflow 417 tracks in 363 gcells, all but one on the waveform bus's steps over T0 and T1 | variant `fence`, commit 4ce969d (runs/detailed_route.rst) |
| detailed route | no violation | 483 after twelve passes on the guides of commit 4ce969d, most of them the waveform bus over T1 (2,757 after six passes on the earlier guides); not ended | variant `fence` (runs/detailed_route.rst) |
| clock-domain crossings | each listed with its scheme | pass, 13 items | `signoff --only crossings` on the placed database of commit bd0694e (runs/placed_checks.rst) |
| gate-level bench | every run passes on the synthesized and final netlists | pass on the synthesized and placed netlists, 22 items | `signoff --only gatesim` on the placed database of commit bd0694e |
| netlist structure and size | no unlisted latch, loop or bad net; at most 1.5 x 64,000 cells | pass | `signoff --only size,structure`, same database |
| constraints | sdc, constrained and exceptions in three modes | pass | `signoff --early` in `make ci` at commit c7a69e4 |
| spare groups | every cell within 150 um of one | 130.7 um, 122 groups | own check `spare_distance`, commit bd0694e |
| waveform stages | exactly two registers port to port | 2 on all 129 bits | own check `waveform_stages`, commit bd0694e |
| memory BIST on the netlist | all 14 macros pass | pass (status 0x4000) | own check `bist_netlist`, placed netlist of commit bd0694e |
| static IR drop, BIST activity | 1.6% per rail | 0.42% (estimated wires, typical corner) | own check `ir_drop_bist`, commit bd0694e |
| reset, no unknown control output | none unknown after reset | pass | own check `reset_x` |
| decap | at least half of the free row area | 212,741 decap cells placed before detailed routing; share not yet measured on a final database | variant `fence`, commit c92aa38 |
| static IR drop at the workload's power | 1.6% per rail | not run | |
| setup and hold after routing, DRC, LVS, antennas, density | sign-off | not run | |
| scan chains | eight, balanced within 5% | 972 to 979 flops, 7,825 of 8,013 scan flops (the rest are TAP and spare flops) | floorplan check in `make ci` at commit c7a69e4 |
| scan shift through eight chains | every chain shifts | pass on the placed netlist of variant `final3`, before the channel-aware chain order | own check `scan_shift` (runs/own_check_failures.rst) |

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
- Clock tree with the macro clock pins hung ahead of the register tree, and a
  global route that no longer overflows at the channel mouths
  (runs/channel_logic.rst).

Open:

- Detailed routing does not end clean yet. On the first guides it stalled at
  2,757 violations, nearly all of them the waveform bus over T0 and T1, where
  the global router had counted no Metal5. The global route now sees those
  tracks (runs/detailed_route.rst), and the detailed route on it was at 483
  violations after twelve passes, most of them the bus changing order over
  T1. The port buffers now stand in pin order, which was placed but not yet
  routed. So there is no clean routed database, no
  hand-off view and no finished `make signoff` run.
- A first pass for sign-off (variant `firstpass`, two router passes, 10,865
  violations left, no antenna repair) had reached fill and sign-off when this
  was written. Its results are not in this README.
- Review finding R9 stays open until detailed routing ends clean.
- The cell count is about twice the plan's estimate at the lane count built
  (runs/trial_synthesis.rst, runs/rtl_freeze.rst).
- Register clock skew is about 0.7 ns at the slow corner, from balancing the
  gated lane tree against the free one, and the macros' lead over their own
  read registers is 0.23 to 0.62 ns against the plan's 0.3 to 0.5 ns.
- Four mutants survive because the ports cannot reach them: the BIST compare
  of one bank, which only a faulty memory trips, and three template
  write-back stalls, which one lane never meets. A template parity error
  cannot be caused from the ports either, so the parity check is covered by
  the lane's own unit simulation only.
- The kit's density rule for TopMetal2 (TM2.c) asks for fill on a layer that
  belongs to the chip. The fill script adds it, which chip integration must
  agree to.
- The hand-off timing views are written from the mode SDC, whose port driver
  (`sg13g2_buf_4`) then counts in every input arc.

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
| `make signoff` | the whole flow to the filled GDS, the views, sign-off and the own checks |
| `make signoff FLOW_VARIANT=firstpass DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1` | the same with two passes of the detailed router and no antenna repair, for a first look at sign-off |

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
| `runs/` | table of runs and the records of runs that decided something |
