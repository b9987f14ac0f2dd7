First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 37f95c0, with the default
variant ``base`` and nothing set on the command line:

    git clone <repository> release && cd release && make signoff

It rebuilt every stage from synthesis to the filled GDS, wrote the hand-off
views, and ran sign-off and the own checks side by side, 8 threads
throughout. The flow carried the changes of runs/track_plan.rst: the
waveform bus outside global routing with its own guides, repair on the
global routes, antenna repair on the global routes, the shift-mode clock
balance and the split of the APB tree's root.

Stages
------

=====================  ========  ================================================
stage                  time      result
=====================  ========  ================================================
synthesis              2 min
floorplan, placement   12 min    the same placed design as ``make ci`` of this
                                 commit's parent (WNS +0.058 ns, hold +0.105 ns,
                                 floorplan check 93 of 93)
clock tree             7 min     APB root split (16 loads to 2 buffers); in shift
                                 mode TAP 1.148 -> 4.081 ns and APB 1.627 ->
                                 3.888 ns against the core's 3.990 ns at slow;
                                 register skew 0.667 ns, macro lead on their own
                                 read registers 0.433 to 0.623 ns at slow; flow
                                 SDC setup 0.00 ns, hold +0.05 ns
global route           15 min    total overflow 0 on every layer; repair on the
                                 global routes: setup -0.513 ns (93 endpoints)
                                 to +0.001 ns, 207 hold buffers; antenna repair
                                 294 diodes and 462 jumpers, then no violation
detailed route         145 min   21 passes, 1 violation left (below)
fill cells, finish     1 min
final report           14 min
GDS fill               1 min     fill.py, 65 s
=====================  ========  ================================================

Detailed routing, 8 threads:

====  ==========  ====  ==========
pass  violations  pass  violations
====  ==========  ====  ==========
0     28,020      11    20
1     8,831       12    18
2     8,033       13    18
3     601         14    2
4     146         15    2
5     82          16    1
6     58          17    1
7     37          18    1
8     30          19    1
9     29          20    1
10    22
====  ==========  ====  ==========

The one violation left is a Metal2 short between ``net26234`` and VSS at
(2,121.0, 1,175.4) um, in the centre's logic. The waveform bus routed clean: one
of the 82 violations after pass 5 touched a bus net, none after pass 10 (the
router's reports after passes 5, 10, 15 and 20). The router's antenna check after the last pass
found 102 nets over their ratio, none of them waveform inputs (686 in the
first sign-off run, 127 of them waveform inputs).

Own checks
----------

All pass, on the final netlist and layout of this run: scan_shift (eight
chains, 972 to 979 flops, spread 0.72%, every chain shifts), reset_x,
bist_netlist (status 0x4000, no failing macro), utilization 53.83% at an
aspect of 1.799, spare_distance 139.7 um, decap_share 92.0% (212,321 decap
cells), clock_slew (no clock-path transition set), topmetal2_spacing (0
pairs), waveform_stages (2 on all 129 bits, with the input diodes in place;
the check's earlier version counted a diode as logic on the path and failed,
build/diodetest) and ir_drop_bist (below).

The second sign-off run below ran them again, with the same figures.

Sign-off
--------

Sign-off first started at 08:51, with -j 8. The session that ran it ended
while its routing check was at the third of its three tile sizes, which
stopped the run with no verdict. ``make signoff`` was then run again in the
same checkout, with nothing changed. Every flow stage was up to date except
the GDS merge, which the flow's makefile always redoes (its rule depends on a
phony target), and the fill after it; the views were written again, and
sign-off and the own checks ran in full, from 11:05 to 13:15. The routing
check took 7,052 s of that.

Verdict: **SIGNOFF FAIL** (22 passed; failed: drc, clocks, record; open:
routing, antenna, lvs, slack, electrical).

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
lock         pass
design       pass    14 items
size         pass
structure    pass    one listed latch (the lockup latch)
bench        pass    16 items; the runs took 39 s
equiv        pass    6 items
crossings    pass    13 items
placement    pass
parasitics   pass
corners      pass
coverage     pass    lines 98.7%, branches 95.5%
grid         pass    7 items
power        pass    85.4 mW on the workload
macros       pass    7 items
constrained  pass    26 items
exceptions   pass
sdc          pass    31 items
ir           pass    0.58% on VDD, 0.50% on VSS (limit 1.6%)
gatesim      pass    22 items, synthesized and final netlists
rtl          pass    6 items
mutants      pass    96.7% and 85%, the same four survivors
goals        pass    2 items
clocks       fail    every item passes; the check failed only on its stale
                     pending row at this commit (tck's port skew in shift
                     mode, 2.667 ns in the first sign-off run), since removed
