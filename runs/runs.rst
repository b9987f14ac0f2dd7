Runs
====

One row per run that decided something. WNS and TNS are setup slack in mode
``func`` at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns of
uncertainty, hold is the worst hold slack over both corners, and area is the
standard-cell area without fill. Placement rows use ideal clocks and estimated
wires, so their hold figures only show where repair after the clock tree will
be needed. Overflow is global-route overflow and DRC the detailed router's
violation count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area
     - record
   * - trial synthesis, one to three lanes
     - 76b559f
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 0.70 / 1.04 / 1.41 mm2
     - trial_synthesis.rst
   * - placement, one lane
     - fdc7835
     - detailed placement
     - -7.647
     - -5,863
     - +0.072
     - not recorded
     - not run
     - 1.02 mm2
     - placement_timing.rst
   * - placement after control pipelining
     - 93b1227
     - detailed placement
     - -2.856
     - -1,029
     - -0.230
     - not recorded
     - not run
     - 1.05 mm2
     - placement_timing.rst
   * - placement after the pending loop fix
     - bd0694e
     - detailed placement
     - -1.341
     - -25.8
     - +0.099
     - not recorded
     - not run
     - 1.04 mm2
     - placement_timing.rst
   * - same, setup repaired at placement
     - bd0694e
     - placement repair
     - -0.030
     - -0.09
     - not read
     - not recorded
     - not run
     - 1.04 mm2
     - placement_timing.rst
   * - ``make ci`` on a clean clone
     - ec12cba
     - placement repair
     - -0.032
     - -0.086
     - +0.099
     - not recorded
     - not run
     - 1.04 mm2
     - placement_timing.rst
   * - clock tree and global route, variant ``route``
     - before da0f001
     - global route, not converged
     - -0.863
     - -27.6
     - -0.173
     - over 16,000 gcells
     - not run
     - 1.18 mm2
     - channel_congestion.rst
   * - sign-off groups on the placed database
     - bd0694e
     - placement repair
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - 1.04 mm2
     - placed_checks.rst
   * - first clock tree and global route, variant ``route``
     - working tree before da0f001
     - global route, not converged
     - -0.863
     - -27.6
     - -0.173
     - 16,798 gcells after 5 passes
     - not run
     - 1.18 mm2
     - channel_congestion.rst
   * - 46% utilization, 144 um channels, variant ``tall``
     - f2d1cf9
     - global route, not converged
     - not read
     - not read
     - not read
     - 2,646 gcells at best
     - not run
     - not read
     - channel_congestion.rst
   * - ``make ci`` on a clean clone
     - cc52f18
     - placement repair
     - -0.053
     - -0.147
     - +0.100
     - not recorded
     - not run
     - 1.04 mm2
     - placement_timing.rst
   * - channel logic in front of its pins, frozen outline, variant ``fence``
     - c7a69e4
     - placement repair
     - +0.009
     - 0.000
     - +0.107
     - not recorded
     - not run
     - 1.02 mm2
     - channel_logic.rst
   * - same, clock tree and global route
     - c7a69e4
     - global route
     - -0.02 (flow SDC, after the tree)
     - -0.05
     - +0.05
     - 3,096 gcells, 218 off the waveform bus
     - not run
     - not read
     - channel_logic.rst
   * - ``make ci`` on a clean clone
     - c7a69e4
     - placement repair
     - +0.009
     - 0.000
     - +0.107
     - not recorded
     - not run
     - 1.02 mm2
     - rtl_freeze.rst
   * - global route with Metal5 over the macros counted, variant ``fence``
     - 4ce969d
     - detailed route, stopped in pass 14
     - not read
     - not read
     - not read
     - 417 tracks, one gcell off the waveform bus
     - 483 after 12 passes
     - not read
     - detailed_route.rst
   * - port buffers in pin order, variant ``waveorder``
     - c44cc64
     - detailed route, stopped in pass 11
     - +0.01 (flow SDC, after the tree)
     - not read
     - +0.05
     - 439 tracks, none off the waveform bus
     - 755 after 10 passes
     - not read
     - detailed_route.rst
   * - ``make ci`` on a clean clone
     - b5b27ee
     - placement repair
     - +0.058
     - 0.000
     - +0.105
     - not recorded
     - not run
     - 1.02 mm2
     - this table
   * - ``make signoff``, variant ``waveorder``, five router passes
     - b5b27ee
     - sign-off, SIGNOFF FAIL
     - -2.033
     - -314.6
     - -0.088 in func, -2.526 in shift
     - 439 tracks
     - 930
     - 1.147 mm2
     - first_signoff.rst
   * - waveform bus alone, the router's guides against one Metal5 row per bit
     - 2acd64f
     - detailed route of the 258 bus nets only
     - not timed
     - not timed
     - not timed
     - not read
     - 748 after 11 passes; 0 after 4
     - not read
     - track_plan.rst
   * - ``make signoff`` from a clean checkout, variant ``base``
     - 37f95c0
     - sign-off, SIGNOFF FAIL (its sign-off step run a second time, after a session stop)
     - -1.989
     - -229
     - -0.197 in func, -0.248 in shift
     - 0
     - 1 after 21 passes
     - 1.153 mm2
     - release_run.rst
   * - Metal5 capacitance fitted to the extraction, variant ``rcfit``
     - bd1e6d4
     - global route, from the clean run's clock tree
     - -0.503 (global-route estimate)
     - -3.2
     - +0.053
     - 0
     - not run
     - not read
     - rc_correlation.rst
   * - timing ECO on the clean run's routed database, ``flow/eco.tcl``
     - fedff3e
     - ECO route; sign-off of timing and antennas only
     - -0.554
     - -3.3
     - +0.100 in the flow SDC; shift -0.026 at sign-off
     - not read
     - 0 after 7 passes
     - not read
     - eco_trial.rst
   * - floorplan and placement from the pin order file
     - 464ee8b
     - placement repair
     - +0.058
     - 0.000
     - +0.105
     - not recorded
     - not run
     - 1.02 mm2
     - pin_order.rst
   * - waveform port buffers and registers in track order
     - 771e6a7
     - global route
     - +0.001 (global-route estimate); placed +0.037, waveform outputs +2.673
     - 0
     - +0.050
     - 0
     - not run
     - 1.027 mm2 placed
     - waveform_ports.rst
   * - placement of commit cb70b01 through the tree and global route, variant ``before``
     - 0f8119b
     - global route, stopped in the antenna step
     - -0.503 (global-route estimate, fitted Metal5)
     - -3.2
     - +0.053
     - 0
     - not run
     - 1.02 mm2 at placement
     - capture_reader.rst
   * - read words between the columns on one row, capture reader and template port
     - working tree before 075e6ef
     - global route, stopped in the antenna step
     - +0.006 (global-route estimate, fitted Metal5)
     - 0
     - -0.027
     - 391
     - not run
     - 1.03 mm2 at placement
     - capture_reader.rst
   * - same, each bit at its own height
     - 075e6ef
     - clock tree; global route stopped
     - +0.005 (flow SDC, after the tree)
     - 0
     - +0.050
     - not run
     - not run
     - 1.03 mm2 at placement
     - capture_reader.rst
   * - same, capture reader alone
     - 0f8119b
     - global route
     - +0.008 (global-route estimate, fitted Metal5)
     - 0
     - +0.050
     - 0
     - not run
     - 1.03 mm2 at placement
     - capture_reader.rst
   * - clock tree from the fitted wire model, flow as before
     - e979004
     - clock tree
     - 0.00 (flow SDC, after the tree)
     - 0.00
     - +0.05 (flow SDC, after the tree)
     - not run
     - not run
     - 1.160 mm2
     - clock_tree.rst
   * - clock gates balanced and macro leads trimmed
     - 71b5c88
     - clock tree
     - 0.00 (flow SDC, after the tree)
     - 0.00
     - +0.03 (flow SDC, after the tree)
     - not run
     - not run
     - 1.158 mm2
     - clock_tree.rst
   * - timing ECO with decap after the route, on the first clean run's routes made without decap
     - caf4087 (working tree)
     - ECO route and fill; sign-off of timing and antennas only
     - -0.316
     - -2.1 (17 endpoints)
     - +0.012 (shift, fast)
     - not read
     - 0 after three route rounds
     - not read
     - decap_after_route.rst
   * - clean ``make signoff``, fitted wire model and decap after the route
     - 36ffffd
     - global route, stopped by GRT-0232 in the antenna repair
     - not reached
     - not reached
     - not reached
     - 26
     - not run
     - not read
     - second_clean_run.rst
   * - clean ``make signoff``, with the waveform port placement
     - 5277273
     - clock tree, stopped by RSZ-3009 in hold repair
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not read
     - second_clean_run.rst
   * - clean ``make signoff``, waveform port nets held during repair
     - 4002c25
     - filled database; sign-off's timing check only when landed
     - -2.112 (sign-off; -0.168 on the routed wires before the ECO)
     - -208.4
     - -0.061 (shift, fast)
     - 0
     - 0 after 17 passes; 0 after the ECO's two rounds
     - not read
     - second_clean_run.rst
   * - ECO trial: new nets estimated, a second round, on the second clean run's routes
     - 23776ff (ECO of)
     - ECO, two rounds
     - -0.013 (flow SDC, after the second route)
     - -0.013
     - +0.093
     - not run
     - 0
     - not read
     - eco_trial.rst
   * - clean ``make signoff``, chain ends on free-tree flops, ECO in two rounds
     - 23776ff
     - verdict: SIGNOFF FAIL (23 passed; lvs, parasitics failed on 36 opens)
     - -0.425 (sign-off)
     - -11.45
     - +0.099
     - 0
     - 0 after 19 passes; 0 after each ECO route
     - 1.182 mm2
     - third_clean_run.rst
   * - ECO trial: sizing on the extracted wires, scaled estimates, one round, on the third clean run's routes
     - e7b2e1e (ECO of; antenna margin since dropped)
     - ECO round 0; sign-off of timing and parasitics only
     - -0.091 (sign-off)
     - -0.564
     - +0.042 (flow SDC)
     - not run
     - 0
     - not read
     - eco_trial.rst
   * - ECO trial: setup repairs aimed 0.3 ns above the clock, on the third clean run's routes
     - 6230781 (ECO margin of; ECO of e7b2e1e)
     - ECO round 0 to decap; sign-off of timing, parasitics, electrical and antennas only
     - +0.140 (sign-off)
     - 0
     - +0.044 (sign-off, fast)
     - not run
     - 0
     - not read
     - eco_trial.rst
   * - clock branches split at the channel mouths hung from earlier tree points, on the fourth clean run's tree
     - 869db46 (trials 2de6722 and 09dc1df on branch clock-mouths)
     - global route (``do-5_1_grt``, 5 threads)
     - +0.01 (flow, after repair)
     - 0
     - +0.05 (flow)
     - 0
     - not run
     - not read
     - clock_tree.rst
   * - clean ``make signoff``, one-round ECO with a 0.3 ns margin, scan port buffers, spare flop clocks (resumed once from the ECO)
     - 87063aa (ECO of b6cc212)
     - sign-off without a verdict when landed: 21 passed; antenna, electrical, lvs failed; drc, routing, ir, mutants, goals, record not ended
     - +0.024 (sign-off)
     - 0
     - +0.036
     - 0
     - 7 after 20 passes; one short left after the ECO's four routes
     - not read
     - fourth_clean_run.rst
   * - ECO trial: diode nets near their load limit upsized, setup repairs aimed 0.4 ns above the clock, on the fourth clean run's routes
     - f878e90 (ECO of)
     - ECO round 0 to decap (4 threads); sign-off not run
     - +0.087 (flow, extracted)
     - 0
     - +0.054 (flow)
     - not run
     - 8 (the fourth run's short, kept)
     - not read
     - eco_trial.rst
   * - clean ``make signoff``, Metal5 over the macros taken off the rows that macro edges cut, spare clock buffers halfway, diode-net upsizing
     - b304ddd
     - verdict: SIGNOFF FAIL (28 passed; electrical failed on one load, 301.2 fF for 300)
     - +0.198 (sign-off)
     - 0
     - +0.037
     - 0
     - 0 after 12 passes; 0 after each ECO route
     - 1.184 mm2
     - fifth_clean_run.rst
   * - ECO trial: drivers above 80% of their load limit upsized before the repairs, on the fifth clean run's routes
     - 40e3c97 (ECO of)
     - ECO round 0 to decap (6 threads); sign-off not run
     - +0.150 (flow, extracted)
     - 0
     - +0.077 (flow)
     - not run
     - 0 after each ECO route
     - not read
     - eco_trial.rst
   * - clean ``make signoff``, mouth buffers hung one by one and clock gates balanced again at global route, ECO near-limit upsizing
     - 40e3c97
     - verdict: SIGNOFF PASS (29 passed); own check clock_skew failed (0.401 ns, three macro leads over 0.5 ns)
     - +0.030 (sign-off)
     - 0
     - +0.060
     - 0
     - 0 after 13 passes; 0 after each ECO route
     - 1.183 mm2
     - sixth_clean_run.rst
   * - release 1.0: ``make release`` (sign-off with ``--release``) from a fresh clone
     - 0ade47a
     - verdict: SIGNOFF PASS (30 passed, record 19 of 19 equal to the sixth run's); own check clock_skew failed (0.401 ns), as in the sixth run; every database to fill has the sixth run's checksum
     - +0.030 (sign-off)
     - 0
     - +0.060
     - 0
     - 0 after 13 passes; 0 after each ECO route
     - 1.183 mm2
     - release_1.0.rst
   * - ECO trial: clock balanced again on the extracted wires, on the sixth clean run's routes
     - ff61072 (ECO of)
     - ECO round 0 to decap and finish (6 threads); own check clock_skew 0.345 ns, leads 0.338 to 0.459 ns; sign-off not run
     - -0.002 (flow, extracted)
     - 0
     - +0.056 (flow)
     - not run
     - 0 after each ECO route
     - not read
     - eco_trial.rst
   * - ECO trial: sizing without pin swaps, on the sixth clean run's routes
     - b02cade (ECO of)
     - ECO round 0 to decap (6 threads); own check clock_skew 0.344 ns; sign-off not run
     - +0.031 (flow, extracted)
     - 0
     - +0.060 (flow)
     - not run
     - 0 after each ECO route
     - not read
     - eco_trial.rst
   * - ECO trial: slow edges upsized before the repairs, on the sixth clean run's routes
     - 267ee0e (ECO of)
     - ECO round 0 to finish (6 threads); own check clock_skew 0.346 ns, leads 0.343 to 0.457 ns; sign-off --only slack, electrical, clocks, antenna, parasitics: 5 passed
     - +0.166 (sign-off)
     - 0
     - +0.054
     - 0
     - 0 after each ECO route
     - not read
     - eco_trial.rst
   * - release 1.1: ``make release`` (sign-off with ``--release``) from a fresh clone, beside the seventh clean run
     - 9421249
     - verdict: SIGNOFF PASS (30 passed, record 19 of 19 within bounds of the sixth run's); every own check passed, clock_skew 0.346 ns with leads 0.343 to 0.457 ns
     - +0.166 (sign-off)
     - 0
     - +0.054
     - 0
     - 0 after 13 passes; 0 after each of three ECO routes
     - 1.185 mm2
     - release_1.1.rst
   * - seventh clean ``make signoff`` from a fresh clone, beside release 1.1
     - 9421249
     - flow to views and every own check (all passed); sign-off stopped by the kernel out of memory at 3,161 s; run again alone on the same layout: SIGNOFF PASS (29 passed), 17 figures written to runs/signoff.csv
     - +0.166 (sign-off)
     - 0
     - +0.054
     - 0
     - 0 after 13 passes; 0 after each of three ECO routes
     - 1.185 mm2
     - seventh_clean_run.rst
   * - functional ECO 1, first ``make signoff`` in the working checkout (release 1.1 rebuilt from an empty build, then the metal ECO)
     - ece2b85
     - verdict: SIGNOFF FAIL (29 passed; failed: antenna, one net that the ECO's route moved); frozen 10 of 10, cells added, removed and moved 0, nets rerouted 22; every own check passed
     - +0.166 (sign-off)
     - 0
     - +0.054
     - not run (incremental route of 19 nets)
     - 0 after four passes
     - 1.185 mm2
     - functional_eco_1.rst
   * - eighth clean ``make signoff`` from a fresh clone, first layout of release 1.2's RTL
     - ebd555a (flow), 56fc027 (sign-off)
     - flow to views; sign-off stopped without a verdict after 4,368 s, every item printed passing but crossings (11 of 13, configuration fixed since); own check utilization 55.30% over its band, every other own check passed
     - +0.286 (ECO, flow SDC)
     - 0
     - +0.056 (ECO)
     - 0
     - 0 after the last pass; 0 after each of three ECO routes
     - 1.242 mm2
     - eighth_clean_run.rst
   * - ninth clean ``make signoff`` from a fresh clone, with tie sharing
     - 8e807fc
     - verdict: SIGNOFF FAIL (27 passed; failed: slack, electrical, both from the timing ECO); own check utilization 54.23%, every own check passed
     - -0.454 (sign-off)
     - -1.456
     - +0.043 (sign-off)
     - 0
     - 0 after the last pass; 0 after each of four ECO routes
     - 1.177 mm2
     - ninth_clean_run.rst
   * - tenth clean ``make signoff`` from a fresh clone, with the mended timing ECO
     - 168e67a
     - verdict: SIGNOFF PASS (29 passed); own check clock_skew failed (capture bank 0 macro lead 0.506 ns, at most 0.5), every other own check passed
     - +0.284 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 after the last pass; 0 after each of three ECO routes
     - 1.178 mm2
     - tenth_clean_run.rst
   * - eleventh ``make signoff``, from the timing ECO on the tenth run's routes
     - 128a29a
     - verdict: SIGNOFF PASS (29 passed); own check clock_skew failed (template bank 1 macro lead 0.292 ns, at least 0.3), every other own check passed
     - +0.233 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 after the last pass; 0 after each of four ECO routes
     - 1.178 mm2
     - eleventh_run.rst
   * - twelfth clean ``make signoff`` from a fresh clone, leads by trial
     - dea1e4d
     - own checks passed, clock_skew among them (leads 0.321 to 0.431 ns); sign-off failed antenna (one net the ECO left), the rest not ended when recorded
     - +0.378 (ECO)
     - 0 (ECO)
     - +0.075 (ECO)
     - 0
     - 0 after the last pass; 0 after each of four ECO routes, one antenna net left
     - not read
     - twelfth_clean_run.rst
   * - thirteenth clean ``make signoff`` from a fresh clone, antenna gates upsized
     - 1b68902
     - verdict: SIGNOFF PASS (29 passed); every own check passed (clock_skew: leads 0.321 to 0.431 ns, register skew 0.343 ns)
     - +0.378 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 after the last pass; 0 after each of five ECO routes, no antenna net left
     - 1.178 mm2
     - thirteenth_clean_run.rst
   * - release 1.2: ``make release`` (sign-off with ``--release``) from a fresh clone
     - dabe926
     - verdict: SIGNOFF PASS (30 passed, record 19 of 19 with every figure equal to the thirteenth run's); every own check passed; final database as in the thirteenth run
     - +0.378 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 after the 17th pass; 0 after each of five ECO routes, no antenna net left
     - 1.178 mm2
     - release_1.2.rst
   * - bench at two and three lanes, local Verilator builds
     - aaafa3a
     - bench only: 11 of 11 runs pass at two and at three lanes; the resets run passes seeds 2 to 25 at one and three lanes
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not built
     - bench_lane_counts.rst
