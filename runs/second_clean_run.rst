Second clean make signoff
=========================

After the first clean run (commit 37f95c0, runs/release_run.rst), the flow
changed in four ways: decap goes in after the last route, the fitted wire
model is read from the floorplan on, the ECO repairs antennas in rounds,
and the waveform port buffers and registers stand in track order at the
macro columns. ``make signoff`` was started three times from a fresh clone
of main, with nothing set on the command line, in ``/work/release`` with
``build/`` on an empty folder. Two other flow runs and a ``make ci`` shared
the machine during most of each, so the stage times are upper bounds.

Attempts
--------

============  ==============================  =====================================
commit        ended                           cause
============  ==============================  =====================================
36ffffd       global route, after 48 minutes  GRT-0232 in the flow's antenna repair
5277273       clock tree, after 20 minutes    RSZ-3009 in hold repair
4002c25       see below
============  ==============================  =====================================

At 36ffffd the global route left 26 tracks of overflow at the west column's
channel mouth (x 684 to 806 um, y 713 to 806 um), the first since the bus
left global routing. The flow's antenna repair routes its diodes' nets
incrementally and stops on any overflow (GRT-0232). ``repair_antennas`` now
gets ``-allow_congestion``, as every ``global_route`` call of the stage does.

At 5277273 the port buffers of the waveform bus are dont_touch from
placement on. Hold repair after the tree walked past such a buffer to the
``wave_in_data[0]`` port and stopped (``insert_buffer failed on drvr_pin
'wave_in_data[0]'``). The bus's port nets are now held as well while the
tree's and the global route's repairs run. On that run's placement the
clock-tree step then completed with 193 hold buffers, setup 0.00 ns and
hold +0.05 ns in the flow's constraints. The clock-tree database of the
third attempt is identical to that test's (same SHA-1).

Stage times
-----------

Flow steps from their logs (``genElapsedTime.py``), at 8 threads:

==================================  =========  =========  =========
step                                36ffffd    5277273    4002c25
==================================  =========  =========  =========
synthesis                           1.9 min    1.7 min    1.9 min
floorplan and grid                  0.4 min    0.4 min    0.4 min
global placement                    14.5 min   7.3 min    5.7 min
resize, detailed placement 5.3 min             3.7 min    2.9 min
clock tree                          8.0 min    6.4 min    5.7 min
global route                        17.6 min              11.8 min
detailed route                                            43.5 min
ECO (fill-cell step)                                      33.5 min
fill and finish                                           0.4 min
==================================  =========  =========  =========

The third attempt reached the filled database in 1 h 46 min, against
3 h 20 min for the clean run of commit 37f95c0 to its routed database alone.
Its detailed route ran 17 passes to 0 violations with no decap in the rows,
while a ``make ci`` and a test flow shared the machine.

Global route and ECO of the third attempt
-----------------------------------------

The global route ended with no overflow, repaired setup from -0.513 to
+0.001 ns on the fitted wire model, and left 2 antenna nets after the flow's
repair (diodes 332, 17 and 2 in its three rounds). These figures come from a
test run of the same clock-tree database, whose global-route database has the
same SHA-1 as the clean run's.

The ECO (``REPORTS_DIR/5_3_eco.txt``) read the extracted routes as follows,
against its trial on the clean run's routes without decap
(runs/decap_after_route.rst), which used the platform's wire model:

=================================  ==============  ===============
ECO figure, flow SDC, extracted    trial           4002c25
=================================  ==============  ===============
setup before repair                -1.990 ns       -0.168 ns
TNS before repair                  -232.4 ns       -1.2 ns
slew and load misses before        92 and 83       11 and 3
hold before repair                 -0.202 ns       +0.016 ns
shift-mode hold endpoints          120             73
setup and hold after repair        +0.051, +0.100  +0.054, +0.100
new cells                          258             180
antenna nets before its route      175             125
route rounds, violations           3, 0            2, 0
antenna nets after                 0               0
decap after the route              2.50 mm2        2.48 mm2
                                                   (200,266 cells)
=================================  ==============  ===============

So the fitted wire model took most of the miss out before routing: the
routed design needed 180 new cells instead of 258, and setup on the
extracted wires was within 0.17 ns before the ECO touched it.

