Thirteenth clean make signoff
=============================

The layout of commit 1b68902, whose timing ECO gives a gate pin that is
still over an antenna ratio after the third route a larger cell of its
function. It is the first layout of release 1.2's RTL that passes sign-off
and every own check together.

The run
-------

``make signoff`` ran from a fresh clone of commit 0d7fa01 in ``/work/run17``
at 21:03 on 30 December 2026, with ``build/`` on an empty folder and nothing
set on the command line, at 8 threads. It built every database up to the
detailed route (SHA-1 1806f95ea7079068…, as in the tenth to twelfth runs)
and was stopped in its ECO at 22:22, once a trial of that commit's ECO had
left the twelfth run's net over its ratio after four of its routes (below). The same clone then moved to
commit 1b68902, which changes only ``flow/eco.tcl`` and ``flow/config.mk``,
and make ran the ECO and every step after it from 22:45. Sign-off started at
00:04 on 31 December and the verdict came at 01:24; no other sign-off ran
beside it.

Flow steps, from ``build/stage_times.txt`` (seconds): synthesis 99,
floorplan 26, placement 557, clock tree 405, global route 788, detailed
route 2,345, ECO 4,016, fill 25, final report 615; 8,876 in all. Sign-off
took 3,994 s and the own checks ended 4,538 s after it started.

The trial before it
-------------------

The ECO of commit 0d7fa01 (five routes, diodes sized for 20% under the limit
from the second repair on) ran on the twelfth run's routed database in
``/work/run18`` from 21:10. Its five routes left 29, 9, 1, 1 and 1 antenna
nets. The one net was ``_031219_``, driven by an inverter and loading two
channel mouth buffers and a buffer; its route runs about 530 um up a macro
channel on Metal2 to ``mouth_buffer_12135083/A`` (sg13g2_buf_4), at a ratio
of 340.52 against 200 after the fifth route. The diode that each repair put
in beside that buffer was joined to the net through Metal3 only, so the
Metal2 island under the gate never held one (the net's wire, decoded from
the database).

The timing ECO
--------------

The sizing, the clock cells and the first routes came out as in the twelfth
run: eight macro delay cells chosen by trial (``FLW-0952``), setup +0.404 ns
after the repairs, 234 new cells, 1,199 changed nets. The routes then went
(``FLW-0990`` and ``FLW-0953`` lines of the step's log):

=====  ============  ==================================================
route  antenna nets  what followed
=====  ============  ==================================================
0      29            diodes
1      9             diodes, 20% under the limit
2      1             ``mouth_buffer_12035082/A`` at 1.23 times its limit
                     takes sg13g2_buf_8
3      1             ``mouth_buffer_12135083/A`` at 1.71 times its limit
                     takes sg13g2_buf_8
4      0
=====  ============  ==================================================

Each route had 0 router violations. The net's route changed with each swap,
so the second mouth buffer on it went over its ratio after the first was
mended; the fifth route was the last that the stage allows. After its routes
the ECO read setup +0.378 ns and hold +0.075 ns, register skew 0.380 ns and
macro leads of 0.348 to 0.462 ns.

The final database's SHA-256 begins 9a86e4a4cc2e8388, the final netlist's
7c7ede74040cb1f7.

Sign-off
--------

From the log of ``make signoff``::

   PASS  antenna      1 of 1 items passed, 605 s
   PASS  slack        60 of 60 items passed, 568 s
   PASS  electrical   28 of 28 items passed, 563 s
   PASS  drc          3 of 3 items passed, 2805 s
   PASS  lvs          10 of 10 items passed, 2759 s
   PASS  routing      6 of 6 items passed, 3977 s
   PASS  mutants      2 of 2 items passed, 3389 s
   SIGNOFF PASS artifact_subtractor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every one of the 29 checks passed. Figures from its report:

- setup +0.378 ns at slow in ``func`` and ``bist``
  (``lanes[0].u_lane.u_residual_buffer.drain_index[1]`` to
  ``residual_word[1]``); hold +0.045 ns at fast in ``shift``
  (``residual_ready`` to ``u_residual_merge.read_pointer[0]``), +0.066 ns at
  fast in ``func``;
- 67,598 placed cells, cell area 1.178 mm2, wire 7.72 m, power 106.35 mW;
- static IR drop 0.657% (7.89 mV) on VDD and 0.588% on VSS;
- lines 98.7%, branches 95.5%, mutants 96.7% and 85% (the same four
  survivors);
- 0 router and 0 DRC violations; bench N = 8,265, W = 129.

The run wrote runs/signoff.csv.

Own checks
----------

Every own check passed (``build/checks/own_checks.log``)::

    8205 core_clk register clock pins, arrival 2.986 to 3.329 ns, mean 3.172 ns, skew 0.343 ns, target at most 0.400 ns
    macro lead 0.321 to 0.431 ns, target 0.300 to 0.500 ns, outside: none
    PASS clock_skew

and ``scan_shift``, ``reset_x``, ``bist_netlist``, ``memory_fault_rtl``,
``memory_fault``, ``utilization`` (54.25%, aspect 1.799), ``spare_distance``
(136.0 um), ``decap_share`` (87.6%), ``clock_slew``, ``topmetal2_spacing``
(0 pairs), ``waveform_stages`` (2), ``pin_order`` (0 departures) and
``ir_drop_bist`` (VDD 1.13%, VSS 0.65%, at most 1.6%).

The picture runs/thirteenth_run_routed.png is this run's final layout.

Left as it is
-------------

- The ECO swaps one gate a route; a net with two exposed gates took two
  routes, and the stage had none to spare. A net that needed a third would
  end the stage with an antenna net left.
- Release 1.2 is not made: ``make release`` needs another run whose figures
  are compared with the runs/signoff.csv that this run wrote.
