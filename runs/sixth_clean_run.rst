Sixth clean make signoff
========================

Commit 40e3c97 changed these since the fifth clean run (commit b304ddd,
runs/fifth_clean_run.rst):

- the global route removes the tree buffers that its clock-mouth step
  leaves without a load, and each repeater above left the same way (commit
  85b8c68);
- it hangs every mouth buffer below a branch's head from the tree point
  near its own mouth, deepest first, and then gives each clock gate whose
  registers run early delay cells in front of its clock pin, as the tree
  stage does (commit 178247e, runs/clock_tree.rst);
- the ECO upsizes, before any repair, every driver above 80% of its load
  limit on the extracted wires at slow (``ECO_LOAD_SHARE``), then estimates
  every net again and reads the extracted wires over the estimates (commits
  ee68375 and 40e3c97, runs/eco_trial.rst, seventh trial);
- sign-off's pending row for the electrical check is removed (commit
  178247e).

``make signoff`` ran from a fresh clone of main at 40e3c97 in
``/work/release6``, with ``build/`` on an empty folder and nothing set on
the command line, from 17:53 to the verdict at 21:30, with no stop and no
resume: 3 h 36 min. A first start of commit 178247e at 17:15 was stopped
during its detailed route, because the ECO trial beside it (runs/eco_trial.rst,
seventh trial, first attempt) had stopped on EST-0104 in the step that that
commit added; 40e3c97 fixes it. That trial (6 threads) shared the machine
for the first 72 minutes; from 19:07 to 21:04 a sign-off ``--release`` run
on the fifth clean run's layout ran beside it (6 threads, at the lowest
priority from 20:10), and from 21:04 a ``.ci/run`` of commit cd8bf27 (at
lower priority).

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.7 min
floorplan and grid          0.4 min
global placement            6.0 min
resize, detailed placement  3.3 min
clock tree                  7.0 min
global route                12.5 min
detailed route              43.0 min
ECO (fill-cell step)        37.6 min
fill, merge                 0.6 min
final report                13.8 min
==========================  =========

The steps took 2 h 6 min by their logs (7,553 s). Sign-off ran from 20:08 for 4,878 s
(81.3 min); the own checks beside it ended at 20:38, and sign-off's routing
check was the last to end, 81 minutes in.

Flow figures
------------

- Spare flops: 35 moved to leaf nets, 53 given a clock buffer of their own.
- Clock tree: as in the fifth clean run (the tree stage's database has the
  same checksum): free registers' mean latency 3.257 ns at slow, two clock
  gates moved with 9 delay cells, the 14 macros hung with 14 delay cells at
  a lead of 0.393 to 0.461 ns.
- Global route: no overflow; 196 nets split at the channel mouths with 410
  buffers; 14 mouth buffers below their heads and 2 heads hung from earlier
  tree points, 31 tree buffers left without a load removed, 7 delay cells in
  front of clock gates and 4 in front of macro clock buffers. The own check
  ``clock_skew``, run by hand on this stage's database with placement
  estimates, read 0.352 ns, every macro lead inside 0.375 to 0.478 ns (the
  same as the trial of runs/clock_tree.rst). The database's checksum differs
  from the stopped start's and the trial's, with the same figures in its
  log.
- Detailed route: 25,699 violations after the first pass and 0 after the
  last of 13.
- ECO (``5_3_eco.txt``), flow SDC, both corners:

=================================  ==================
figure                             round 0
=================================  ==================
setup before                       -0.627 ns
TNS before                         -24.16 ns
load misses before                 4
drivers upsized near their limit   43
setup after sizing (extracted)     +0.401 ns
setup, repairs' own view           +0.352 ns
shift-mode hold delay cells        76
new cells                          181
nets that took diodes              124
drivers upsized after the diodes   0
nets rerouted                      889
routes (violations, antennas)      2: (0, 14), (0, 0)
setup after the route, extracted   +0.030 ns
TNS after the route                0
hold after the route               +0.060 ns
load misses after the route        0
shift-mode hold misses after       0
=================================  ==================

