Release 1.0
===========

Release 1.0 is commit 0ade47a84d320746e74e97f25f7f7814af24343c.

The run
-------

``make release`` ran from a fresh clone of main at 0ade47a in
``/work/release7``, with ``build/`` on an empty folder and nothing set on
the command line. It ran from 22:17 on 27 December 2026 to the verdict at
01:36 on 28 December (3 h 19 min), with no stop and no resume. It is the
same run as ``make signoff`` with sign-off's ``--release`` in place of
``--record`` (``flow/flow.mk``), into ``build/signoff/release``.

The machine was shared for much of it:

- ECO trials at 6 threads ran from 22:24 to 01:00 (runs/eco_trial.rst,
  eighth and ninth trials).
- A test of the global route stage ran at 1 thread from 22:33 to 22:45.
- Timing probes ran at 2 threads.

Sign-off's verdict, from the log of ``make release``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS artifact_subtractor: 30 passed; not applicable: frozen, rebuilt, levels, faults

``--release`` judges the same checks as a normal run. It also compares the
run's figures with the committed runs/signoff.csv, which the sixth clean
run wrote (runs/sixth_clean_run.rst): 19 of 19 items matched within sign-off's
bounds. The own check ``clock_skew`` failed, as in the sixth run, so
``make release`` exits non-zero (see the end of this page).

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   2.1 min
floorplan and grid          0.5 min
global placement            6.4 min
resize, detailed placement  3.7 min
clock tree                  7.1 min
global route                11.7 min
detailed route              41.8 min
ECO (fill-cell step)        35.4 min
fill, merge                 0.5 min
final report                12.3 min
GDS fill, picture, views    7.4 min
sign-off and own checks     69.8 min
==========================  =========

The flow steps took 7,286 s (2 h 1 min) by their logs. The GDS fill, the
layout picture and the hand-off views ran from the final report's end at
00:19 to the manifest at 00:26, by file times. Sign-off then ran for
4,190 s (``signoff_run_s``), to 01:36, with the own checks beside it.

Same layout as the sixth clean run
----------------------------------

Every database from synthesis to the fill step has the same checksum as in
the sixth clean run of commit 40e3c97. That covers the global route
(``59025d…``), which had differed once between two starts of the same
inputs. Commit 0ade47a changes only records, docs and the ``release``
target after 40e3c97. The final database's SHA-256 is the same (``cca08ad9…``),
and so are the final netlist's
(``13dbe40927dd5525d36b2235fc292323b5b6c2ff7f7d808fdb21f7a3adbcb9f4``),
the LEF, both netlists, the three SDC and the three Liberty views. The three
SPEF views differ from the sixth run's in their ``*DATE`` line. The GDS differs
in 1,712 bytes. A walk over both files' records, made after release 1.1,
found them only in the date fields of the library header and of 213
structure headers.

Figures
-------

These are the figures that this run made for the README's targets table of
release 1.0.

=========================================  ===================================
figure                                     release 1.0
=========================================  ===================================
setup, slow, func and bist                 +0.030 ns (``setup_slack_ns``
                                           0.030177), context tracker;
                                           60 of 60 slack items
hold, fast, every mode                     +0.060 ns (``hold_slack_ns``
                                           0.059873)
electrical                                 28 of 28 items: no slew, load or
                                           fanout miss
clocks                                     27 of 27 items; worst clock-pin
                                           slew 119.57 ps at typical
routing                                    6 of 6 items
lvs                                        10 of 10 items
drc                                        3 of 3 items, densities included
antenna                                    1 of 1 item: no net over its ratio
power over the peak window                 105.14 mW (233,842 to 284,390 ns)
static IR drop at that power               0.6985% (8.38 mV) on VDD, 0.656%
                                           (7.87 mV) on VSS
