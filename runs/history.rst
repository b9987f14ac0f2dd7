Path to release 1.2
===================

This page keeps how the layout reached releases 1.1 and 1.2, in the order of
the runs.
The table of runs (runs/runs.rst) has one row for each of them, and each run
named here has its own record with the tool's lines and the figures.

Placement and RTL freeze
------------------------

We pipelined the RTL until placed timing met the target, and froze it at
commit 533129d with the outline that 52% at 1.8 to 1 gives
(runs/rtl_freeze.rst).

- Placed at commit c7a69e4, with the channel logic in front of its pins, the
  design filled 51.7% of the core. The floorplan check passed 93 of 93
  items, and ``make ci`` on a clean clone of that commit passed.
- ``make ci`` on a clean clone of commit cb70b01 gave setup +0.058 ns, TNS 0
  and hold +0.105 ns after the setup repair at placement. The figures are
  the same as at commit b5b27ee, since the fanout limit in the SDC left
  placement unchanged. In the same run the bench measured N = 8,265 event
  cycles at one lane (129.1 lane cycles per window) and W = 129, and the
  early sign-off run passed its sdc, constrained and exceptions checks.
- The floorplan check in ``make ci`` at commit e7b2e1e counted 972 to 979
  flops in each of the eight chains.

The flow through placement has scan flops, eight channel-aware chains,
spare groups, channel logic in front of its macros and timing repair.
``scripts/check_floorplan.py`` holds it to the floorplan and scan targets
in CI. The floorplan places every signal pin from one file
(``flow/pin_order.txt``), ``make pin-table`` writes the pin table of the
integration notes from the final layout, and the own check ``pin_order``
holds the final layout to the file (runs/pin_order.rst).

Clock tree and channels
-----------------------

- The tree hangs the macro clock pins ahead of the register tree. No clock
  net is over the fanout limit of 8, and the TAP and APB trees are level
  with the core tree in shift mode.
- The global route no longer overflows at the channel mouths
  (runs/channel_logic.rst).
- In the third clean run (commit 23776ff) sign-off's port skew passed in
  every mode and corner, with the scan chains ending on free-tree flops.
- The global route hangs each mouth buffer from the tree near its own mouth
  and balances the clock gates again, so no bank's read registers sit
  behind three mouth buffers in a row. Sign-off's clocks check then passed
  27 of 27 items (runs/clock_tree.rst).

Routing
-------

The waveform bus has its own Metal5 track plan outside global routing. The
global route then has no overflow, and the bus routes clean
(runs/track_plan.rst). Timing and antennas are repaired on the global
routes, and the waveform inputs carry a diode each.

The waveform port buffers (size 8) and both stages' registers stand in track
order at the inner edges of the macro columns (runs/waveform_ports.rst).
Each capture reader bit is placed between the columns at its own height
(runs/capture_reader.rst). The clock tree balances the gated groups and
trims each macro's lead with delay cells (runs/clock_tree.rst). All three
were routed first in the third clean run, whose global route had no
overflow and whose detailed route ended at 0 violations. Sign-off's drc
check passed every item on that layout, densities included, with decap
placed after the last route.

The fourth clean run (commit 87063aa) left 7 violations at template bank
4's lower edge. In the fifth clean run (commit b304ddd,
runs/fifth_clean_run.rst) the detailed route ended at 0 after 12 passes and
each of the ECO's routes at 0, and sign-off's routing, lvs, antenna and drc
checks passed every item. For that run:

- the global route takes the Metal5 tracks over a macro off each of the 28
  gcell rows that a macro edge cuts, which had caused the fourth run's short;
- the spare flops' own clock buffers stand halfway to their flops;
- the ECO upsizes the drivers of diode nets near their load limit (commit
  f878e90).

Decap after the last route
--------------------------

``flow/decap_routed.tcl`` runs after the last route. The router works on
rows that hold only the logic, and decap then fills each gap with one plain
fill site beside every cell. In the ECO trial the decap cells covered
2.50 mm2, and the ECO's first route took about 19 minutes, against 69 with
decap in the rows (runs/decap_after_route.rst).

Wire model
----------

``flow/rc.tcl``, written by ``scripts/rc_fit.py``, holds the fitted
resistance and capacitance of Metal2 to Metal5 and the vias, and every stage
reads it from the floorplan on. At global route it reads sign-off's 100
worst endpoints 0.26 ns optimistic at the median, against 1.94 ns with the
platform's values (runs/rc_correlation.rst).

Timing ECO
----------

The timing ECO runs on the extracted routes as a stage of the flow
(``flow/eco.tcl``, in the fill-cell step). In order, it does:

- sizing on the extracted wires (with pin swaps until commit b02cade);
- slew, load, fanout, setup, recovery and hold repair, with the new nets on
  estimates scaled to the routed wire;
