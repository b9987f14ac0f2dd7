Core clock tree: gated groups against the free tree, and the macro lead
=======================================================================

On the routed layout of the timing ECO's first trial the core clock spread by
0.933 ns over the registers at slow in ``func``, and the macros led their read
registers by 0.420 to 0.625 ns against the plan's 0.4 ns (record "Core clock
skew and macro lead on the routed layout"). That record found three causes:
the lane's gated tree sat about 0.32 ns ahead of the free tree, channel mouth
buffers added to clock nets at global route set the latest arrivals, and the
lead correction of the clock tree stage moved only one macro. We fixed all
three and judged the result at the clock tree stage.

Runs
----

Both runs start from the same placement, made in this branch at commit
e979004 with ``make place FLOW_THREADS=4``. That flow already estimates wires
with the fitted model from the floorplan on.

* Before: ``make cts FLOW_THREADS=4 CTS_SNAPSHOTS=1`` at e979004.
* After: ``make cts FLOW_THREADS=4`` at 71b5c88. An earlier run, whose
  ``flow/cts.tcl`` differed only in two comments, gave the same database.

The flow's own figures come from ``4_clock_groups.rpt``, written after the
repair at the end of the stage, and from the stage's log. The project's skew
check (``scripts/check_clock_skew.py``) then read each ``4_1_cts.odb`` with
placement wires from the fitted model::

   python3 scripts/check_clock_skew.py --odb 4_1_cts.odb --rc flow/rc.tcl --skew 0.40 \
     --macro-lib MACRO_LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

``MACRO_LIB`` is the flow's ``macro_lib`` folder of the variant. These are
estimates. The check loads the fitted values without their slow-corner
capacitance scaling, so its arrivals are about 0.1 ns earlier than those
of the flow's report, which uses the scaled values. The limit of 0.40 ns is
the target that we propose for the specification's Clocks section.

The fitted wire model alone
---------------------------

