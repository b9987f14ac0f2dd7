Tenth clean make signoff
========================

The third layout of the RTL of release 1.2, with the timing ECO of commits
ae20627 and db7c21e. The ninth clean run (runs/ninth_clean_run.rst) had
failed sign-off on setup (-0.454 ns) and on one macro pin's slew, both left
by the timing ECO. Two trials of the ECO stage alone on the ninth run's
routes had shown the mended stage closing both.

The run
-------

``make signoff`` ran from a fresh clone of commit 168e67a in ``/work/run15``,
with ``build/`` on an empty folder and nothing set on the command line, from
03:22 on 30 December 2026 at 8 threads. The flow steps ended at 05:47, and
sign-off with the own checks started at 05:52. ``make ci`` on fresh clones of
commits 37fecb5 and aaafa3a (documents and bench only after 168e67a), with
``CI=true`` and an empty ``HOME``, passed in 1,702 s and 1,554 s beside it.

Flow steps from their logs (build/stage_times.txt), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.9 min
floorplan and grid          0.5 min
global placement            7.6 min
resizing, detailed place    3.9 min
clock tree                  8.0 min
global route                13.3 min
detailed route              41.6 min
timing ECO                  54.6 min
final report, merge, fill   13.1 min
all steps                   2 h 25 min
==========================  =========

Flow figures
------------

Every database up to the detailed route has the SHA-1 of the ninth run's
(the global route's checksum differs, as runs/global_route_checksum.rst
explains, and the routed database's is equal again), so
placement, tree and route figures are the ninth run's: 51.97% placed, no
overflow, 0 router violations. The timing ECO, one round, on the extracted
routes (flow SDC):

==============================  ========  =======  =======  =====
point                           setup     TNS      hold     slew
                                (ns)      (ns)     (ns)     misses
==============================  ========  =======  =======  =====
before                          -0.620    -5.944   +0.037   1
after sizing and buffering      +0.404    0        +0.037   0
after the repairs on estimates  +0.404    0        +0.100   0
after the ECO's routes          +0.284    0        +0.072   0
==============================  ========  =======  =======  =====

The sizing upsized one driver for slew, and 73 slow drivers that have no
larger size took a ``sg13g2_buf_4`` beside them; the ECO added 229 cells in
all. The antenna nets went from 150 to 28, 4 and 0 over three routes, each
with 0 router violations. Register clock skew read 0.374 ns, macro leads
0.362 to 0.531 ns. These are the figures of the second trial
(runs/ninth_clean_run.rst), as the stage's inputs were the same.

The final database's SHA-256 begins 4294b9a9f00fa613, the final netlist's
d5b278f4d43ec254. The final layout is runs/tenth_run_routed.png.

Sign-off and own checks
-----------------------

Every own check that runs before sign-off passed but one:
``utilization`` 54.25% (aspect 1.799) within its band of 49 to 55%,
``spare_distance`` 136.0 um, ``decap_share`` 87.6%, ``scan_shift`` (spread
0.10%), ``reset_x``, ``bist_netlist``, ``memory_fault``,
``memory_fault_rtl``, ``pin_order`` (0 departures), ``clock_slew`` (no
transition set), ``topmetal2_spacing`` (0 pairs) and ``waveform_stages`` (2
stages). ``clock_skew`` failed::

    8205 core_clk register clock pins, arrival 2.985 to 3.322 ns, mean 3.172 ns, skew 0.337 ns, target at most 0.400 ns
    capture_banks[0]: A_CLK 2.798 ns (17 repeaters, 1 mouth buffers), 64 read registers at 3.303 ns, lead 0.506 ns
    macro lead 0.346 to 0.506 ns, target 0.300 to 0.500 ns, outside: capture_banks[0]
    FAIL clock_skew

Register skew met its limit; capture bank 0's macro led its read registers
by 0.006 ns more than the specification allows. The other leads were 0.346
(template bank 6) to 0.459 ns (capture bank 3). In the ninth run, whose
routes were the same before the ECO, capture bank 0 led by 0.472 ns (A_CLK
2.843 ns).

Sign-off (``-j 8 --record``) passed every item, 5,577 s after it started::

    SIGNOFF PASS artifact_subtractor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow read +0.284 ns in func and bist (+2.171 ns in shift), hold
+0.054 ns at worst (shift, fast), with lock, design, size, structure 7,
crossings 13, antenna, placement 3, equiv 6, bench 16 (55 s of runs, over
the 40 s that sign-off aims at, a note), parasitics 3, electrical 28,
grid 7, slack 60, coverage 3, corners 15, power 5, exceptions 3,
constrained 26, clocks 27, sdc 31, macros 7, lvs 10, ir 2, gatesim 22, rtl 6,
drc 3, mutants 2 (the same four survivors as before), routing 6 and goals 4
(items passed of each). Static IR drop read 0.657% (7.88 mV) at 106.32 mW
over the workload's peak window, and sign-off's port skew figure 0.239 ns.
The own check
``ir_drop_bist`` passed after sign-off at 1.13%. ``make signoff`` ended with
exit status 2 for the failed own check, at 07:36. The clone's
runs/signoff.csv, which ``--record`` rewrote, is not copied to the
project's, since the layout fails an own check.

Diagnosis
---------

The ECO puts a delay cell in front of a macro's clock buffer where the
macro's lead, read on the extracted wires before the stage's own routes,
exceeds ``ECO_LEAD_MOST``, then 0.5 ns on late-derated arrivals (0.476 ns
in the own check). Before the stage, the leads read 0.358 to 0.596 ns, and
three macros took a cell; capture bank 0 was under the limit and took none.
The stage then routed 1,189 changed nets, and its last figures read the
leads at 0.362 to 0.531 ns: capture bank 0's lead had grown past the limit,
0.506 ns in the own check. The stage runs one round and has no clock repair
after its routes.

What follows
------------

Commit 128a29a lowers ``ECO_LEAD_MOST`` to 0.45 ns (0.429 ns in the own
check), so that a macro within reach of the limit takes a delay cell before
the stage's routes, and logs each macro's lead before and after them. Since
the smallest delay cell is 0.13 ns and is put in only where the lead is over
0.465 ns, leads from 0.45 to 0.465 ns stay as they are.
