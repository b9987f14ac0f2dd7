Eighth clean make signoff
=========================

This is the first layout of the RTL of release 1.2. Since release 1.1
(commit 9421249) the RTL carries functional ECO 1, which had been built in
metal on release 1.1's database (runs/functional_eco_1.rst), and two repairs:

- the context tracker holds each tag, with the write front that it saw, four
  more cycles before judging it, so that a record counts as capturing only up
  to the cycle that presents its last window sample (review row D1);
- the lane scheduler registers each record's ready channels of the lane with
  its candidate bit, and takes the oldest record and its lowest channel from
  that one view (review row D2). This run has that form, with 512 flops;
  commit a707522 later builds the same view from 14 (below).

``make signoff`` builds the base layout again, and ECO 1's scripts in eco/ are
no longer built.

Bench evidence
--------------

The tags and order runs gained a case for each defect. Run against the RTL
before the two repairs, in local Verilator builds at one and at three lanes:

::

    BENCH ERROR 2851153.1 ns cycle 336618: tags: tag 1 cycles after the last sample of the oldest record dropped, TAG_DROP_COUNT 1, EVENT_STATUS 00000002
    BENCH ERROR 1127265.5 ns cycle 133089: channel 47: a window of pattern 2 came first, tag 5 of pattern 1 is next in tag order

The tags run printed the same line for 2, 3 and 4 cycles, and accepted the
tags 5 and 7 cycles after. At three lanes the order run failed on channel 42
and the tags run at the same four delays. On the repaired RTL all eleven runs
pass at one lane. At three lanes the workload and resets runs fail, with this
bench and with the bench before these cases alike ("9 tags accepted, 10
expected" and three checks of the outputs during a core reset); the block is
built with one lane and that is not followed further here.

The order case finds the defect by sweeping pairs of windows against the
lane's measured hand-over period, and hits it once at one lane and twice at
three. A lane that hands over on no fixed period could make the sweep miss
a later regression.

The run
-------

``make final`` ran from a fresh clone of commit ebd555a in ``/work/run12``,
with ``build/`` on an empty folder and nothing set on the command line, from
14:40 on 29 December 2026 at 8 threads.

- The timing ECO on the routed database stopped at its start:
  ``[ERROR STA-2200] get_property object is null`` after ``pin 'irq' not
  found``. Its shift-mode hold list now held the output port ``irq`` (+0.037
  ns, under the ECO's 0.05 ns margin), and the ECO looked it up as a cell pin.
  Commit 7a06bb6 counts such a port and leaves it to sign-off. The clone was
  pulled to that commit and ``make final`` started again at 16:58 from the
  routed database, which it kept.
- The clone was pulled to commit 56fc027 (the bench cases) before sign-off.
  Neither pull changed an input of a step that had already run.
- ``make signoff`` then started at 18:32, with every flow step up to date,
  and wrote the views before its sign-off and the own checks.

Flow steps from their logs, 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.7 min
floorplan and grid          0.4 min
global placement            7.6 min
resizing, detailed place    4.2 min
clock tree                  8.1 min
global route                15.2 min
detailed route              47.9 min
timing ECO                  78.4 min
final report, merge, fill   13.4 min
==========================  =========

Flow figures
------------

- Global route: no overflow left.
- Detailed route: 0 violations after the last pass.
- Timing ECO, one round: on the extracted routes it started from setup
  -0.396 ns and hold +0.029 ns (flow SDC), added 176 cells and changed 1,013
  nets; three ECO routes brought the antenna nets from 26 to 2, 1 and 0, each
  with 0 router violations. After them, setup read +0.286 ns and hold +0.056
  ns, with no slew or load miss, register clock skew 0.398 ns and macro leads
  0.344 to 0.485 ns. The one fanout miss that the ECO reports is against the
  flow SDC's limit.
- The final database's SHA-256 begins 1e411eb6c9a961f0, the final netlist's
  7011003891eb58f6.
- The final layout is runs/eighth_run_routed.png.

Sign-off and own checks
-----------------------

Sign-off (``-j 8 --record``) and the own checks started side by side at
about 18:42, after the views.

- Crossings failed 11 of 13 items::

      fail qualified/u_apb_slave.request_address: scan_out[7] takes u_apb_slave.request_data with no select, enable or clock gate that follows from a listed synchroniser out of pclk

  Scan chain 7 of this layout ends in ``u_apb_slave.request_data``. The
  qualified entry for the APB request registers names no end point, so it
  took the path to ``scan_out[7]`` before the entry written for scan chains
  that end in APB flops. Commit 3e90439 puts that entry first. Sign-off's
  crossings item alone (``--only crossings``) with the reordered
  configuration on the same layout then passed 13 of 13 items; it is not a
  full run, so that run printed ``SIGNOFF PARTIAL``.
- The own check ``utilization`` failed: 55.30% against its band of 49 to 55%,
  with 72,160 standard cells of 1.242 mm2 (fill and decap left out; release
  1.1 had 70,892 of 1.185 mm2). The scheduler's registered copy of every
  pending bit (512 flops) and the tracker's four-cycle tag delay (336 flops)
  account for most of the 0.057 mm2. Commit a707522 builds the scheduler's
  view from 14 flops; its synthesis has 498 flops fewer than this run's
  (8,241 against 8,739), but 1,045 more ABC buffers, so its cell area after
  synthesis is only 5,862 um2 smaller. The placed figure of that RTL is not
  known yet.
- Every other own check passed: ``clock_skew`` 0.370 ns, ``spare_distance``
  138.1 um, ``decap_share`` 87.5%, and ``scan_shift``, ``reset_x``,
  ``bist_netlist``, ``memory_fault``, ``memory_fault_rtl``, ``pin_order``,
  ``clock_slew``, ``topmetal2_spacing`` and ``waveform_stages``.
  ``ir_drop_bist`` runs after sign-off.

By 19:57, 4,368 s into sign-off, every item had passed but crossings:
lock, design, size, structure, equiv 6 of 6, placement, antenna (no net
over its ratio), bench 16 of 16, grid, power, lvs 10 of 10, macros,
parasitics, electrical 28 of 28, slack 60 of 60, corners, coverage, gatesim
22 of 22, exceptions, constrained, clocks 27 of 27, sdc, ir, rtl 6 of 6, drc
3 of 3 and mutants (the same four survivors as before). Routing, goals and
the record were still running when the session had to land, and no verdict
was printed; with crossings failed it would have been SIGNOFF FAIL. Sign-off
did not run on the reordered crossing entries as a whole.