With the fitted model loaded in every stage, the tree builder balanced the
same design better than before. On the tree of the earlier record, measured
with the fitted model, the lane's registers sat 0.332 ns ahead of the free
registers, and here 0.176 ns (0.136 ns in the flow's report). Register skew
on the tree fell from 0.651 to 0.540 ns. The two placements differ, so this
compares two trees, not the model alone. It was not enough. Ten macros still
led by less than 0.3 or more than 0.5 ns, and two banks' read registers
(T4, T6) arrived 0.15 ns after the free registers. Their clock gates hang
from one delay buffer that drives six gates across the west column, and the
two farthest see 0.2 ns more wire.

Fix
---

* ``flow/global_route.tcl`` leaves clock nets out of the channel mouth split.
  A net counts as a clock net when its type is ``CLOCK`` or its driver carries
  a clock in the timer. The stage reports the clock nets that reach two
  channels and were left whole.
* ``flow/cts.tcl`` groups the core registers by the clock gate above them,
  and the rest as the free tree. A gate whose registers are more than 0.05 ns
  late moves to a tree point near it that is earlier by the difference plus
  0.1 ns. Then, in up to five rounds, each gate whose registers are early
  gets the delay cell (``sg13g2_buf_1`` or one of the three
  ``sg13g2_dlygate4sd*_1``) that best fits the difference, in front of its
  clock pin.
* Each macro now hangs from a tree point 0.1 ns ahead of its target, and
  delay cells in front of its clock buffer make up the rest, within 0.05 ns
  where the cells allow. The target is measured again in every round, since
  the macro buffers load the tree and move the read registers. The read
  registers are those that capture ``A_DOUT``, as in the skew check, where the
  earlier code took every register of the bank.
* The clock group report lists each gate's registers and each macro's lead.

The stage's log of the after run:

.. code-block:: text

   [INFO FLW-0964] Clock gate lanes\[0\].u_lane.u_clock_gate.u_gate: registers -0.019 ns from the free mean, were -0.136 ns
   [INFO FLW-0964] Clock gate template_banks\[4\].u_bank.u_read_clock_gate.u_gate: registers -0.053 ns from the free mean, were 0.151 ns
   [INFO FLW-0965] Free registers at 3.226 ns mean at slow; 3 clock gates moved, 8 delay cells in front of them
   [INFO FLW-0962] Hung 14 macros on the tree after 1 moves and 14 delay cells, lead 0.390 to 0.457 ns at slow

Results
-------

Slow corner, ``func`` for the check and the flow SDC for the report:

==========================================  ===============  ===============
figure                                      before           after
==========================================  ===============  ===============
register skew, flow's report                0.547 ns         **0.366 ns**
macro lead, flow's report                   0.267 to 0.617   0.376 to 0.445
register skew, check                        0.540 ns         **0.366 ns**
free tree, 3,823 registers, check           0.395 ns         0.337 ns
lane tree, 3,135 registers, check           0.208 ns         0.208 ns
bank read trees, 897 registers, check       0.354 ns         0.092 ns
lane mean less free mean, check             -0.176 ns        -0.048 ns
macro lead, check                           0.256 to 0.598   **0.371 to 0.436**
leads outside 0.3 to 0.5 ns, check          10               0
check verdict at 0.40 ns                    FAIL             PASS
==========================================  ===============  ===============

At the fast corner the flow's report gives a register skew of 0.254 ns before
and 0.183 ns after, and leads of 0.104 to 0.268 ns before and 0.155 to
0.191 ns after.

Timing in the flow SDC at both corners, from the stage's log:

================================================  ==========  ==========
figure                                            before      after
================================================  ==========  ==========
setup WNS after the tree, before repair           -0.494 ns   -0.378 ns
setup endpoints failing before repair             142         112
setup WNS and TNS after repair                    0.00, 0.00  0.00, 0.00
hold endpoints failing before repair              163         50
hold slack after repair and legalization          0.05 ns     0.03 ns
================================================  ==========  ==========

Cells in ``4_1_cts.odb``, counted by name:

================================================  ======  ======
cells                                             before  after
================================================  ======  ======
delay buffers of the tree builder                 33      33
delay cells in front of clock gates               0       8
delay cells in front of macro clock buffers       0       14
hold buffers                                      163     50
``sg13g2_dlygate*`` cells of any cause            171     71
standard-cell area without fill                   1.160   1.158 mm2
================================================  ======  ======

The 8 gate cells sit in front of the lane's gate and seven read gates, one
each. Gates T2, T4 and T6 moved to earlier points. We did not trace which
hold paths no longer need a buffer.

What is left
------------

* The free tree's own spread, 0.337 ns in the check, is now most of the
  skew. Its earliest registers are in the context tracker (2.985 ns) and its
  latest in the bank channels (``template_banks[7]`` at 3.322 ns).
* The hold slack left after legalization is 0.03 ns, under the flow's margin
  of 0.05 ns.
* The worst register clock pin slew at typical, read on the same estimate,
  is 0.162 ns at ``spare_97_flop/CLK`` in both runs, over sign-off's 150 ps.
  The delay cells added here see at most 0.116 ns.

Not run
-------

* Nothing was routed. The routed skew and leads, the corners' extraction and
  sign-off's ``clock_skew_ns`` are not measured. On the routed trial, routing
  added 0.28 ns to the tree's skew, much of it through the mouth buffers that
  are now left out.
* Only ``func`` at slow was checked with the project's check. The shift and
  BIST modes were not.
* A global route at commit 71b5c88 (``make grt FLOW_THREADS=4``) ran to
  confirm the mouth split, and was stopped after 40 minutes in the
  incremental route that follows antenna repair. ``FLW-0972`` reports 182
  nets split with 381 buffers and 6 clock nets that reach two channels left
  whole. Those six now cross a macro or go round it, and their routed delay
  is unknown.

Tried and not kept
------------------

A trim of single leaves was tried in a scratch session on the tree of the
before run, after the gate balance above. Each leaf buffer whose registers
reached more than 0.12 ns below the mean got a delay cell in front of it, and
each free leaf more than 0.12 ns above it moved to an earlier tree point. It
put in 39 delay cells and kept 4 moves, and the register skew in the flow's
report rose from 0.366 to 0.429 ns (latest arrival 3.430 to 3.492 ns), so it
was dropped. We did not find which leaves went late.

Clock nets at the channel mouths, taken back
--------------------------------------------

With placement, the balanced tree and the capture reader change together
(commit 315238c, ``make grt`` at 6 threads from a fresh clone), the global
route left 533 tracks of overflow, 344 on Metal2 and 189 on Metal4, all on
seven clock nets that reach two channels and were left whole: three leaves
of ``capture_banks[0]``'s trees and three of the tree builder's delay nets.
Unbuffered, they cross the macros, where Metal2 to Metal4 are blocked.
Clock nets are therefore split at the mouths again, and the late arrivals
that those buffers cause stay open (own check ``clock_skew``). The tree's
balance and the macro trims are kept. With that, the global route of the
same placement and tree (commit e440e46) ends with no overflow, 401 mouth
buffers on 191 nets, setup +0.001 ns and hold +0.050 ns after its repairs,
and antenna diodes in three rounds down to one net. The tree there reads
0.303 ns of register skew and leads of 0.372 to 0.459 ns at slow in the
flow's report, with 91 hold buffers after the tree.

Clock mouths at global route
----------------------------

The global route stage splits each clock net that reaches two or more macro
channels at the channel mouths (``flow/global_route.tcl``), after the tree
stage has balanced the tree, and each split adds one to three buffer stages
to the branches behind it. On the fourth clean run (commit 87063aa) the own
check ``clock_skew`` on the tree stage's database read 0.341 ns of register
skew and on the global route's 0.709 ns, with the bank read registers
behind mouth buffers up to 0.57 ns late.

The stage now hangs the first mouth buffer of each of the 12 branches of
the core tree from an earlier tree point, by the mean delay that the split
added below it (0.238 to 0.460 ns), chosen as the tree stage chooses a late
clock gate's; it puts a delay cell in front of a branch that then runs
early, and delay cells in front of a macro's clock buffer where the macro
leads its read registers by more than 0.5 ns. The helpers for tree points
and delay cells moved to ``flow/clock_points.tcl``; the tree stage gives
the same database as before (same checksum). Trials on the branch
``clock-mouths``, each a ``do-5_1_grt`` at 5 threads from the fourth clean
run's tree-stage database, read by the own check (``--rc flow/rc.tcl``,
placement estimates at slow):

