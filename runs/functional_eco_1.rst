Functional ECO 1
================

Functional ECO 1 makes ``stim_inhibit`` follow BIST and the template
initializer and closes the one-cycle gap between them (erratum of release
1.1). It is built in metal on release 1.1's final database, with the spare
groups that the floorplan placed for it. This record covers the first build of
the ECO and its first sign-off, in the working checkout at commit ece2b85,
with every stage built in the same session from an empty build folder.

Release 1.1 rebuilt
-------------------

``make final`` of the same session, from the flow's first step, built release
1.1's final database again: SHA-256 ``bb815792efea69ba…``, the checksum in the
release 1.1 record. Every ECO step below starts from that file.

The change
----------

The RTL, model and testbench change is ``eco/eco1.patch``, which make applies
to a copy in build/eco1 with its own design.json (``make eco1-copy``).

* ``mbist_controller`` sets the initializer's start in BIST_GUARD_OUT, one
  state earlier, so the initializer's busy bit rises at the edge where
  BIST's falls.
* ``event_flags`` registers ``inhibit_enable && (|fail_flags || init_busy ||
  bist_busy)``.
* An assertion in the top holds the assumption of the write-back stall proofs
  (runs/write_back_stalls.rst) in every bench run.

In gates, with the registers found by name and their polarity taken from the
cell name (synthesis keeps ``inhibit_enable`` and the initializer's state bit
0 inverted in their flops):

============================  ================  ==============================
function                      spare gate        inputs
============================  ================  ==============================
BIST and write state idle     spare_13_nor2_1   BIST busy, init state[1]
unit busy                     spare_13_nand2_1  the above, init state[0] stored
inhibit enable, true          spare_10_inv_1    inhibit_enable stored
stim_inhibit next state       spare_11_mux2_1   fail term, inhibit enable, busy
BIST state not 6 or 7         spare_15_nand2_1  BIST state[2], state[1]
initializer start next state  spare_15_nor2_1   the above, BIST state[0]
============================  ================  ==============================

The six gates come from four groups, and each group keeps its flop and at
least two free gates (groups 10 and 11 three). Manhattan distances from each
gate to the registers it reads or drives, on the ECO's database:

================  ====================================================
gate              distance (um)
================  ====================================================
spare_13_nor2_1   290 to BIST busy, 145 to init state[1]
spare_13_nand2_1  150 to init state[0], 387 to the mux
spare_10_inv_1    53 to inhibit_enable, 193 to the mux
spare_11_mux2_1   248 to the fail term's gate, 524 to stim_inhibit
spare_15_nand2_1  94 and 80 to BIST state[2] and state[1]
spare_15_nor2_1   76 to BIST state[0], 427 to init_start
================  ====================================================

The gate choice takes the nearest group to the drivers of each gate's inputs,
which puts the mux and the start gate far from the flops they drive. The
registers themselves stand up to 500 um apart.

Route
-----

``eco/eco1.tcl`` changed 19 nets: the six new ones, the four spare tie nets,
seven register outputs that gained a load, the old ``stim_inhibit`` input (now
the mux's A0) and the old start input, which lost its load. The incremental
global route routed those nets with no Metal5 capacity, and the detailed
router ran three passes over the whole die and one over the tiles that were
left, ending at 0 violations after 55 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] route_violations 0
    [INFO FLW-0960] changed_nets_unrouted 0
    [INFO FLW-0960] antenna_nets 1

A comparison of every net's wire with the start database finds 21 changed
nets, the 19 above and two that the router moved: ``net6646`` (a tie net in
the waveform pipe) and ``net29736``, a long net of the centre's logic which
it routed again partly on Metal5. That net now breaks the antenna rule on
Metal4 at ``_159702_/A2`` (cumulative ratio 313.49 against 200). Release 1.1
had no antenna net, and the ECO can add no diode.

The mask comparison (``eco/compare_masks.py`` on the two filled GDS files)
reads nine changed masks::

    masks_changed 9 Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and the [frozen]
table holds those. Metal5 and Via4 change only because the router moved
``net29736``, so a route that holds every other net would keep them too.

Sign-off
--------

