Fifth clean make signoff
========================

Commit b304ddd changed these since the fourth clean run (commit 87063aa,
ECO of b6cc212, runs/fourth_clean_run.rst):

- the global route takes the Metal5 tracks that lie over a macro off each
  gcell row that a macro's lower or upper edge cuts (28 rows), and the
  stage stops if the router's grid is not the one those rows were taken
  from (commit f878e90);
- a spare flop's own clock buffer stands halfway to the flop, at most
  200 um from its driver and off the macros (commit f878e90; the buffers are
  named as tree buffers since commit 74b789f);
- the ECO upsizes the driver of each net that took a diode and stands above
  80% of its load limit before it routes, and aims its setup repairs 0.4 ns
  above the clock (commit f878e90, runs/eco_trial.rst, sixth trial);
- the clock branches split at the channel mouths hang from earlier tree
  points, and early macros take delay cells, at global route (commit
  869db46, runs/clock_tree.rst);
- sign-off's pending rows of the fourth run are removed (commit b304ddd).

``make signoff`` ran from a fresh clone of main at b304ddd in
``/work/release``, with ``build/`` on an empty folder and nothing set on the
command line, from 11:28 to the verdict at 15:19, with no stop and no
resume: 3 h 51 min. A first start of commit f878e90 at 11:15 was stopped in synthesis,
because that commit still held the fourth run's pending rows; b304ddd
removes them. The ECO trial of runs/eco_trial.rst (4 threads) and a
``.ci/run`` of b304ddd (passed, 93 of 93 floorplan checks, bench, coverage
and mutants) shared the machine for the first 1 h 50 min.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.8 min
floorplan and grid          0.5 min
global placement            6.7 min
resize, detailed placement  3.5 min
clock tree                  7.9 min
global route                14.7 min
detailed route              36.9 min
ECO (fill-cell step)        50.8 min
fill, merge                 0.6 min
final report                15.3 min
==========================  =========

The steps took 2 h 19 min by their logs (8,315 s). Sign-off and the own
checks ran side by side for 4,896 s (81.6 min); sign-off's routing check
ended 74 minutes in and its drc check at 81.

Flow figures
------------

- Spare flops: 35 moved to leaf nets, 53 given a clock buffer of their own,
  122 spare groups.
- Clock tree: the free registers' mean latency 3.257 ns at slow; two clock
  gates moved with 9 delay cells; the 14 macros hung with 14 delay cells at
  a lead of 0.393 to 0.461 ns.
- Global route: Metal5 over the macros taken off 28 gcell rows (Metal5
  resources 1,267,577 against 1,277,959); no overflow; 196 nets split at the
  channel mouths with 410 buffers; the 12 core-tree branches behind mouth
  buffers hung from earlier points and 2 delay cells in front of macro clock
  buffers. The own check ``clock_skew``, run by hand on this stage's
  database with placement estimates, read 0.445 ns with every macro lead
  inside 0.355 to 0.441 ns.
- Detailed route: 12 passes, 26,380 violations after the first and 0 after
  the last (the fourth clean run ended at 7 after 20 passes, all at the edge
  of template bank 4).
- ECO (``5_3_eco.txt``), flow SDC, both corners:

=================================  ==========================
figure                             round 0
=================================  ==========================
setup before                       -0.802 ns
TNS before                         -38.99 ns
load misses before                 1
drivers upsized for load           1
setup after sizing (extracted)     +0.390 ns
setup, repairs' own view           +0.314 ns
shift-mode hold delay cells        89
new cells                          177
nets that took diodes              98
drivers upsized after the diodes   1
nets rerouted                      707
routes (violations, antennas)      3: (0, 16), (0, 1), (0, 0)
setup after the route, extracted   +0.198 ns
TNS after the route                0
hold after the route               +0.075 ns
load misses after the route        1
shift-mode hold misses after       5
=================================  ==========================

