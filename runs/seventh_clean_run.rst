Seventh clean make signoff
==========================

Commit 9421249 changed these in the flow since the sixth clean run (commit
40e3c97, runs/sixth_clean_run.rst), all in the timing ECO on the routed
database (``flow/eco.tcl``); the other commits between them change records
and docs:

- before its sizing, the ECO balances the clock again on the extracted
  wires: a delay cell in front of the clock buffer of each macro that leads
  its read registers by more than ``ECO_LEAD_MOST`` (0.5 ns on late
  arrivals), and one at the clock pin of each register before the densest
  ``ECO_SKEW_WINDOW`` (0.38 ns) of register arrivals (commit ff61072);
- the sizing on the extracted wires swaps no pins (commit b02cade);
- every driver with a slew over ``ECO_SLEW_MOST`` (1.0 ns) on a path within
  ``ECO_SLEW_SLACK`` (1.0 ns) of its clock takes the next drive strength
  before the repairs (commit 267ee0e).

Each was tried first on the sixth clean run's routes (runs/eco_trial.rst,
eighth to tenth trials).

The run
-------

``make signoff`` ran from a fresh clone of main at 9421249 in
``/work/release8``, with ``build/`` on an empty folder and nothing set on
the command line, from 04:14 on 28 December 2026. ``make release`` of the
same commit (release 1.1, runs/release_1.1.rst) started 22 seconds later in
a clone of its own, so two 8-thread runs shared the 15 cores throughout.

- The flow steps ended with the final report at 06:37, and the views at
  06:46. Sign-off and the own checks then started side by side.
- Every own check passed; they ended at 07:22.
- At 07:38, 3,161 s into sign-off, the kernel ran out of memory and stopped
  this run's sign-off process (11.6 GB resident), with the release run's
  sign-off beside it. ``make signoff`` ended with an error and
  no verdict. The release run's sign-off went on and passed.
- ``make signoff`` was then run again in the same checkout at 08:12, alone
  on the machine, with nothing set on the command line. Every flow step was
  up to date, but the GDS merge and its fill ran again from the same DEF
  (1.5 min). The views, sign-off and the own checks ran again on the same
  database.

The run is therefore not one uninterrupted run: its flow ran once from a
fresh clone, and its sign-off ran to a verdict in a second start. Release
1.1 is the uninterrupted run of the same commit, with the same final
database.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt`` of the first start),
8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   2.1 min
floorplan and grid          0.5 min
global placement            6.1 min
resize, detailed placement  3.1 min
clock tree                  6.9 min
global route                11.7 min
detailed route              45.7 min
ECO (fill-cell step)        53.1 min
fill, merge                 0.6 min
final report                13.1 min
==========================  =========

The flow steps took 8,565 s (2 h 23 min) by their logs. In the second start
the GDS merge, fill, picture and views ran from 08:12 to the manifest at
08:19, by file times, and sign-off then ran for 4,825 s (80.4 min,
``signoff_run_s``) to its verdict at 09:39, with the own checks beside it.
Its drc check ended last, 4,806 s in. From the first start to that verdict
took 5 h 25 min of clock time, of which the first sign-off's 53 minutes and
the 34 minutes until the second start were lost to the memory stop.

Same layout as release 1.1
--------------------------

Every database from synthesis to the final one has the same checksum in this
run and in release 1.1, but the global route's (``59025d…`` here, the sixth
run's, against ``9c3128…`` there); the detailed route's and every later
database are equal. The final database's SHA-256 is ``bb815792…`` and the
final netlist's ``a38f3b92…`` in both. The SPEF views differ only in their
``*DATE`` line, and the GDS only in the date fields of its headers; the other
views are equal byte for byte.

ECO
---

``5_3_eco.txt``, flow SDC, both corners; the figures are the same as in the
tenth ECO trial on the sixth run's routes and in release 1.1:

=================================  ==================
figure                             round 0
=================================  ==================
setup before                       -0.627 ns
drivers upsized near load limit    43
drivers upsized on slow edges      123
clock, before (late arrivals)      register skew 0.442 ns, leads
                                   0.413 to 0.592 ns
macro clock delay cells            5
register clock delay cells         3
setup after sizing (extracted)     +0.292 ns
setup, repairs' own view           +0.366 ns
shift-mode hold delay cells        76
new cells                          203
nets that took diodes              162
nets rerouted                      1,208
routes (violations, antennas)      (0, 28), (0, 6), (0, 0)
setup after the route, extracted   +0.166 ns
hold after the route               +0.054 ns
slew, load misses after            0, 0
clock after the route (late)       register skew 0.385 ns, leads
                                   0.371 to 0.492 ns
shift-mode hold misses after       0
=================================  ==================

The route gave up 0.20 ns of the repairs' view (sixth run: 0.32 ns). The
decap step placed 199,764 cells (2.47 mm2).

Sign-off
--------

``signoff run`` (``-j 8 --record``) of the second start, from the log of
``make signoff``::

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
slack           pass, 60 of 60 items: setup +0.166 ns at slow in func and
                bist (``u_context_tracker.stage_select[53]`` to
                ``overrun``); hold +0.054 ns at fast in every mode
clocks          pass, 27 of 27 items; worst clock-pin slew 119.49 ps at
                typical (at most 150 ps)
parasitics      pass, 3 of 3 items
electrical      pass, 28 of 28 items: no slew, load or fanout miss
antenna         pass: no net over its ratio
routing         pass, 6 of 6 items, 0 router violations
lvs             pass, 10 of 10 items
drc             pass, 3 of 3 items, 0 violations
power, ir       pass: 105.15 mW over the workload's peak window (233,842 to
                284,390 ns); static drop 0.698% (8.38 mV) on VDD
goals           pass, 4 of 4 items
record          N/A: 17 figures written to runs/signoff.csv, not compared
==============  ==============================================================

Placed cells 70,892 (sign-off's ``placed_cells``), cell area 1.1851 mm2,
utilization 54.36%, wire 7.677 m. runs/signoff.csv now holds these 17
figures.

Own checks
----------

Every own check passed in the first start, and again in the second:

- ``clock_skew`` 0.346 ns against 0.40 ns: free registers 0.346 ns, lane
  0.262 ns, bank read registers 0.240 ns; macro leads 0.343 to 0.457 ns,
  inside 0.3 to 0.5 ns (capture banks 0.387 to 0.457 ns, template banks
  0.343 to 0.447 ns);
- ``scan_shift`` 0.72%; ``reset_x``, ``bist_netlist``, ``memory_fault_rtl``
  and ``memory_fault`` pass on the final netlist, whose SHA-256 is
  a38f3b9231b67ea92bed2bd50a22eeda0e727fe45fe4d5865b9a2c9ab0194b72;
- ``utilization`` 54.36% (aspect 1.799); ``spare_distance`` 141.6 um;
  ``decap_share`` 87.5%;
- ``clock_slew`` has nothing set; ``topmetal2_spacing`` 0;
  ``waveform_stages`` 2; ``ir_drop_bist`` 1.17%; ``pin_order`` 0.

signoff/pending's ``clock_skew`` row is removed after this run.

What is left
------------

- Two full runs side by side need more memory than the machine has once both
  reach sign-off: the memory sampled during the second start, with this run
  alone, peaked at 27.1 GB used (09:01, during its lvs and ir checks), and
  the stopped process alone held 11.6 GB.
- The cell count, the four surviving mutants, TopMetal2 fill and NW.b1, as
  in the README.
