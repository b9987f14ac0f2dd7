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

The picture is the routed design of the first sign-off run (variant
`waveorder`, commit b5b27ee): the two macro columns flush with the west and
east edges, each bank's own logic in front of its pins in the channels, the
lane and control logic in the centre, and the 128-bit waveform bus on Metal5
across the middle pair of macros. The placed design is in runs/placed.png.

**The block is not signed off.** RTL freeze is declared (runs/rtl_freeze.rst).
One `make signoff` has run to its end on a routed, filled layout
(runs/first_signoff.rst), with the verdict SIGNOFF FAIL. The detailed router
was stopped after five passes with 930 violations, most of them on the
waveform bus, and timing was not repaired on the routed wires. Every miss is
in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, placed, slow corner, func | WNS >= -0.42 ns (5% of 8.47 ns) | +0.058 ns, TNS 0, hold +0.105 ns, after setup repair at placement | `make ci` on a clean clone of commit b5b27ee |
| core clock after the tree, flow SDC, both corners | sign-off after routing | +0.01 ns, hold +0.05 ns, before global routing | variant `waveorder`, commit c44cc64 |
| core clock after routing, sign-off, slow corner | WNS >= 0 | -2.033 ns in func and bist, 564 endpoints, TNS -314.6 ns (missed, open) | `make signoff`, variant `waveorder`, commit b5b27ee (runs/first_signoff.rst) |
| hold after routing, sign-off | >= 0 in every mode and corner | func -0.088 ns at slow, -0.086 ns at fast; shift -2.526 ns at slow (missed, open) | same |
| lane count | 1 to 3, nearest 32,000 cells as placed | 1 lane | runs/trial_synthesis.rst |
| cells | about 32,000 at the lane count built | 69,014 in the final layout, fill and decap left out; 65,288 as placed (missed, open) | own check `utilization` in `make signoff`, commit b5b27ee |
| lane cycles per window, N x L / 64 | at most 160 | 129.1 (N = 8,265, L = 1) | bench `test=workload`, `make ci` at commit b5b27ee |
| window interval W | at most 160 | 129 | bench `test=workload`, `make ci` at commit b5b27ee |
| bench, coverage, mutants | every run passes, 90% of lines and branches, 85% and 70% of mutants | pass: lines 98.7%, branches 95.5%, mutants 96.7% and 85%; bench runs 42.7 s | `make ci` on a clean clone of commit b5b27ee |
| utilization | 52% of the core | 51.7% at placement, where the outline is sized for 52.0%; 53.73% in the final layout (1.147 mm2 of cells and the macros) | floorplan check in `make ci` at commit b5b27ee; own check `utilization` in `make signoff` at b5b27ee |
| aspect ratio | about 1.8 to 1 | 1.799 (core 3,297.6 x 1,833.3 um) | same |
| global route | no overflow | total overflow 439 tracks, all on the waveform bus's steps over T0 and T1 (none off the bus) | variant `waveorder`, commit c44cc64 (runs/detailed_route.rst) |
| detailed route | no violation | 930 after five passes (stopped for sign-off); 755 after ten passes in a run stopped in its eleventh; most on the waveform bus near the east edge (missed, open) | variant `waveorder` (runs/detailed_route.rst) |
| clock-domain crossings | each listed with its scheme | pass, 13 items | `make signoff`, commit b5b27ee |
| gate-level bench | every run passes on the synthesized and final netlists | pass, 22 items | `make signoff`, commit b5b27ee |
| netlist structure and size | no unlisted latch, loop or bad net; at most 1.5 x 64,000 cells | pass | `make signoff`, commit b5b27ee |
| constraints | sdc, constrained and exceptions in three modes | pass; and in the full run | `signoff --early` in `make ci` at commit b5b27ee; `make signoff` at b5b27ee |
| spare groups | every cell within 150 um of one | 139.7 um, 122 groups | own check `spare_distance` in `make signoff`, commit b5b27ee |
| waveform stages | exactly two registers port to port | 2 on all 129 bits of the final netlist | own check `waveform_stages`, same run |
| memory BIST on the netlist | all 14 macros pass | pass on the final netlist (status 0x4000) | own check `bist_netlist`, same run |
| static IR drop, BIST activity | 1.6% per rail | 1.44% on VDD at 76.5 mW (extracted wires, typical corner) | own check `ir_drop_bist`, same run |
| reset, no unknown control output | none unknown after reset | pass | own check `reset_x`, same run |
| decap | at least half of the free row area | 92.2% (212,822 decap cells, 2.63 mm2) | own check `decap_share`, same run |
| static IR drop at the workload's power | 1.6% per rail | 0.58% on VDD, 0.50% on VSS, fed at the ten TopMetal1 pins of each rail | sign-off `ir`, same run |
| DRC with density, after fill | no marker | 22 markers: 19 on the waveform bus, one M2.b, and M2Fil.h in two windows of the centre; global densities pass (missed, open) | sign-off `drc`, same run |
| routed wires | no router marker, no short | 937 router markers and 661 shorts, most on the waveform bus (missed, open) | sign-off `routing`, same run |
| LVS | clean | 7 groups of shorted nets at detailed-route violations; opens, ports and devices pass (missed, open) | sign-off `lvs`, same run |
| antennas | none | 686 nets, no repair run (missed, open) | sign-off `antenna`, same run |
| slew, load, fanout | within Liberty's limits | 89 slew and 90 load misses at slow; one clock buffer at fanout 16 (missed, open) | sign-off `electrical`, same run |
| clocks | port skew within 1.2 ns | tck in shift mode 2.667 ns at slow (missed, open) | sign-off `clocks`, same run |
| TopMetal2 spacing (TM2.bR) | no pair closer than 5 um over 50 um | 0 pairs | own check `topmetal2_spacing`, same run |
| clock-pin slew | where the SDC sets a clock-path transition | none is set, so nothing to judge | own check `clock_slew`, same run |
| scan chains | eight, balanced within 5% | 972 to 979 flops, 7,825 of 8,013 scan flops (the rest are TAP and spare flops) | floorplan check in `make ci` at commit b5b27ee |
| scan shift through eight chains | every chain shifts | in `make signoff` the check could not run (its tracer stopped at a hold delay cell); after the fix of commit dca3257, pass on the same final netlist, 972 to 979 flops a chain | own check `scan_shift` (runs/first_signoff.rst) |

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
- The whole flow to a filled GDS and the hand-off views (GDS, LEF, netlist,
  SPEF, SDC and a Liberty view for each corner, written without port
  drivers), and one `make signoff` run with sign-off and every own check
  (runs/first_signoff.rst). Fill takes under two minutes and meets the
  global densities; decap fills 92.2% of the free row area.