Sign-off's timing on the third attempt
--------------------------------------

``signoff run --only timing`` (``-j 3``) read the filled database
(``6_1_fill.odb``, the same cells and wires as ``6_final.odb``) while the
flow wrote its final report:

=============================  =============================================
item                           result
=============================  =============================================
setup, slow, func and bist     -2.112 ns, 196 of 18,309 endpoints, TNS
                               -208.4 ns, worst ``capture_banks[1]``'s
                               ``return_valid`` to the capture reader
hold                           met in func and bist; shift -0.027 ns at
                               typical and -0.061 ns at fast, the BIST start
                               toggle into its synchronizer (1 endpoint)
recovery, slow, func           met, worst +1.81 ns
load misses                    3 at slow (``fanout35203`` 352 fF,
                               ``wire35188`` 347 fF), 2 at typical
port buffers                   7 scan ports without one
=============================  =============================================

The setup miss is the ECO's own. ``fanout35203``, ``fanout35199`` to
``fanout35202`` and ``wire35188`` are not in the routed database before the
ECO: its slew, load and fanout repair put in size-1 buffers on the capture
banks' ``return_valid`` fanout, and ``fanout35203`` now drives 352 fF with a
2.2 ns slew. The ECO judges its repairs on the extracted SPEF of the routed
database, and a net that a repair makes or changes has no parasitics there,
so it looks like an ideal wire. The ECO read +0.054 ns after its repair; the
routed result is -2.112 ns. Before the ECO, on the extraction of the routed
database, the flow's constraints gave -0.168 ns.

The next change to the ECO is to judge new and changed nets on estimated
wires (the fitted model on their global routes) rather than on no wire, and
to time the design again after its last route. The seven scan ports lost
their port buffers to the buffer removal of the setup repairs at placement,
the tree and the global route, which commit 3edba19 turns off.

Sign-off and own checks of the third attempt
--------------------------------------------

``make signoff`` went on to the GDS, fill and views, and started sign-off
and the own checks side by side 2 h 8 min after its start. The flow's steps
took 2 h 1 min by their logs (``build/stage_times.txt``), with the final
report at 15 minutes. What had ended when the work was landed, 49 minutes
into sign-off:

==========================  ====================================================
check                       result
==========================  ====================================================
lock, design, size,         pass
structure, bench,
crossings, equiv,
placement, parasitics,
coverage, corners,
exceptions, constrained,
sdc, grid, power, macros
antenna                     every net passes; the item failed only on its
                            pending row, which is now removed
lvs                         every item passes, decap after the route
                            included; as with antenna, only the stale pending
                            row failed, and it is removed
slack, electrical           open, as in sign-off's timing check above
clocks                      fail: port skew of ``core_clk`` 0.606 ns at slow
                            for 0.5 ns, ``capture_banks[0].u_bank.read_data[0]``
                            at 3.718 ns against a mean of 3.112 ns
power                       103.47 mW over the workload's peak window
==========================  ====================================================

routing, drc, ir, mutants, gatesim and rtl had not ended, so this run has
no verdict.

=====================  ================================  =======
own check              figure                            result
=====================  ================================  =======
scan_shift             spread 0.72%                      pass
reset_x                0                                 pass
bist_netlist           0 (status 0x4000)                 pass
memory_fault_rtl       0                                 pass
memory_fault           0                                 pass
utilization            54.20%, aspect 1.799              pass
spare_distance         140.1 um                          pass
decap_share            87.5%                             pass
clock_slew             no limit set                      pass
topmetal2_spacing      0                                 pass
waveform_stages        2                                 pass
ir_drop_bist           1.16%                             pass
pin_order              0                                 pass
clock_skew             0.866 ns, leads 0.162 to 0.630    fail
=====================  ================================  =======

The netlist that the scan, BIST and fault checks simulated has SHA-256
405983fb8646ef924dc347541826ae7d5724f8d92b951a74cf364f91af7017c5.

Correction
----------

The third clean run (runs/third_clean_run.rst) found the cause of the scan
ports without a buffer: the flow buffers its ports at the start of global
placement and the chains are stitched after it. The buffer removal of the
repairs, named above, was not the cause; turning it off (commit 3edba19)
left six such ports.
