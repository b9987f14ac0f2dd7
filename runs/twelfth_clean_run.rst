Twelfth clean make signoff
==========================

The layout of commit dea1e4d, whose timing ECO tries several cells in front
of a leading macro's clock buffer and keeps the one that brings the lead
nearest 0.42 ns (runs/eleventh_run.rst). This record was written while the
run's sign-off was still running: it gives the ECO's figures, the own checks
and the sign-off items that had ended by 18:38 on 30 December 2026.

The run
-------

``make signoff`` ran from a fresh clone of commit dea1e4d in ``/work/run16``,
with ``build/`` on an empty folder and nothing set on the command line, at 8
threads. A first start from a fresh clone of commit 128a29a at 13:40 reached
the detailed route and was stopped once the eleventh run's own check had
failed; the same clone then moved to commit 443e984, whose ECO stopped on its
first macro (STA-0125), and then to dea1e4d, from which make ran the ECO and
every step after it from 16:23, with the databases up to the detailed route
as the first start built them (SHA-1 1806f95ea7079068…, the tenth and
eleventh runs' too). Sign-off started at 17:41, after the eleventh run's had
ended. ``make ci`` on a fresh clone of commit dea1e4d, with ``CI=true`` and an
empty ``HOME``, passed in 1,795 s beside it.

The ECO step took 63.2 min (3,790 s) and the final report 13.2 min.

The timing ECO
--------------

Eight macros over 0.45 ns took the cell whose trial lead came nearest 0.42
ns, late-derated at slow on the extracted wires (``FLW-0952`` lines of the
log):

==================  ======  ======================  ======
macro               lead    cell                    lead
                    before                          after
==================  ======  ======================  ======
capture bank 0      0.487   sg13g2_buf_2            0.395
capture bank 2      0.596   sg13g2_dlygate4sd1_1    0.418
capture bank 3      0.494   sg13g2_buf_2            0.409
capture bank 5      0.480   sg13g2_buf_2            0.390
template bank 0     0.550   sg13g2_buf_8            0.455
template bank 1     0.488   sg13g2_buf_2            0.394
template bank 2     0.564   sg13g2_buf_8            0.447
template bank 7     0.455   sg13g2_buf_2            0.379
==================  ======  ======================  ======

Setup went from -0.620 ns to +0.404 ns after the sizing and buffering, and
read +0.378 ns after the ECO's routes, hold +0.075 ns, with no slew or load
miss. The ECO added 234 cells and routed 1,199 changed nets. Four routes
left 29, 9, 1 and 1 antenna nets, each with 0 router violations; the stage
stopped there with one net over its ratio. After its routes it read register
skew at 0.380 ns and the leads at 0.348 to 0.462 ns.

The final database's SHA-256 begins eed3200263cf16d8, the final netlist's
844ef7b83394cc40.

Own checks and sign-off so far
------------------------------

Every own check that runs beside sign-off passed, ``clock_skew`` among
them::

    8205 core_clk register clock pins, arrival 2.986 to 3.329 ns, mean 3.172 ns, skew 0.343 ns, target at most 0.400 ns
    macro lead 0.321 to 0.431 ns, target 0.300 to 0.500 ns, outside: none
    PASS clock_skew

The others were ``scan_shift``, ``reset_x``, ``bist_netlist``,
``memory_fault_rtl``, ``memory_fault``, ``utilization``, ``spare_distance``,
``decap_share``, ``clock_slew``, ``topmetal2_spacing``, ``waveform_stages``
and ``pin_order``. ``ir_drop_bist`` runs after sign-off and had not run.

By 18:38 sign-off had passed lock, design, size, structure 7, equiv 6,
placement 3, crossings 13, bench 16, grid 7, lvs 10 and coverage 3, and
failed ``antenna``::

    FAIL  antenna      0 of 1 items passed, 1508 s
            fail nets: 1 nets break an antenna rule: _031219_ on Metal2 at mouth_buffer_12135083/A (ratio 328.76, at most 200.00)

That is the net that the ECO's last route left, so the verdict will be
``SIGNOFF FAIL``. By 19:04 these items had passed as well: macros 7, power
5, parasitics 3, electrical 28, slack 60 (setup and hold met in every mode
and corner), corners 15, clocks 27, constrained 26, exceptions 3, sdc 31,
gatesim 22, ir 2 and rtl 6. Routing, drc, mutants and goals had not ended,
and this record does not give the slack figures.

What follows
------------

Commit e41fdb7 lets the ECO route up to five times and sizes diodes for 20%
under the limit from its second antenna repair on. A trial of that stage on
this run's routed database started at 18:26 in ``/work/run15`` and had not
ended when this record was written.