crossings, gatesim, structure, equiv,      13, 22, 7, 6, 31, 26, 3 items
sdc, constrained, exceptions               passed
mutants                                    2 of 2 items; 4 survivors listed
goals                                      4 of 4 items
cells (sign-off's figures)                 70,697 placed; synth_cells
                                           100,550; cell area 1.1832 mm2;
                                           wire 7.6733 m
utilization and aspect (own check)         54.33% of the core, 1.799 to 1
global route                               no overflow left (route_check
                                           found no congestion report)
detailed route                             25,699 violations after the
                                           first pass, 0 after the 13th
ECO                                        setup -0.627 ns before its
                                           repairs, +0.030 ns after its
                                           route; hold +0.060 ns
die and core                               6,157,700 um2 and 6,045,500 um2
lane cycles per window                     129.14 (bench 8,265 event cycles)
timed endpoints                            63,547; 16 exceptions over 6,916
=========================================  ===================================

Own checks (``make own-checks``, beside sign-off) all passed except
``clock_skew``:

- ``scan_shift`` 0.72%; ``reset_x``, ``bist_netlist``, ``memory_fault_rtl``
  and ``memory_fault`` pass on the final netlist;
- ``utilization`` 54.33%; ``spare_distance`` 141.6 um;
  ``decap_share`` 87.6%;
- ``clock_slew`` has nothing set to judge; ``topmetal2_spacing`` 0;
  ``waveform_stages`` 2; ``ir_drop_bist`` 1.17%; ``pin_order`` 0
  departures over 428 ports;
- ``clock_skew`` FAIL: register skew 0.401 ns against 0.40 ns, and template
  banks 1, 2 and 3 lead their read registers by 0.564, 0.503 and 0.519 ns
  against at most 0.5 ns.

``clock_skew`` is the pending row in signoff/pending. The ECO trials after
this release bring it inside its bounds on the same routes
(runs/eco_trial.rst, eighth trial onward). They are not in this release.

Every figure above comes from this run's log and from its
``build/signoff/release/report.json``. The record check listed each
recorded figure beside this run's, and all 17 were equal.

Manifest
--------

``build/views/manifest.json``, written by ``scripts/views_manifest.py``:

- commit 0ade47a84d320746e74e97f25f7f7814af24343c, clean tree;
- variant ``base``;
- database ``6_final.odb``, SHA-256
  cca08ad9bfa0423f851ff3f676b5991dc2965ab5d4fab54e98e7c6435a9ec193.

=================================  ===========  ==================================================================
file                               bytes        SHA-256
=================================  ===========  ==================================================================
artifact_subtractor.gds            200,434,232  2e845a5445c428426a296beaef3a0ea6adbde972d7be2b455f59de0c2b1844be
artifact_subtractor.lef            71,271       fc1c496860ce7646a4a858a4e5b8d7afe882f09a998e6add9970406844f09c55
artifact_subtractor.pg.v           24,280,429   5f8d1f67de37495be4722148cb81dab60c991f3ac80d7138851c9433bb40db67
artifact_subtractor.v              9,474,689    b8b6f866ec6c192eb98006b72fa4e6ff0d2d9b2821246ac06bffbb30647ac96c
artifact_subtractor_bist.sdc       195,227      9f7c3704ae572d649bd8850f8b4b3215714981cd9ddcf5569965140067b53cb8
artifact_subtractor_fast.spef      78,705,260   e90f9586ebebe0823bf4c50ebcbf5a744d0b4b23612d95b72e50b042bd586d8d
artifact_subtractor_func.sdc       195,227      772011cacbe83eb5e2b906c7fb8f6ee9171d179cd443fd747eb4a935732ee7f5
artifact_subtractor_func_fast.lib  408,633      a219d5eb652c43b35ffa0701d72dccf765ad986bd9b8388b3ef7aebe094f0f96
artifact_subtractor_func_slow.lib  408,629      b926038faadbfcae31803830122c3c140c021fe1c46afe7851922c5599c8a260
artifact_subtractor_func_typ.lib   408,628      d1f266ffc80ea78b9631b70c0923bdc28bfb1741592483d583a259b990c826ab
artifact_subtractor_shift.sdc      187,297      f8c7cf8017b10f452c551c6f2b95db0e49a8959c13e33ceb14f0f5ae624dbaca
artifact_subtractor_slow.spef      78,705,260   1ab64ede062d144594afba6f0fb38d582c244a14287c4f8d699b3f69644fc495
artifact_subtractor_typ.spef       78,705,257   9b8cd272d715c15ec87de865d2130c1e1050685c37dd311e375837b433eda6ba
=================================  ===========  ==================================================================

What the release leaves open
----------------------------

- ``clock_skew`` fails, as above (pending row).
- Setup is met by +0.030 ns only.
- The cell count is about twice the plan's.
- Four mutants survive sign-off's mutant run.
- TopMetal2 fill needs chip integration's agreement.
- NW.b1 is reported inside back-to-back macros.

These were the open items of the README at release 1.0.