Open (each sign-off miss is in signoff/pending):

- Detailed routing does not end clean. The waveform bus steps across its own
  bits in non-preferred Metal5 near the east edge, over T1, where Metal4 is
  the macro's. Buffers in pin order did not change that
  (runs/detailed_route.rst). The bus needs its own track plan. For the
  sign-off run the router stopped after five passes, with 930 violations,
  and the antenna repair was skipped (686 nets).
- Timing was repaired on placement estimates only. On the routed wires setup
  misses by 2.03 ns at slow, and 89 slew and 90 load limits are broken. A
  repair stage on the routed, extracted design (an ECO run before fill) is the
  next step.
- In shift mode the TAP and APB trees reach their registers about 2.7 ns before
  the core tree on tck: hold misses by up to 2.53 ns and tck's port skew is
  2.67 ns against 1.2 ns. The tree needs balancing in shift mode.
- The APB tree's root drives 16 leaf buffers, over the fanout limit of 8.
- Metal2 coverage is under 25% in two 800 um windows of the centre (M2Fil.h).
- Review finding R9 stays open until detailed routing ends clean; off the
  waveform bus only 92 violations were left after five passes.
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
| `make signoff` | the whole flow to the filled GDS, the views, sign-off and the own checks |
| `make signoff FLOW_VARIANT=waveorder DETAILED_ROUTE_END_ITERATION=4 SKIP_ANTENNA_REPAIR_POST_DRT=1` | the same with five passes of the detailed router and no antenna repair, as in runs/first_signoff.rst |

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
