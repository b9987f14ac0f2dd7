Release 1.1
===========

Release 1.1 is commit 942124934e4bc2ea74724f1dd8e22e474e0e2995.

It differs from release 1.0 (commit 0ade47a, runs/release_1.0.rst) in the
timing ECO on the routed database (``flow/eco.tcl``):

- it balances the clock again on the extracted wires before its sizing
  (commit ff61072);
- it sizes without pin swaps (commit b02cade);
- it upsizes every driver with a slew over 1.0 ns on a path within 1.0 ns of
  its clock before its repairs (commit 267ee0e).

Each was tried first on the sixth clean run's routes (runs/eco_trial.rst,
eighth to tenth trials). The commits after 267ee0e change records and docs
only.

The run
-------

``make release`` ran from a fresh clone of main at 9421249 in
``/work/release9``, with ``build/`` on an empty folder and nothing set on
the command line. It ran from 04:14 on 28 December 2026 to the verdict at
08:12 (3 h 58 min), with no stop and no resume. It is the same run as
``make signoff`` with sign-off's ``--release`` in place of ``--record``
(``flow/flow.mk``), into ``build/signoff/release``.

The machine was shared for all of it. The seventh clean ``make signoff`` of
the same commit (runs/seventh_clean_run.rst) started 22 seconds earlier in
its own clone at 8 threads, so two 8-thread runs shared the 15 cores. Both
sign-off runs together ran out of the machine's 48 GB at 07:38: the kernel
stopped the other run's sign-off, and this one went on.

Sign-off's verdict, from the log of ``make release``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS artifact_subtractor: 30 passed; not applicable: frozen, rebuilt, levels, faults

``--release`` judges the same checks as a normal run. It also compares the
run's figures with the committed runs/signoff.csv, which at this commit still
held the sixth clean run's figures (runs/sixth_clean_run.rst): 19 of 19 items
lay within sign-off's bounds. Setup slack, +0.166 ns against the recorded
+0.030 ns, moved by 0.136 ns of the 0.169 ns (2% of the period) that the
record allows. Every own check passed, so ``make release`` exited 0.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   2.1 min
floorplan and grid          0.5 min
global placement            6.0 min
resize, detailed placement  3.1 min
clock tree                  6.7 min
global route                11.6 min
detailed route              45.9 min
ECO (fill-cell step)        53.2 min
fill, merge                 0.6 min
final report                12.8 min
GDS fill, picture, views    8.6 min
sign-off and own checks     86.9 min
==========================  =========

The flow steps took 8,540 s (2 h 22 min) by their logs. The GDS fill, the
layout picture and the hand-off views ran from the final report's end at
06:37 to the manifest at 06:46, by file times. Sign-off then ran for
5,214 s (``signoff_run_s``), to 08:12, with the own checks beside it. Its
routing check ended last, 5,197 s in.

The ECO step took 53 minutes at 8 threads here, against 35 minutes in
release 1.0: its route has 1,208 nets to route again, in three routes.

Same layout as the seventh clean run
------------------------------------

Every database from synthesis to the final one has the same checksum in this
run and in the seventh clean run, but the global route's (``9c3128…`` here,
``59025d…`` there). The two global-route checksums are the two that the sixth
clean run and its stopped first start had given; every later database,
detailed route included, is the same in both runs. The final database's
SHA-256 is ``bb815792…`` and the final netlist's
``a38f3b9231b67ea92bed2bd50a22eeda0e727fe45fe4d5865b9a2c9ab0194b72`` in both.
The SPEF files differ only in their ``*DATE`` line. The GDS files differ
only in the date fields of their headers: a walk over both files' records
found the library header and 214 structure headers different and every other
record equal. The LEF, both netlists, the three SDC and the three Liberty
views of the two runs are equal byte for byte.

Figures
-------

These are the figures of the README's targets table that this run made.

=========================================  ===================================
figure                                     release 1.1
=========================================  ===================================
setup, slow, func and bist                 +0.166 ns (``setup_slack_ns``
                                           0.16605), context tracker
                                           ``stage_select[53]`` to
                                           ``overrun``; 60 of 60 slack items
hold, fast, every mode                     +0.054 ns (``hold_slack_ns``
                                           0.05433)
port budgets                               output setup +1.018 ns at slow,
                                           output hold +0.110 ns at fast
electrical                                 28 of 28 items: no slew, load or
                                           fanout miss
clocks                                     27 of 27 items; worst clock-pin
                                           slew 119.49 ps at typical;
                                           core_clk port registers within
                                           0.151 ns of their mean at slow
routing                                    6 of 6 items, 0 router violations
lvs                                        10 of 10 items
drc                                        3 of 3 items, densities included
antenna                                    1 of 1 item: no net over its ratio
power over the peak window                 105.15 mW (233,842 to 284,390 ns)
static IR drop at that power               0.698% (8.38 mV) on VDD, 0.656%
                                           (7.88 mV) on VSS