The route took back 0.32 ns of the repairs' +0.352 ns (fifth run: 0.12 of
+0.314 ns). The decap step placed 199,923 cells (2.48 mm2).

Sign-off
--------

``signoff run`` (``-j 8 --record``), from the log of ``make signoff``:

    SIGNOFF PASS artifact_subtractor: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

==============  ==============================================================
check           result
==============  ==============================================================
lock, design,   pass
size,
structure,
bench,
coverage,
equiv,
crossings,
corners, grid,
placement,
macros,
exceptions,
constrained,
sdc, gatesim,
rtl, mutants
slack           pass, 60 of 60 items: setup +0.030 ns at slow in func and
                bist, +2.413 ns in shift; hold +0.060 ns at fast in every
                mode
clocks          pass, 27 of 27 items; worst clock-pin slew 119.6 ps at
                typical (at most 150 ps)
parasitics      pass, 3 of 3 items
electrical      pass, 28 of 28 items: no slew, load or fanout miss
antenna         pass: no net over its ratio
routing         pass, 6 of 6 items, 0 router violations
lvs             pass, 10 of 10 items
drc             pass, 3 of 3 items, 0 violations
power, ir       pass: 105.14 mW over the workload's peak window (233,842 to
                284,390 ns); static drop 0.699% (8.38 mV) on VDD and 0.656%
                (7.87 mV) on VSS
goals           pass, 4 of 4 items
record          N/A: 17 figures written to runs/signoff.csv, not compared
==============  ==============================================================

Placed cells 70,697 (sign-off's ``placed_cells``), cell area 1.183 mm2,
utilization 54.33%, wire 7.673 m.

Own checks
----------

Every own check passed but ``clock_skew``, which ran on the final SPEF
this time and failed by a hair:

- register skew 0.401 ns against the specification's 0.40 ns: the free
  registers span 3.067 to 3.468 ns and set it; the lane's registers span
  0.261 ns and the bank read registers 0.243 ns;
- macro leads 0.387 to 0.564 ns against 0.3 to 0.5 ns: template banks 1
  (0.564 ns), 2 (0.503 ns) and 3 (0.519 ns) lead their read registers by
  more than 0.5 ns.

At global route, with placement estimates, the same check read 0.352 ns
and leads of 0.375 to 0.478 ns. The routed wires moved the free registers'
latest arrival from 3.444 to 3.468 ns and their earliest from 3.092 to
3.067 ns, and template bank 1's read registers from 3.279 to 3.350 ns. The
rest passed: scan_shift 0.72%, reset_x 0, bist_netlist 0, memory_fault_rtl
0, memory_fault 0, utilization 54.33% (aspect 1.799), spare_distance
141.6 um, decap_share 87.6%, clock_slew not set, topmetal2_spacing 0,
waveform_stages 2, ir_drop_bist 1.17%, pin_order 0. The BIST, scan and
memory-fault reports give the final netlist's SHA-256 as
13dbe40927dd5525d36b2235fc292323b5b6c2ff7f7d808fdb21f7a3adbcb9f4.

What is left
------------

- ``clock_skew``: 1 ps over on register skew and three macro leads up to
  0.064 ns over, on the final SPEF. The global route balances on placement
  estimates, 0.05 ns inside the bounds, and the routed wires took more than
  that. Nothing has been changed for it.
- The ECO's route took back 0.32 ns of its repairs' +0.352 ns, leaving
  +0.030 ns; the margin is thinner than in the fifth run (+0.198 ns).
- Release 1.0 needs ``signoff run --release`` from a fresh clone of the
  release commit. A ``--release`` run on the fifth clean run's layout (in
  its clone, whose runs/signoff.csv that run had written) judged the same
  checks as the normal run and compared the record, 19 of 19 items, with
  slack figures within 2% of the period; it failed there on the fifth run's
  one load miss alone.
