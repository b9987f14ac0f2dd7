Eleventh make signoff, from the timing ECO
==========================================

The tenth clean run's layout (runs/tenth_clean_run.rst) passed sign-off and
failed the own check ``clock_skew`` on one macro lead. Commit 128a29a lowers
the timing ECO's macro lead limit, ``ECO_LEAD_MOST``, from 0.5 to 0.45 ns.
This run made that layout again from the ECO on.

The run
-------

``make signoff`` ran in ``/work/run15``, the tenth run's clone, after the
clone was moved to commit 128a29a, from 13:39 on 30 December 2026 at 8
threads. Of the flow's inputs only ``flow/config.mk`` and ``flow/eco.tcl``
differ from commit 168e67a, and only the ECO reads what changed, so make ran
the ECO (ORFS's fill-cell step), the route's last step, finish, merge, fill,
picture, views and sign-off, and kept the tenth run's databases up to the
detailed route. A fresh clone of the same commit, started beside it in
``/work/run16``, reached the same detailed-route database (SHA-1
1806f95ea7079068…) before it was stopped. ``make ci`` on a fresh clone of
commit 6c4cffe (records only after 128a29a), with ``CI=true`` and an empty
``HOME``, passed in 1,733 s beside it.

The ECO step took 67.6 min (4,057 s, beside the other clone's flow and the
CI run), the final report 11.8 min, and sign-off 4,854 s, with the own
checks beside it.

The timing ECO
--------------

The stage now logs each macro's lead. On the extracted routes, before its
changes, the leads read 0.358 to 0.596 ns (late-derated arrivals at slow);
capture bank 0 read 0.487 ns. Seven macros over 0.45 ns took a delay cell
(capture banks 0, 2, 3 and 5, template banks 0, 1 and 2), each chosen from
a fixed delay per cell towards 0.4 ns. Setup and hold on the flow SDC:

==============================  ========  =======  =======  =====
point                           setup     TNS      hold     slew
                                (ns)      (ns)     (ns)     misses
==============================  ========  =======  =======  =====
before                          -0.620    -5.944   +0.037   1
after sizing and buffering      +0.404    0        +0.037   0
after the repairs on estimates  +0.404    0        +0.100   0
after the ECO's routes          +0.233    0        +0.073   0
==============================  ========  =======  =======  =====

The ECO added 233 cells and routed 1,197 changed nets; the antenna nets went
from 25 to 4, 1 and 0 over four routes, each with 0 router violations. After
its routes the stage read register skew at 0.382 ns and the leads at 0.319
(template bank 1) to 0.480 ns (template bank 2).

The final database's SHA-256 begins 03af3c3ee90b73b2, the final netlist's
dd6ade76a9f5a63a.

Sign-off and own checks
-----------------------

Every own check but one passed: ``utilization`` 54.25% (aspect 1.799),
``spare_distance`` 136.0 um, ``decap_share`` 87.6%, ``scan_shift`` (spread
0.10%), ``reset_x``, ``bist_netlist``, ``memory_fault``,
``memory_fault_rtl``, ``pin_order`` (0 departures), ``clock_slew`` (no
transition set), ``topmetal2_spacing`` (0 pairs), ``waveform_stages`` (2
stages) and, after sign-off, ``ir_drop_bist`` at 1.12%. ``clock_skew``
failed at the other end of the band::

    8205 core_clk register clock pins, arrival 2.984 to 3.329 ns, mean 3.172 ns, skew 0.344 ns, target at most 0.400 ns
    template_banks[1]: A_CLK 2.894 ns (19 repeaters, 1 mouth buffers), 64 read registers at 3.186 ns, lead 0.292 ns
    macro lead 0.292 to 0.439 ns, target 0.300 to 0.500 ns, outside: template_banks[1]
    FAIL clock_skew

Capture bank 0 now led by 0.327 ns. Sign-off passed every item, 4,854 s
after it started::

    SIGNOFF PASS artifact_subtractor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow read +0.233 ns in func and bist (+2.031 ns in shift), hold
+0.055 ns at worst, IR drop 0.657% (7.88 mV) at 106.34 mW, 67,577 placed
cells; bench 16 of 16 (48 s of runs, over the 40 s that sign-off aims at, a
note) and mutants with the same four survivors. ``make signoff`` ended with
exit status 2 for the failed own check. The clone's runs/signoff.csv is not
copied to the project's.

Diagnosis
---------

The ECO took each delay cell at a fixed delay, 0.13 ns for
``sg13g2_buf_1``, read at slow under a light load. In front of template
bank 1's clock buffer the cell moved the lead from 0.488 to 0.319 ns on the
ECO's own figures, 0.169 ns; the own check then read 0.292 ns. The band of
0.3 to 0.5 ns is 0.2 ns wide, the ECO's routes move a lead by up to about
0.04 ns, and a step of 0.17 ns leaves no lead between about 0.48 and 0.53 ns
that one cell or none brings safely inside.

What follows
------------

Since commits 443e984 and dea1e4d, the ECO puts a cell in front of the clock
buffer of each macro over 0.45 ns, tries seven cells there in turn
(``sg13g2_buf_8``, ``_4``, ``_2``, ``_1`` and three delay gates), reads the
lead after each, and keeps the one nearest ``ECO_LEAD_AIM``, 0.42 ns (0.40 ns
in the own check). On the routed database with placement estimates, the
trials moved capture bank 0's lead by 0.09 to 0.59 ns.