==========================  ========  ========  =========  ========  ==========
figure                      tree      global    hang by    hang by   hang by
                            stage     route,    the mean   the       the mean,
                                      no hang   (2de6722)  latest    pad, trim
                                                           part      (09dc1df)
==========================  ========  ========  =========  ========  ==========
register skew               0.341 ns  0.709 ns  0.447 ns   0.650 ns  0.447 ns
free registers              0.276 ns  0.565 ns  0.337 ns   0.328 ns  0.337 ns
bank read registers         0.204 ns  0.573 ns  0.400 ns   0.508 ns  0.400 ns
macro lead, least           0.376 ns  0.315 ns  0.355 ns   0.355 ns  0.355 ns
macro lead, most            0.450 ns  0.468 ns  0.666 ns   0.450 ns  0.441 ns
==========================  ========  ========  =========  ========  ==========

Hanging each branch by its latest part (the sinks of one mouth buffer)
asked for tree points that the cost rule would not take near the mouths,
and padding each mouth buffer whose own sinks ran early delayed the late
ones below it (0.681 ns, not kept). The kept version's global route has no
overflow, and setup +0.01 ns and hold +0.05 ns after the stage's repairs.

What limits it: within a branch, the sinks behind one, two and three mouth
buffers still differ by up to 0.4 ns, and the latest bank read registers
(3.42 ns) set the skew. The tree stage would need to know where the splits
will fall. The specification's 0.40 ns is not met at global route, and the
change has not been routed.

The fifth clean run (commit b304ddd, runs/fifth_clean_run.rst) routed it.
With placement estimates the own check reads 0.445 ns at global route and
the same on the final database, with every macro lead inside 0.355 to
0.441 ns; sign-off's clocks check passes 27 of 27 items. The check as the
flow runs it, on the final SPEF, could not run: the re-hang left
``clkbuf_1_0_2_capture_banks[0].u_arbiter.clk`` driving no load, so it has no
parasitics. Commit 85b8c68 removes each tree buffer so left, and each
repeater above it left the same way: 19 on the fourth clean run's tree at
global route (``do-5_1_grt``, 4 threads), no overflow, 0.455 ns with
placement estimates. It has not run in a full flow.

Mouth buffers hung one by one, clock gates balanced again
---------------------------------------------------------