crossings, gatesim, structure, equiv,      13, 22, 7, 6, 31, 26, 3 items
sdc, constrained, exceptions               passed
mutants                                    2 of 2 items: 29 of 30 and 17 of
                                           20 caught; the survivors are
                                           listed in the README
goals                                      4 of 4 items
cells (sign-off's figures)                 70,892 placed; synth_cells
                                           100,551; cell area 1.1851 mm2;
                                           wire 7.6766 m
utilization and aspect (own check)         54.36% of the core, 1.799 to 1
global route                               no overflow left (route_check
                                           found no congestion report)
detailed route                             25,699 violations after the
                                           first pass, 0 after the 13th
ECO                                        setup -0.627 ns before its
                                           repairs, +0.166 ns after its
                                           route; hold +0.054 ns; 0
                                           violations after each of its
                                           three routes
die and core                               6,157,696 um2 and 6,045,490 um2
lane cycles per window                     129.14 (bench 8,265 event cycles)
timed endpoints                            63,547; 16 exceptions over 6,916
=========================================  ===================================

Own checks (``make own-checks``, beside sign-off) all passed:

- ``clock_skew`` 0.346 ns of register skew against 0.40 ns (free registers
  0.346 ns, lane 0.262 ns, bank read registers 0.240 ns), and every macro
  leads its read registers by 0.343 to 0.457 ns, inside 0.3 to 0.5 ns;
- ``scan_shift`` 0.72%; ``reset_x``, ``bist_netlist``, ``memory_fault_rtl``
  and ``memory_fault`` pass on the final netlist;
- ``utilization`` 54.36%; ``spare_distance`` 141.6 um;
  ``decap_share`` 87.5%;
- ``clock_slew`` has nothing set to judge; ``topmetal2_spacing`` 0;
  ``waveform_stages`` 2; ``ir_drop_bist`` 1.17% at 77.9 mW; ``pin_order`` 0
  departures over 428 ports.

signoff/pending held one row at this commit, for ``clock_skew``, which the
sixth clean run and release 1.0 had missed. It is a row of the project's own
checks, which sign-off does not judge. Nothing failed under it in this run,
and it is removed after this release.

Every figure above comes from this run's log, its
``build/signoff/release/report.json`` and its own checks' reports.

Manifest
--------

``build/views/manifest.json``, written by ``scripts/views_manifest.py``:

- commit 942124934e4bc2ea74724f1dd8e22e474e0e2995, clean tree;
- variant ``base``;
- database ``6_final.odb``, SHA-256
  bb815792efea69bacde7a398cbcc5d087f69cbbfe26512d351653b4ff6ea081a.

=================================  ===========  ==================================================================
file                               bytes        SHA-256
=================================  ===========  ==================================================================
artifact_subtractor.gds            200,550,538  85ec96c484e5cd0cb48236add3431015508ce722963df004b1f63c45889cd10b
artifact_subtractor.lef            71,271       fc1c496860ce7646a4a858a4e5b8d7afe882f09a998e6add9970406844f09c55
artifact_subtractor.pg.v           24,288,662   eb0e14a1e1b614161f4a8cbe6cfeabfffafbf2023103b6e48e5cc3492e041959
artifact_subtractor.v              9,487,248    25c93ddc171ca991c218409b78979a45ba395d06f1ea0dd5271a91c9f48c7847
artifact_subtractor_bist.sdc       194,557      e6fda26f07e798e80f3a1a0b76b62fc49c189d291d091f4321e9b34f63f8d8b8
artifact_subtractor_fast.spef      78,970,938   85f7d8e0e3a585b7327ad9cef7e24ecbbd29817ba42e279394a7ab02bb154a92
artifact_subtractor_func.sdc       194,557      c91bcbf9863a608925f13a1107079a4c8e3c7d5109524a0a218ae38f88b9c309
artifact_subtractor_func_fast.lib  408,633      a5ea3631e48a0a30e87d64a46366042764c87bd2e9a9ac3b0cbefff44dd61186
artifact_subtractor_func_slow.lib  408,629      18b11b4cc17497b8fca27399b115777a13518a718812cdaa1cc11cb8f6eb5cd7
artifact_subtractor_func_typ.lib   408,628      5ab9b21bce30e104e597e1efb10071beffcd6058ca2b74ac4ca31c904ac4b583
artifact_subtractor_shift.sdc      189,817      9aa4291cbf68e1824bb64ec100cb8111a37cf4d1219daf85c981f7a709d0657a
artifact_subtractor_slow.spef      78,970,938   9786357c15e1bd738e9dbfd842d21e88871d39ecf9c6ab225969b9dcd3d8b56f
artifact_subtractor_typ.spef       78,970,935   50d443712e6d52ca28fdd60634d18577f42d8dadeacb8348248feec537209a45
=================================  ===========  ==================================================================

What the release leaves open
----------------------------

- The cell count is about twice the plan's.
- Four mutants survive sign-off's mutant run.
- TopMetal2 fill needs chip integration's agreement.
- NW.b1 is reported inside back-to-back macros.

These are the open items of the README.