``make signoff`` at commit ece2b85 then wrote the ECO layout's views and ran
sign-off on ``signoff/artifact_subtractor_eco1.toml`` with the own checks
beside it. Sign-off took 4,413 s and the own checks ended 5,098 s after the
start::

    SIGNOFF FAIL artifact_subtractor_eco1 (not signed off): 29 passed;
    failed: antenna; not applicable: rebuilt, levels, faults, record
    FAIL  antenna      0 of 1 items passed, 515 s
            fail nets: 1 nets break an antenna rule: net29736 on Metal4 at
            _159702_/A2 (ratio 313.49, at most 200.00)

=================================  ==================================
item                               result
=================================  ==================================
equiv (against the patched RTL's   pass, 6 of 6
synthesis)
rtl (against the patched RTL)      pass, 6 of 6
bench and gatesim, patched bench   pass, 16 of 16 and 22 of 22
frozen                             pass, 10 of 10: ports, pins,
                                   pin_order, outline, base_layers,
                                   clock_tree, TopVia1, TopMetal1,
                                   TopVia2, TopMetal2
goals                              cells_added, cells_removed and
                                   cells_moved 0; nets_rerouted 22
setup (slow, func and bist)        +0.166 ns, as in release 1.1
hold (fast, every mode)            +0.054 ns, as in release 1.1
electrical, clocks, lvs, drc,      pass
routing, ir (0.698%)
antenna                            fail, one net (above)
=================================  ==================================

Every own check passed on the ECO's layout, the patched copy's design.json
given to ``reset_x`` and ``memory_fault_rtl``: ``spare_distance`` 141.6 um
(122 groups count, 118 with every cell free; six spare cells in use),
``clock_skew`` 0.346 ns, ``ir_drop_bist`` 1.17%, ``scan_shift``,
``bist_netlist``, ``memory_fault`` and the rest as in release 1.1. The own
check ``eco1_nets`` read the changed nets on the slow SPEF with no negative
slack at any of their drivers and no slew or load violation in the design.
Its report printed the pin slews and slacks, which the timer gives in
nanoseconds, multiplied by 1e12 and 1e9; the script now prints them as they
come. Read that way, the largest slews are 1.24 ns on
``eco1_init_start_next`` (96.7 fF) and 1.19 ns on ``bist_busy`` (188.5 fF),
and the smallest setup slack at a changed driver is 0.78 ns. This check has
not yet been seen to fail on a bad input.

``spare_distance`` counts a group while its flop and at least one of its
gates are free, and measures a used spare gate as logic. It was seen to fail
on a copy of the placed database with every gate of every third group taken
(41 groups emptied): 303.8 um, 5,710 cells beyond 150 um.

Routing that holds every other net
----------------------------------

A trial, now ``make eco1-route-trial`` (``eco/route_held.py``), tested
holding the other nets. In one session on the start database, after the
spare gates were joined as in ``eco/eco1.tcl``, every
other net's wire was detached and its shapes (read with ``dbWirePathItr``)
were written as special wires, its guides were saved and cleared, and the
net was marked special. The incremental global route and the detailed router
then saw only the 19 changed nets, and afterwards each held net got its wire
and guides back.

* The detailed router stops with DRT-0218 on guides of special nets, hence
  the cleared guides, and crashes at its end in ``updateDbAccessPoints``
  (signal 11) after its own pin access. With ``-no_pin_access`` it routed the
  19 nets to 0 violations in 542 s at 4 threads, against 55 minutes at 8
  threads for the flow's route.
* Only the 19 changed nets differ from the start database, so Metal5 and
  Via4 keep their masks, and ``net29736`` keeps its release 1.1 wire.
* It leaves one antenna net of its own: ``bist_busy``, ratio 240.50 against
  200 on Metal2, on its 290 um branch to ``spare_13_nor2_1``.

The gate choice, which looks only at each gate's inputs, puts the mux 524 um
and the start gate 427 um from the flops they drive. Taking the driven flop
into the choice and holding every other net in the route are the next steps.

Not run
-------

* ``make release`` of the ECO configuration from a fresh clone.
* The hold trial as part of the ECO script, and its sign-off.