- shift-mode hold repair at every endpoint;
- cells moved off the grid's via stacks, and antenna diodes;
- the changed nets routed with antenna rounds, and the new routes extracted
  and timed again (``5_3_eco.txt``).

Its post-route figure equalled sign-off's setup in the third clean run
(-0.425 ns), in the fourth trial (-0.091 ns) and in the fourth clean run
(+0.024 ns). The margin above the clock that its setup repairs aim at was
set by the trials (runs/eco_trial.rst):

=========================================  ==============  ==============
run                                        setup, slow     hold, fast
=========================================  ==============  ==============
fourth trial, ECO of e7b2e1e, 0.1 ns       -0.091 ns       +0.042 ns
margin, third clean run's routes                           (flow SDC)
fifth trial, ECO of 6230781, 0.3 ns        +0.140 ns       +0.044 ns
margin, third clean run's routes
fourth clean run, 87063aa, 0.3 ns margin   +0.024 ns       +0.036 ns
fifth clean run, b304ddd, 0.4 ns margin    +0.198 ns       +0.037 ns
                                                           (shift)
=========================================  ==============  ==============

Setup in the table is sign-off's. The fifth trial's figures come from
``signoff --only timing,parasitics,electrical,antenna`` on its layout. In
the fourth clean run the ECO also upsized drivers over their load limit on
the extracted wires, and sign-off's slack check passed every item
(runs/fourth_clean_run.rst). Its clocks, parasitics and port-buffer items
passed too: the spare flops hang on leaf nets or their own clock buffers,
the ECO's one round leaves no net without a wire, and each scan port has
its own buffer.

The fifth clean run missed one load (301.2 fF for 300). A neighbour routed
again beside an unchanged net had taken it from 83% to 100.4% of its limit
(runs/eco_trial.rst, seventh trial). Since then the ECO upsizes every driver
above 80% of its load limit on the extracted wires before its repairs.

Clean runs to sign-off
----------------------

- The first ``make signoff`` from a clean checkout (commit 37f95c0,
  runs/release_run.rst) ran the whole flow to a filled GDS and the hand-off
  views, with sign-off and every own check, to SIGNOFF FAIL. Its crossings
  (13 items), gatesim (22 items), structure and constraint checks passed.
  Fill took about a minute and met the global densities.
- The sixth clean ``make signoff`` (commit 40e3c97,
  runs/sixth_clean_run.rst), from a fresh clone with nothing set on the
  command line, ended in SIGNOFF PASS in 3 h 36 min, with setup +0.030 ns,
  hold +0.060 ns and no slew, load or fanout miss. The ECO upsized 43
  drivers near their load limit in that run. The own check ``clock_skew``
  read 0.401 ns.

Release 1.0
-----------

Release 1.0 is commit 0ade47a (runs/release_1.0.rst), with the sixth clean
run's layout. ``make release`` from a fresh clone ended in SIGNOFF PASS with
``--release``. Its record check compared all 17 figures with runs/signoff.csv
and found them equal. The record lists the hand-off views and their
manifest.

``clock_skew`` read 0.401 ns with macro leads up to 0.564 ns, so
``make release`` exited non-zero, as it does while an own check fails.

From release 1.0 to release 1.1
-------------------------------

We changed the ECO in three ways, each tried first on the sixth clean run's
routes (runs/eco_trial.rst, eighth to tenth trials):

- it balances the clock again on the extracted wires (commit ff61072);
- it sizes without pin swaps (commit b02cade);
- it upsizes slow edges on near-critical paths before its repairs (commit
  267ee0e).

=====================================  ===================  ===================
figure                                 release 1.0          release 1.1
=====================================  ===================  ===================
commit                                 0ade47a              9421249
setup after routing, slow              +0.030 ns            +0.166 ns
hold after routing, fast               +0.060 ns            +0.054 ns
``clock_skew``                         0.401 ns             0.346 ns
macro leads                            up to 0.564 ns       0.343 to 0.457 ns
=====================================  ===================  ===================

The pending row for ``clock_skew`` was removed after release 1.1.

Release 1.1 and the seventh clean run
-------------------------------------

Release 1.1 is ``make release`` of commit 9421249 from a fresh clone
(runs/release_1.1.rst). It ended in SIGNOFF PASS with ``--release``, and
every own check passed on its layout, so ``make release`` exited 0. Its record check compared the figures
with the sixth clean run's runs/signoff.csv, and 19 of 19 items lay within
bounds. Before its repairs, the ECO read setup -0.627 ns in the flow SDC on
the extracted routes.
The picture in runs/routed.png is its final layout.

The seventh clean ``make signoff`` of the same commit
(runs/seventh_clean_run.rst) built the same final database. Its sign-off,
started beside the release run's, was stopped by the kernel when the two
together ran out of memory. Run again alone on the same layout, it ended in
SIGNOFF PASS (29 passed) and wrote runs/signoff.csv (``--record``).