On the fifth clean run's tree at global route, the latest registers were the
read registers of template banks 4 and 6 and capture bank 0 (3.42 ns), each
behind three mouth buffers in a row. For template banks 4 and 6 the clock
ran from the tree's west trunk to the mouth at (803, 767) um, into the
channel to a tree leaf at (412, 714) um, back out to the mouth at
(803, 771) um, down 500 um to the mouth at (803, 265) um and into that
channel to the read clock gates. The tree stage had put sinks of two
channels under one leaf, and the split could only join them through the
centre.

The global route stage now hangs every mouth buffer below a branch's head
from the tree point near its own mouth, by what the split added to its own
sinks, deepest first; the head then takes what is left below it, and tree
buffers left without a load go as before. Then, as at the tree stage, each
clock gate whose registers run more than 0.05 ns before the free
registers' mean gets delay cells in front of its clock pin
(``delay_early_gates``, now shared with the tree stage in
``flow/clock_points.tcl``). Trials are ``do-5_1_grt`` runs from the fifth
clean run's tree-stage database (commit b304ddd), read by the own check with
placement estimates at slow (``--rc flow/rc.tcl``):

==========================  ==========  ============  ============
figure                      fifth run   mouth         and clock
                            (b304ddd)   buffers one   gates
                                        by one        balanced
                                        (6 threads)   (8 threads)
==========================  ==========  ============  ============
register skew               0.455 ns    0.477 ns      0.352 ns
free registers              0.336 ns    0.354 ns      0.352 ns
lane registers              0.241 ns    0.241 ns      0.241 ns
bank read registers         0.400 ns    0.300 ns      0.155 ns
lane mean less free mean    -0.111 ns   -0.180 ns     -0.002 ns
macro lead, least           0.355 ns    0.291 ns      0.375 ns
macro lead, most            0.441 ns    0.454 ns      0.478 ns
mouth buffers hung          12 heads    14 + 2 heads  14 + 2 heads
tree buffers removed        19          31            31
delay cells at the gates    none        none          7
==========================  ==========  ============  ============

Hanging the mouth buffers one by one took the bank read registers from
0.400 to 0.300 ns, but the new wires from centre tree points to the mouths
(up to 1 mm, from (1093, 975) um to the mouth at (803, 265) um) loaded those
tree nets, and the free registers came out 0.07 ns later on average; the
lane, not on those nets, was then 0.180 ns early, and template bank 1's read
registers early enough that the macro led them by 0.291 ns. Balancing the
gates again brought every gate within -0.047 to +0.114 ns of the free mean
(flow log, FLW 967) and both figures inside their targets. The global route
has no overflow, and its repairs end at setup +0.002 ns and hold +0.052 ns
(fifth run: -0.008 and +0.054 ns). This has not been routed; the sixth
clean run routes it.

The sixth clean run (commit 40e3c97, runs/sixth_clean_run.rst) routed it.
Its global route's database read the same 0.352 ns by hand. On the final
SPEF the own check read 0.401 ns, with the free registers from 3.067 to
3.468 ns setting it, and template banks 1, 2 and 3 leading their read
registers by 0.564, 0.503 and 0.519 ns: the routed wires took more than the
0.05 ns that the balance on estimates leaves inside each bound. Sign-off's
clocks check passed 27 of 27 items.

The timing ECO on the routed database now balances the clock once more on
the extracted wires, after the route has moved it (commit ff61072,
runs/eco_trial.rst, eighth to tenth trials). The stage adds a delay cell at
the clock buffer of each macro that leads by more than 0.5 ns on late
arrivals (0.476 ns on the own check's midway arrivals). It also adds one at
the clock pin of each register before the densest 0.38 ns of register clock
arrivals. On the sixth clean run's routes this put 5 delay cells at macro
clock buffers and 3 at register clock pins. The own check then read:

- 0.345 ns on the final SPEF, with every lead inside 0.338 to 0.459 ns
  (eighth trial);
- 0.346 ns and 0.343 to 0.457 ns with the tenth trial's ECO.

Release 1.1 (``make release`` of commit 9421249, runs/release_1.1.rst) and
the seventh clean run of the same commit (runs/seventh_clean_run.rst) built
it from a fresh clone. The ECO added the same 5 macro and 3 register delay
cells, and on the final SPEF the own check read 0.346 ns of register skew
(free registers 0.346 ns, lane 0.262 ns, bank read registers 0.240 ns),
with every macro lead inside 0.343 to 0.457 ns. Sign-off's clocks check
passed 27 of 27 items, with the core clock's port registers within 0.151 ns
of their mean at slow.
