Release 1.2
===========

Release 1.2 is commit dabe9266cfcdc24ee9a596d76cec60838b590050.

It differs from release 1.1 (commit 9421249, runs/release_1.1.rst) in its
RTL and in the timing ECO on the routed database:

- the RTL carries functional ECO 1 (commit ebd555a and on) and the two
  repairs of the review table's rows D1 and D2: a tag 1 to 4 cycles after
  the oldest record's last sample is no longer dropped with four records
  capturing, and two windows of one channel that end on the same sample are
  processed in tag order (runs/eighth_clean_run.rst);
- the ECO chooses each leading macro's delay cell by trial (commit dea1e4d),
  routes up to five times with diodes sized for 20% under the ratio from its
  second repair on (commit e41fdb7), and from its third route on gives a gate
  pin that is still over its antenna ratio a larger cell of its function
  (commit 1b68902).

Commit dabe926 changes only README.md and files under runs/ from commit
1b68902, whose layout the thirteenth clean run signed off
(runs/thirteenth_clean_run.rst); that run wrote the runs/signoff.csv that
this release is compared with.

The run
-------

``make release`` ran from a fresh clone of main at dabe926 in
``/work/release12``, with ``build/`` on an empty folder and nothing set on
the command line, at 8 threads. It ran from 03:12 on 31 December 2026 to the
end of its own checks at 05:36 (2 h 23 min), with no stop and no resume. It
is the same run as ``make signoff`` with sign-off's ``--release`` in place of
``--record`` (``flow/flow.mk``), into ``build/signoff/release``. No other
layout or sign-off ran beside it; ``make ci`` on another clone of the same
commit shared the machine from 03:14 to 03:32.

Sign-off's verdict, from the log of ``make release``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS artifact_subtractor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the committed
runs/signoff.csv, which the thirteenth clean run wrote: all 17 figures were
equal to the recorded ones (setup 0.37773 ns, hold 0.045238 ns, 106.35 mW,
65,691 timed endpoints and the rest), and no figure was missing on either
side. Every own check passed, ``ir_drop_bist`` among them, and ``make
release`` ended without an error.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   1.1 min
floorplan and grid          0.2 min
global placement            4.6 min
resize, detailed placement  2.5 min
clock tree                  4.4 min
global route                7.1 min
detailed route              20.4 min
ECO (fill-cell step)        37.9 min
fill, merge                 0.3 min
final report                8.7 min
sign-off                    41.6 min
own checks, from sign-off   51.7 min
==========================  =========

The flow steps took 5,234 s by their logs. Sign-off took 2,493 s
(``signoff_run_s``) and the own checks ended 3,104 s after it started
(``own_checks_s``), the last of them ``ir_drop_bist``, which reads
sign-off's report. With the machine otherwise idle, the detailed route took
1,226 s against 2,345 s in the thirteenth clean run, and the ECO 2,273 s
against 4,016 s.

Same layout as the thirteenth clean run
---------------------------------------

Every database has the thirteenth clean run's checksum: the detailed route's
SHA-1 begins ``1806f95ea7079068`` (as in the tenth to thirteenth runs), the
final database's SHA-256 is
``9a86e4a4cc2e83889fa192e8e24c06051b61a6807102e1b14c3b1aad55ef8161`` and the
final netlist's
``7c7ede74040cb1f7b8f22c0d2b9f6eb2bc8380ca997c11d7794f162c05731c92``; the
thirteenth run recorded the first 16 digits of each. The detailed route
went from 26,890 violations after its first pass to 0 after the 17th.

The ECO's log lines are those of the thirteenth run: eight macro delay cells
chosen by trial, setup +0.404 ns after its repairs, 234 new cells and 1,199
changed nets, and five routes with 29, 9, 1, 1 and 0 antenna nets, in which
``mouth_buffer_12035082/A`` (1.23 times its ratio limit) and then
``mouth_buffer_12135083/A`` (1.71 times) took sg13g2_buf_8. Each route had 0
router violations; after them the ECO read setup +0.378 ns and hold
+0.075 ns.

Figures
-------

These are the figures of the README's targets table that this run made.

=========================================  ===================================
figure                                     release 1.2
=========================================  ===================================
setup, slow, func and bist                 +0.378 ns (``setup_slack_ns``
                                           0.377728); 60 of 60 slack items
hold, fast                                 +0.045 ns in shift
                                           (``hold_slack_ns`` 0.045238),
                                           +0.066 ns in func and bist
electrical                                 28 of 28 items
clocks                                     27 of 27 items; worst clock-pin
                                           slew 139.94 ps at typical (at most
                                           150); core_clk port registers
                                           within 0.140 ns of their mean at
                                           slow
routing                                    6 of 6 items, 0 router violations
lvs                                        10 of 10 items
drc                                        3 of 3 items, densities included
antenna                                    1 of 1 item: no net over its ratio
power                                      106.35 mW over the workload's
                                           peak window, 100% of 226,283 pins
                                           annotated
static IR drop at that power               0.657% (7.89 mV) on VDD, 0.588%
                                           (7.06 mV) on VSS