The ECO's own shift-mode view (constraints/shift.sdc, ports counted from the
mean arrival of all registers) left five TAP state registers at -0.016 to
-0.004 ns after its route; sign-off's slack check, with its own shift-mode
timing, passed every hold item (below). The decap step placed 199,842
cells (2.47 mm2).

Sign-off
--------

``signoff run`` (``-j 8 --record``), from the log of ``make signoff``:

    SIGNOFF FAIL artifact_subtractor (not signed off): 28 passed; failed:
    electrical; not applicable: frozen, rebuilt, levels, faults, record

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
slack           pass, 60 of 60 items: setup +0.198 ns at slow in func and
                bist, +2.263 ns in shift; hold +0.037 ns in shift at fast,
                +0.075 ns in func and bist at fast
clocks          pass, 27 of 27 items
parasitics      pass, 3 of 3 items
antenna         pass: no net over its ratio
routing         pass, 6 of 6 items
lvs             pass, 10 of 10 items
drc             pass, 3 of 3 items, 0 violations
power, ir       pass: 105.68 mW over the workload's peak window; static drop
                0.705% (8.46 mV)
goals           pass, 4 of 4 items
electrical      fail, 25 of 28 items: ``_161428_/Y``, an ``sg13g2_inv_1``
                driving one ``sg13g2_o21ai_1`` about 1.1 mm away, at 301.2 fF
                for 300 fF at slow in func, shift and bist; no slew or fanout
                miss
record          N/A: 17 figures written to runs/signoff.csv, not compared
==============  ==============================================================

Placed cells 70,610 (sign-off's ``placed_cells``), wire 7.674 m.

Own checks: every one passed but ``clock_skew``, which could not run: the
buffer ``clkbuf_1_0_2_capture_banks[0].u_arbiter.clk`` (size 16) drives a
net with no load and so has no parasitics in ``6_final.spef``. The clock
mouth step of global route had hung the only branch below it from an earlier
tree point and left it driving nothing. Run by hand on the final database with placement estimates instead
of the SPEF (not the check as the flow runs it), it read 0.445 ns against
0.40 ns, with every macro lead inside 0.355 to 0.441 ns, the same as at
global route. The rest passed: scan_shift 0.72%, reset_x 0, bist_netlist 0,
memory_fault_rtl 0, memory_fault 0, utilization 54.34% (aspect 1.799),
spare_distance 141.6 um, decap_share 87.6%, clock_slew not set,
topmetal2_spacing 0, waveform_stages 2, ir_drop_bist 1.17%, pin_order 0.

Causes and what changed since
-----------------------------

- Short and routed wires: with the Metal5 tracks over the macros taken off
  the rows that macro edges cut, the detailed route ended at 0 after 12
  passes (the fourth run: 7 after 20, at template bank 4's edge), the ECO's
  routes at 0, and sign-off's routing and lvs checks passed every item.
- Antenna: no net over its ratio; the spare clock buffers stand halfway to
  their flops.
- Load: the diode-net upsizing took one driver up. The one miss left is an
  ``sg13g2_inv_1`` on a net that took no diode, 0.4% over its limit; the
  ECO counted it too after its route (``round_0_routed_cap_violations 1``),
  and its sizing pass on the extracted wires, before the route, had read no
  miss. The ECO has no load step after its last route, and its upsizing of
  loads over the limit has no margin for the wires that the route changes
  around a net. Nothing has been changed for it.
- Shift-mode hold in the ECO's own view: five TAP state registers at -0.016
  to -0.004 ns after the route; sign-off's own shift-mode timing met hold
  (+0.037 ns). The two views differ in how the ports are counted.
- ``clock_skew``: commit 85b8c68 removes the tree buffers that the clock
  mouth step leaves without a load (FLW 979). On the fourth clean run's tree
  at global route (4 threads) it removed 19, left no clock buffer without a
  load and no overflow, and the check with placement estimates read
  0.455 ns. It has not run in a full flow. The register skew at global
  route, 0.445 to 0.455 ns, is still over 0.40 ns.
