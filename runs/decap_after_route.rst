Decap after the last route
==========================

With decap in every free site before detailed routing, the clean run of
commit 37f95c0 spent 145 minutes in its detailed route. The same global
routes, routed again with no decap (``PRE_DETAIL_ROUTE_TCL`` empty, 8
threads), ended at 0 violations after 17 passes in a 33-minute step. The
first passes took 7.5, 6.6 and 5.7 minutes against 38.2, 38.5 and 23.9 with
decap (runs/eco_trial.rst). Most of the router's time went on the decap
cells' Metal1, not on the nets.

Change
------

* Detailed routing runs on rows that hold only the logic (commit caf4087).
* The ECO of the fill-cell step (``flow/eco.tcl``) repairs on the extracted
  routes, places its cells and diodes, and routes the changed nets. When
  antenna nets are left it adds diodes and routes again, twice at most.
* ``flow/decap_routed.tcl`` then fills each gap of the rows with decap_8 and
  decap_4 cells and leaves one empty site next to every cell that the gap
  touches. A via landing near a neighbour's edge could otherwise come within
  Metal1 spacing of the decap cell's inner Metal1, which sits 0.13 um inside
  its outline. The signal routes use no Metal1 elsewhere, since Metal2 is
  the lowest routing layer. The plain fill of the step takes the sites that
  are left.

Trial
-----

We ran the new ECO (working tree of commit caf4087) on the routed database
without decap described above, at 8 threads. Two flow runs and several
placement runs shared the machine, so the times are upper bounds.

===============================  ==============  ==============================
item                             first trial     this trial
===============================  ==============  ==============================
routed database                  with decap      without decap
setup before, slow               -1.990 ns       -1.990 ns
setup after repair (estimate)    n/a             +0.051 ns
new cells                        167             258 (94 shift-hold delays)
antenna nets before the route    171             175
route rounds, violations after   1, 0            3, 0 / 0 / 0
antenna nets after each round    67              68 / 8 / 0
supply shorts after              0               0
decap after the step             249,041 of      201,974 decap cells,
                                 250,106 decap   2.50 mm2
                                 and fill cells
                                 put back
fill-cell step                   80 min          65 min
===============================  ==============  ==============================

The first round routed in about 19 minutes, against 69 with decap in the
rows. Each antenna round took about 15 minutes, since the router's first
passes run again on the whole design.

Before the trial, ``decap_routed.tcl`` was run alone on the routed rows of
the clean run (no ECO). It placed 202,622 decap cells (2.51 mm2) in 5
seconds, and the router's checker (``drt::check_drc``) found no marker in a
400 x 400 um window of the densest logic. Sign-off's routing, drc and lvs
checks read the result in the next full run; they have not read this trial.

Sign-off on the trial
---------------------

The trial's database went through the rest of the flow (fill, final report,
GDS and fill), and ``signoff run --only timing,antenna`` (``-j 3``) read it:

===========================================  ===============================================  ==============================
item                                         first trial                                      this trial
===========================================  ===============================================  ==============================
setup, slow, func                            -0.554 ns, 22 endpoints -0.316 ns, 17 endpoints
output setup, slow                           -0.788 ns                                        -0.808 ns (wave_out_data[70])
recovery, slow, func                         -0.224 ns                                        -0.223 ns, 4 endpoints
recovery, slow, shift                        not listed                                       -0.010 ns (core_rst_n port)
hold, every mode and corner shift -0.026 ns                                                   pass, worst +0.012 ns
slew misses, slow                            13                                               16 (mouth buffer inputs)
load misses, slow                            7                                                6
antenna nets                                 67                                               0
register clock skew, slow                    not read                                         0.965 ns
===========================================  ===============================================  ==============================

The worst setup path is still the capture reader's, and the output miss is
still the waveform port's; both are placement matters, and this trial kept
the clean run's placement.

The recovery miss comes from the ECO itself. On the routed database before
the ECO, with the same extraction, the path from the core reset
synchronizer to the template port's ``update_word`` registers has +0.19 ns
in the flow's constraints and in ``func.sdc`` alike (OpenSTA, slow corner).
After the ECO, ``place28802`` (a size-1 buffer on that reset net) drives 12
pins and 211 fF, and its delay grows from 1.03 to 1.30 ns. The antenna
diodes put on the rerouted reset nets count as load, and the ECO times
nothing after its last route. The reset network's repeaters are size-1
cells with slews of 1.3 to 1.6 ns, which leave no room for that.