crossings, gatesim, structure, equiv,      13, 22, 7, 6, 31, 26, 3 items
sdc, constrained, exceptions               passed
coverage and mutants                       lines 98.7%, branches 95.5%;
                                           mutants 96.7% and 85% (29 of 30,
                                           17 of 20), the four survivors
                                           listed in the README
goals                                      4 of 4 items
cells (sign-off's figures)                 67,598 placed; synth_cells
                                           103,955; cell area 1.1782 mm2;
                                           wire 7.72 m
die and core                               6,157,696 um2 and 6,045,490 um2
lane cycles per window                     129.14 (bench 8,265 event cycles),
                                           W = 129
timed endpoints                            65,691; 16 exceptions over 6,940
=========================================  ===================================

Own checks (``build/checks/own_checks.log``) all passed:

- ``clock_skew``: 8,205 core_clk register clock pins within 0.343 ns (at
  most 0.40 ns), and every macro leads its read registers by 0.321 to
  0.431 ns, inside 0.3 to 0.5 ns;
- ``scan_shift`` (chain spread 0.10%), ``reset_x``, ``bist_netlist``,
  ``memory_fault_rtl`` and ``memory_fault``;
- ``utilization`` 54.25%, aspect 1.799; ``spare_distance`` 136.0 um;
  ``decap_share`` 87.6%;
- ``clock_slew`` has nothing set to judge; ``topmetal2_spacing`` 0 pairs;
  ``waveform_stages`` 2 on all 129 bits; ``pin_order`` 0 departures;
- ``ir_drop_bist`` 1.13% (13.50 mV) on VDD and 0.65% on VSS, at most 1.6%.

signoff/pending was empty at this commit. Every figure above comes from this
run's log, its ``build/signoff/release/report.json``, its flow logs and its
own checks' reports.

Manifest
--------

``build/views/manifest.json``, written by ``scripts/views_manifest.py``:

- commit dabe9266cfcdc24ee9a596d76cec60838b590050, clean tree;
- variant ``base``;
- database ``6_final.odb``, SHA-256
  9a86e4a4cc2e83889fa192e8e24c06051b61a6807102e1b14c3b1aad55ef8161.

=================================  ===========  ==================================================================
file                               bytes        SHA-256
=================================  ===========  ==================================================================
artifact_subtractor.gds            202,795,576  9128dea66c62f585d3e3a6ddbd93c4c7a5235d013880430867328640d7205eab
artifact_subtractor.lef            71,271       fc1c496860ce7646a4a858a4e5b8d7afe882f09a998e6add9970406844f09c55
artifact_subtractor.pg.v           23,981,908   9058ba0fab2217643138274ada7c15d9838bd6113c247be7a1cb7e6cec15ee55
artifact_subtractor.v              9,228,050    0b438d82c3c2526277ff09eeda465c1d83972a226776b1b1feddbb2f8a94b0a3
artifact_subtractor_bist.sdc       197,493      22e3462cdd3d4d47232c84a94ed02c693962b3122ef92ab970e6a1e182864afe
artifact_subtractor_fast.spef      81,265,863   36ca83be5292f59aef3a6787b6f385fe1099a8546151832be3901db55845226f
artifact_subtractor_func.sdc       197,493      18b3af41c7ac6706d12ed39c6d49ff8cf0537d1a0fed4a805d34effd5bd71e75
artifact_subtractor_func_fast.lib  408,632      3898ea0567e137a537282d9534869bcf73a509832403c83df0ec2c60d67c2083
artifact_subtractor_func_slow.lib  408,626      6402712dd9b60d671d9d7c73b932b5338f8963bc4658d36d7f7601c282504db8
artifact_subtractor_func_typ.lib   408,630      adc5abdf7ce82204b1c7dc92c08831666b801398f5157d0c9f1c30a23519bdd3
artifact_subtractor_shift.sdc      198,217      a89bdc73b692ce5897af170738d9948a6c283712dd7de914dcda626223a610b5
artifact_subtractor_slow.spef      81,265,863   207543a41cc17083cd96a7181e8fb70faf1874bbbb82119dfdce6403a733bfab
artifact_subtractor_typ.spef       81,265,860   54dbba5fb75b1b776cf2f94149bbc308ab6b1f9a164756057f728ce5b5212c17
=================================  ===========  ==================================================================

The LEF is byte for byte release 1.1's: the outline, the pins and the
feed points are unchanged.

What the release leaves open
----------------------------

These are the README's open items at this commit:

- The cell count is about twice the plan's (67,598 placed).
- Four mutants survive sign-off's mutant run; ``make formal`` proves the
  three write-back stalls unreachable at one lane under the grant
  assumption that the RTL asserts.
- A tag in the cycle of a BIST start request or the three cycles before it
  is discarded and not counted as dropped.
- No layout and no sign-off at two or three lanes.
- The ECO mends an antenna net whose diodes do not help one gate a route,
  in at most five routes.
- TopMetal2 fill needs chip integration's agreement.
