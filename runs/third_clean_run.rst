Third clean make signoff
========================

Commit 23776ff changed two things since the second clean run (commit
4002c25, runs/second_clean_run.rst), beside the capture reader placement,
the clock tree balance and the buffer-removal setting that had landed
unrouted:

- scan chains no longer start or end on a flop behind a clock gate or on a
  synchronizer stage (``flow/scan_stitch.tcl``): sign-off times the scan
  ports against the core clock in the functional modes, and chain 0 started
  on capture bank 0's read data, behind the bank's read clock gate;
- the timing ECO estimates the nets that its repairs make, times its own
  routes again after extracting them, runs a second round where they miss,
  and repairs shift-mode hold at every endpoint (runs/eco_trial.rst, third
  trial).

``make signoff`` ran from a fresh clone of main at 23776ff in
``/work/release``, with ``build/`` on an empty folder and nothing set on the
command line, from 22:18. An ECO trial at 6 threads and a ``make ci`` shared
the machine for most of the flow, so the stage times are upper bounds.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.7 min
floorplan and grid          0.4 min
global placement            5.3 min
resize, detailed placement  3.4 min
clock tree                  6.1 min
global route                13.7 min
detailed route              38.9 min
ECO (fill-cell step)        87.5 min
fill, merge                 0.6 min
final report                14.1 min
==========================  =========

The flow's steps took 2 h 52 min by their logs; the views were written and
sign-off and the own checks started at 01:17, 2 h 59 min after the start.
The ECO's two rounds ran six detailed routes between them (three a round,
for antennas), which is most of its time.

Flow figures
------------

- Scan: 7 chain ends swapped for free-tree flops; chains of 979 (seven) and
  972 flops.
- Clock tree: the free registers' mean latency 3.322 ns at slow; three clock
  gates moved with 7 delay cells; the 14 macros hung with 14 delay cells at
  a lead of 0.390 to 0.460 ns; the TAP and APB trees levelled with the core
  tree in shift mode.
- Global route: no overflow; setup +0.02 ns and hold +0.05 ns in the flow's
  constraints after its repair.
- Detailed route: 19 passes to 0 violations, 106 antenna nets left for the
  ECO.
- ECO (``5_3_eco.txt``), flow SDC, both corners:

==============================  ==========  ==========
figure                          round 0     round 1
==============================  ==========  ==========
setup before the round          -0.808 ns   -0.617 ns
setup, repairs' own view        +0.002 ns   +0.057 ns
setup after the route           -0.617 ns   -0.425 ns
TNS after the route             -24.5 ns    -11.45 ns
hold after the route            +0.051 ns   +0.099 ns
shift-mode hold misses after    0           0
new cells                       225         46
nets rerouted                   615         108
routes (violations, antennas)   3 (0, 3)    3 (0, 0)
==============================  ==========  ==========

Round 0 added 73 delay cells for shift-mode hold at 227 endpoints under the
margin, and round 1 nine more.

Sign-off
--------

Sign-off (``-j 8 --record``) and the own checks ran side by side from 01:17
and ended at 02:40, after 5,002 s; the run took 4 h 23 min from start to
verdict, the sign-off's routing check (83 minutes) the longest part of its
share. The verdict:

    SIGNOFF FAIL artifact_subtractor (not signed off): 23 passed; failed:
    lvs, parasitics, record; open: routing, slack, clocks, electrical

=============  ==============================================================
check          result
=============  ==============================================================
lock, design,  pass
size,
structure,
bench,
coverage,
crossings,
equiv, rtl,
gatesim,
mutants,
corners,
grid,
placement,
exceptions,
constrained,
sdc, macros,
goals
antenna        pass, every net
drc            pass: 590 rules and the densities, with decap placed after the
               last route; 0 shapes missing from the GDS
ir             pass: 0.655% on VDD and 0.596% on VSS over the workload's peak
               window, fed at the ten TopMetal1 pins of each rail
power          pass: 104.39 mW over the workload's peak window, typical
               corner
slack          open: setup -0.425 ns at slow in func and bist, 60 of 18,309
               endpoints, -11.45 ns in all, worst
               ``u_context_tracker.stage_select[0]`` to ``pending[507]``;
               hold, recovery and removal met in every mode and corner
clocks         open: port skew passes (``core_clk`` 0.163 ns for 0.5, was
               0.606 ns in the second clean run); clock-pin slew 150.87 ps
               at typical for 150 on ``spare_106_flop/CLK`` in each mode
electrical     open: no slew, load or fanout miss; six scan ports meet logic
               with no buffer (``scan_in[6]``, ``scan_out[0]`` to
               ``scan_out[3]`` and one more)
routing        open: 5 of 6 items pass; 36 of 69,548 signal nets open
lvs            fail: the same 36 opens; every other item passes
parasitics     fail: the same 36 nets without parasitics
record         fail only on its pending row: the run wrote its 17 figures
               to runs/signoff.csv, which is now committed, and the row is
               removed
=============  ==============================================================

Own checks: ``clock_skew`` could not run (36 drivers without parasitics in
the final SPEF) and counts as failed; every other passed: scan_shift 0.72%,
reset_x 0, bist_netlist 0, memory_fault_rtl 0, memory_fault 0, utilization
54.32% (aspect 1.799), spare_distance 138.7 um, decap_share 87.6%,
clock_slew not set, topmetal2_spacing 0, waveform_stages 2, ir_drop_bist
1.24%, pin_order 0. The scan, BIST and fault checks simulated the final
netlist with SHA-256
05b1ca7beb53a2e3899806be520dd31d87af710d3b614a9ad9fcc81390d15548.

Causes and what changed since
-----------------------------

- The 36 opens: the ECO's second round ran in the same session as its
  first, and the nets that it made got no global route guides, so the
  detailed router did not route them. Commit e7b2e1e runs one round
  (``ECO_ROUNDS`` = 1) and stops the stage on a net with pins and no wire.
- Setup: the ECO's repairs read +0.002 and +0.057 ns in its two rounds and
  the routes gave -0.617 and -0.425 ns. A pin swap or a resize puts a
  Steiner estimate in place of a net's extracted wire; the worst path runs
  through a size-1 gate driving 92 fF of routed wire. Commit e7b2e1e sizes
  on the extracted wires first and buffers on scaled estimates; on this
  run's routes it reaches -0.091 ns in one round (runs/eco_trial.rst,
  fourth trial).
- Scan port buffers: the flow buffers its ports at the start of global
  placement and the chains are stitched after it, so the scan ports met
  the chains' flops directly. The second clean run's record put its seven
  such ports on the repairs' buffer removal, which was not the cause.
  Commit e7b2e1e gives each scan port a buffer of its own; the floorplan
  check passes at placement (93 of 93), and sign-off has not read it yet.
- Clock slew: ``spare_106_flop`` hangs on an inner net of the core tree
  (``clknet_7_32_0``); nothing has been changed for it.