Run times, flow steps by their logs, 8 threads:

======================  ===========  ==========  ========  ===========  ===========
run                     flow steps   detailed    ECO       sign-off     start to
                                     route                              verdict
======================  ===========  ==========  ========  ===========  ===========
sixth clean run,        2 h 6 min    43 min      38 min    81 min       3 h 36 min
40e3c97
release 1.1, 9421249,   2 h 22 min   46 min      53 min    87 min       3 h 58 min
beside the seventh
seventh clean run,      2 h 23 min   46 min      53 min    80 min,      5 h 25 min
9421249, beside the                                        run again
release                                                    alone
======================  ===========  ==========  ========  ===========  ===========

In release 1.1 and the seventh clean run the ECO routes 1,208 nets again.
Two sign-off runs side by side need more than the machine's 48 GB, so we
run no second sign-off beside a full run.

Release 1.2's RTL
-----------------

Functional ECO 1 was first built in metal on release 1.1's database
(runs/functional_eco_1.rst). Two defects of release 1.1's RTL then needed RTL
changes that no metal ECO could make (doc/design_review.rst, rows D1 and D2),
so release 1.2 is a new layout of RTL that carries ECO 1 and both repairs.
The eighth clean run (runs/eighth_clean_run.rst) is its first layout, at 8
threads: flow steps 3 h 0 min by their logs (detailed route 48 min, timing
ECO 78 min).

The own check ``utilization`` failed the eighth run at 55.30%. Tie cells
took 0.85% of the core, one for each constant load, nearly all on the reset
pins of flops without reset; since commit 8e807fc, loads in one 40 um square
share a tie cell, up to 8. The ninth clean run (runs/ninth_clean_run.rst),
from that commit, placed at 51.97% and ended at 54.23%, with every own check
passing. Its flow steps took 2 h 30 min at 8
threads (detailed route 40 min, ECO 66 min). The timing ECO left setup at
-0.454 ns and one slew miss at a macro pin, and sign-off failed ``slack`` and ``electrical``
on them: the ECO's repair on estimates had built chains of size-1 buffers.

Since commits ae20627 and db7c21e the ECO sizes on the extracted wires,
repairs setup without buffering and buffers slow drivers that have no larger
size. The tenth clean run (runs/tenth_clean_run.rst), from commit 168e67a,
kept the ninth run's databases up to the detailed route bit for bit; its ECO
ended at setup +0.284 ns, and sign-off passed every item (``SIGNOFF PASS``,
29 passed). The own check ``clock_skew`` failed: capture bank 0's macro led
its read registers by 0.506 ns against at most 0.5 ns, having grown past the
limit in the ECO's own routes after the ECO had judged it under the limit.
Commit 128a29a lowers the ECO's lead limit to 0.45 ns for that margin.

The eleventh run (runs/eleventh_run.rst) made the ECO again with that limit
and passed sign-off once more, and ``clock_skew`` then failed at the band's
other end: one cell's delay, taken at a fixed 0.13 ns, moved template bank
1's lead by 0.17 ns, to 0.292 ns against at least 0.3 ns. Since commit
dea1e4d the ECO tries several cells in place and keeps the one that brings
the lead nearest 0.42 ns.

The twelfth clean run (runs/twelfth_clean_run.rst), from commit dea1e4d,
brought every macro lead inside its band (0.321 to 0.431 ns) and passed
every own check that runs beside sign-off, and sign-off's ``antenna`` failed
on one net that the ECO's fourth and last route left over its ratio. Commit
e41fdb7 gives the ECO a fifth route and larger diodes after its first
repair.

A trial of that ECO on the twelfth run's routes left the same net after its
fifth route: its Metal2 island under a channel mouth buffer's input never
held a diode. Since commit 1b68902 such a gate takes a larger cell of its
function from the third route on. The thirteenth clean run
(runs/thirteenth_clean_run.rst), from that commit, swapped the net's two
mouth buffers for sg13g2_buf_8 in two routes, left no antenna net, and
passed sign-off (``SIGNOFF PASS``, 29 passed; setup +0.378 ns, hold
+0.045 ns) and every own check, ``clock_skew`` among them. It is the first
layout of release 1.2's RTL to do both.

Release 1.2
-----------

Release 1.2 is ``make release`` of commit dabe926 from a fresh clone, with
nothing set on the command line and no other layout beside it
(runs/release_1.2.rst). It built every database with the thirteenth clean
run's checksums, the final database and netlist included, and ended in
``SIGNOFF PASS artifact_subtractor: 30 passed``, its record check finding
all 17 figures equal to the thirteenth run's runs/signoff.csv. Every own
check passed. It took 2 h 23 min: 87 minutes of flow steps, 4 for the GDS
fill, picture and views, 42 of sign-off and 10 more for the own checks that
end after it.