drc          fail    every item passes, with density (M2Fil.h included); the
                     check failed only on its stale pending row at this
                     commit, since removed
record       fail    17 of 19 items: excepted endpoints 6,902 against 6,890
                     and hold slack -0.248 ns against -2.526 ns in
                     runs/signoff.csv, which holds the first sign-off run's
                     figures
lvs          open    1 short: VSS with ``net26234``, at the router's one
                     violation; opens, ports and devices pass
antenna      open    102 nets, e.g. ``mouth_net_28434541`` on Metal3 at
                     ``_107067_/A1``, ratio 264 for 200
slack        open    setup -1.989 ns at slow in func and bist, 432 of 18,310
                     endpoints, 229 ns in all, from
                     ``capture_banks[3].u_arbiter.return_valid`` to
                     ``lanes[0].u_lane.u_capture_reader.words[1][36]``;
                     output setup -0.797 ns at ``wave_out_data[70]`` (13 of
                     207 ports); hold at slow -0.197 ns in func (1 endpoint)
                     and -0.248 ns in shift (16), from ``scan_in[0]`` to the
                     first register of chain 0; at fast -0.112 ns in func and
                     -0.134 ns in shift (34 endpoints)
electrical   open    92 pins over their slew limit at slow (worst
                     ``_161337_/C``, 3.108 ns for 2.507), 83 over their load
                     limit at slow (worst the Q of
                     ``u_waveform_pipe.stage_one_data[59]``, 445 fF for 300),
                     42 at typical and 20 at fast; fanout 26 on
                     ``place30727``, 10 on a capture-writer select register
                     and 9 on ``place26162``, for 8
routing      open    1 Metal2 short, VSS with ``net26234`` at (2,121.1,
                     1,175.6) um, the router's one violation; the one-net
                     spacing markers that the checker's tiles had shown on
                     columns moving with the tile size were not kept
===========  ======  ==========================================================

"open" is sign-off's word for a miss that stands in signoff/pending. Every
open item and the record's two figures now stand in signoff/pending with this
run's figures. Against the first sign-off run (runs/first_signoff.rst),
clocks and drc now pass; LVS went from 7 groups of shorts to 1, antennas from
686 nets to 102, and the router's violations from 930 to 1.

What the timing misses come from
--------------------------------

The repair on the global routes had left setup at +0.001 ns, yet the routed,
extracted design misses by 1.989 ns. runs/rc_correlation.rst traces this to
the platform's Metal5 capacitance, which is 2.3 times under sign-off's
extraction on this design; the worst paths run on long Metal5 nets. The
waveform outputs' miss (-0.797 ns) and the slew and load misses sit on the
same kind of nets: the waveform pipe's stage-one registers, within 200 um
of the west column, drive across the centre to stage two, within 200 um of
the east column, 1.3 to 1.7 mm away.

The hold misses are at input ports. The flow repairs hold only in its own
constraints (scan_mode at 0) and on estimated wires; sign-off times the
ports in each mode against the register nearest the mean clock arrival.

First clean run to pass sign-off
--------------------------------

The sixth clean ``make signoff``, from a fresh clone of commit 40e3c97 with
nothing set on the command line, ended in SIGNOFF PASS (29 passed; not
applicable: frozen, rebuilt, levels, faults, record) in 3 h 36 min from
start to verdict: setup +0.030 ns at slow, hold +0.060 ns at fast, no slew,
load or fanout miss, 0 router violations, lvs 10 of 10, no antenna net, drc
0, 105.14 mW and 0.699% static drop over the workload's peak window, 70,697
placed cells. Every own check passed but ``clock_skew`` (0.401 ns against
0.40 ns; three macro leads up to 0.564 ns against 0.5 ns). Its record is
runs/sixth_clean_run.rst. Release 1.0 (commit 0ade47a,
runs/release_1.0.rst) rebuilt that layout with sign-off's release bars.

Release 1.1
-----------

``make release`` of commit 9421249 from a fresh clone ended in SIGNOFF PASS
(30 passed; not applicable: frozen, rebuilt, levels, faults) in 3 h 58 min
from start to verdict, and every own check passed on its layout,
``clock_skew`` at 0.346 ns: setup +0.166 ns at slow, hold +0.054 ns at fast,
no slew, load or fanout miss, 0 router violations, lvs 10 of 10, no antenna
net, drc 0, 105.15 mW and 0.698% static drop over the workload's peak window,
70,892 placed cells (runs/release_1.1.rst). The seventh clean ``make signoff``
of the same commit built the same final database, and runs/signoff.csv holds
its figures (runs/seventh_clean_run.rst).
