First sign-off run on a routed layout
=====================================

``make signoff`` ran on variant ``waveorder`` at commit b5b27ee
(the flow scripts of commit c44cc64 through global routing, with the fill,
finish, view and sign-off changes of commits 95d3492 and b5b27ee):

    make signoff FLOW_VARIANT=waveorder DETAILED_ROUTE_END_ITERATION=4 \
      SKIP_ANTENNA_REPAIR_POST_DRT=1 SIGNOFF_OUT=build/signoff/waveorder \
      CHECK_DIR=build/checks_waveorder SIGNOFF_FLAGS="-j 8 --record"

The detailed router stopped after its fifth pass with 930 violations, and no
antenna repair ran (runs/detailed_route.rst). The run then wrote the final
database, the filled GDS, the picture in runs/routed.png and the hand-off
views (GDS, LEF, netlist, SPEF, SDC, and a Liberty view at the slow and the
fast corner, each from a session with only its own corner loaded), and ran
sign-off and the own checks side by side. Detailed routing started at 00:19
and the verdict came at 04:17 (about 4 hours). Sign-off's routing check,
which reads the layout tile by tile at about 20 minutes a tile, ended last.

Sign-off
--------

The verdict was SIGNOFF FAIL: 22 checks passed; antenna, drc, lvs, slack,
clocks and electrical failed; routing was open (the only row in
signoff/pending when the run started). Every failed check now stands in
signoff/pending. Figures are sign-off's, from this run; runs/signoff.csv is
the run's figures as ``signoff run --record`` wrote them.

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
lock         pass
design       pass    14 items
size         pass
structure    pass    one listed latch (the lockup latch)
bench        pass    16 items, 45 s in all
coverage     pass
crossings    pass    13 items
equiv        pass    compared with scan_en and scan_mode at 0
gatesim      pass    22 items, synthesized and final netlists
mutants      pass    four survivors, the same as before
rtl          pass
macros       pass    7 items
placement    pass
grid         pass    7 items (the spare cells' supplies now tied)
parasitics   pass
corners      pass
constrained  pass
exceptions   pass
sdc          pass
power        pass    see below
ir           pass    0.58% on VDD and 0.50% on VSS, fed at the ten TopMetal1
                     pins of each rail (limit 1.6%)
electrical   fail    6 of 28 items: 89 pins over their slew limit at slow
                     (worst 3.29 ns for 2.51), 90 over their load limit at
                     slow (worst 449 fF for 300, the Q of
                     ``u_waveform_pipe.stage_one_data[25]``), and
                     ``clkbuf_0_apb_clock`` with a fanout of 16 for 8
slack        fail    44 of 60 items: setup in func and bist at slow -2.033 ns
                     (564 of 18,308 endpoints, TNS -314.6 ns); wave_out
                     outputs -0.684 ns (9 endpoints); hold in func -0.088 ns
                     at slow and -0.086 ns at fast (13 and 83 endpoints); hold
                     in shift -2.526 ns at slow, -1.154 ns at fast (374 and 481
                     endpoints), output hold in shift -1.607 ns at slow
clocks       fail    25 of 27 items: port skew of tck in shift 2.667 ns at slow
                     and 1.705 ns at typical (limit 1.2 ns), 103 of 600 port
                     registers over
antenna      fail    686 nets break an antenna rule (no repair ran)
lvs          fail    9 of 10 items: 7 groups of shorted nets, all at places of
                     detailed-route violations; opens, ports and devices pass
drc          fail    3 of 8 items: 22 markers, M4.b 11, M4.e 4, M5.b 4 (the
                     waveform bus at the east edge), M2.b 1, and M2Fil.h in
                     two 800 um windows of the centre
routing      open    937 router markers (Metal5 shorts 707, Metal4 shorts 159,
                     Metal2 shorts 30, spacing 39, one cut) and 661 shorts in
                     the wire trace
===========  ======  ==========================================================

Causes, from the reports
------------------------

- Setup. The worst paths are long routed wires on weak drivers: in the worst,
  a ``nand4_1`` drives 77 fF, a ``nor3_2`` 154 fF and a ``nand2_1`` 323 fF.
  Timing was repaired on placement estimates before global routing, where the
  flow SDC gave +0.01 ns after the tree; the routed wires are longer, and no
  repair has run on them. The same wires give most of the slew and load misses.
- Shift-mode hold, output hold and tck port skew have one cause. In shift
  mode every register runs on tck, and the TAP's and the APB half's registers
  sit about 1 ns down their trees while the core tree reaches its registers at
  about 3.7 ns (``u_jtag_tap.tdo`` at 1.05 ns against a mean of 3.72 ns). The
  tree builder balanced each tree by itself.
- ``clkbuf_0_apb_clock`` drives 16 leaf buffers: the tree builder gave the small
  APB tree one level, over the fanout limit of 8.
- Func hold misses of up to 0.09 ns are left from the hold repair on placement
  wires.
- Antennas: the run skipped the router's antenna repair to end in time.
- LVS shorts and the DRC markers on Metal4 and Metal5 are the detailed
  router's unfinished violations; M2Fil.h is fill that found too few gaps
  among the centre's Metal2 wires.

Own checks
----------

Run by the same ``make signoff`` on the final database and netlist:

==================  ======  ===================================================
check               result  figure
==================  ======  ===================================================
scan_shift          fail    could not run: the chain tracer stopped at a hold
                            delay cell; see below
reset_x             pass    no control output unknown after reset
bist_netlist        pass    status 0x4000 after 103 polls, no failing macro
utilization         pass    53.73% (69,014 cells, 1.147 mm2, fill and decap
                            left out), aspect 1.799
spare_distance      pass    139.7 um at most, 122 groups (limit 150 um)
decap_share         pass    92.2% of the free row area (212,822 decap cells,
                            2.63 mm2; at least 50%)
clock_slew          pass    no clock-path transition is set in the SDC
topmetal2_spacing   pass    0 pairs closer than 5 um over 50 um
waveform_stages     pass    2 registers on all 129 bits
ir_drop_bist        pass    1.44% on VDD at 76.5 mW of BIST activity,
                            typical corner (limit 1.6%)
==================  ======  ===================================================

The scan-shift check treated only ``sg13g2_buf_*`` as buffers, and the hold
repair after the tree had put a ``sg13g2_dlygate4sd3_1`` into chain 0 after
``capture_banks[0].u_bank.read_arriving``. Commit dca3257 counts the delay
cells as buffers (in the waveform check too). Run again on the same netlist,
``make check-scan-shift`` passed: all eight chains (972 to 979 flops, no
lockup latch needed) shifted with no mismatch.

Preview on the first-pass layout
--------------------------------

Before this run, sign-off ran on the first-pass layout of commit c92aa38
(two router passes, 10,865 violations), with fill from this commit's first
version of the fill script. Its findings changed the flow:

- the old fill script left Metal2 to Metal5 at 25.6%, 30.9%, 30.8% and 32.2%
  against the global minimum of 35%; with three fill sizes at 0.5 um spacing
  the same layout reached 37.1%, 37.3%, 45.0% and 49.9%, and Activ 38.9%;
- 1,464 supply pins of the spare gates and ties were on no net (global_connect
  skips dont_touch cells), which also stopped the IR check;
- the kit's extra rules took over an hour; a release of this size leaves them
  out, so the configuration now does too.

Noticed, not counted
--------------------

The kit's well rules report NW.b1 (PWell width between N-wells of different
nets, 1.8 um) 1,548 times in both runs: 1.66 um wide strips, 291.8 um long,
where two macros stand back to back (six places). They lie inside the kit's
macros, which sign-off takes as black boxes, so they are not counted. The
architecture's review found abutted backs within the kit's spacing rules; a
gap between the backs would settle it, and that changes the floorplan.
