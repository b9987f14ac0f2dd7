Waveform bus track plan, shift-mode clock balance and antennas
==============================================================

This record follows runs/first_signoff.rst. It explains why the detailed
router never finished the waveform bus, and the flow changes of commits
2acd64f to 37f95c0 that each answer one miss of the first sign-off run.

Why the bus did not route
-------------------------

The global router's congestion report of variant ``waveorder``
(congestion.rpt of commit c44cc64) gives Metal5 over T1 a capacity of 6 or 7
tracks in each 7.2 um gcell row, against 17 tracks there (14.5 after the
layer's 15% derating). The router is known to halve the resource of gcells
where it takes only wide vias to fit, which is the case over macros; that
would explain the figure, but this record did not trace it in the router. The
waveform pins stand 0.84 um apart, so each gcell row carries 8.6 bits. The
router therefore spread the bus over rows from 799 to 1,065 um, well beyond
the pins (874 to 982 um) and into the channels above and below T1, and every
bit that left its pin's row stepped back across its neighbours over the
macro, where Metal4 belongs to the macro. ``wave_out_data[70]``, for
example, left its buffer's row at 929 um, ran 50 um south and climbed back
at x = 3,110 um, over T1.

Trial with the bus alone
------------------------

From the global route of variant ``waveorder`` every net but the 258 bus nets
was removed and the detailed router ran on 6 threads (build/bus, not part of
the flow):

=============================  ==========================================
guides                         violations after each pass
=============================  ==========================================
the global router's            1,397, 875, 853, 805, 797, 765, 762, 760,
                               758, 757, 748 (stopped after 11 passes)
one Metal5 row per bit         634, 12, 9, 0 (clean after 4 passes)
the same, with diodes          912, 80, 48, 7, 5, 3, 3 (7 passes, the
                               trial's limit)
=============================  ==========================================

So the router's guides alone explain the bus's violations, and a track plan
removes them.

The track plan in the flow
--------------------------

- global_route.tcl marks the bus nets special, which the global router leaves
  alone: the bus no longer overflows there and no longer pushes other nets
  out of the channels.
- bus_guides.tcl (from route_check.tcl, after global routing) clears the
  special mark and writes each bus net's guides: Metal5 in its pin's gcell
  row from the die edge to the column of its port buffer, which stands off
  the macro, Metal4 in that column and the one beside it for the step to the
  buffer's row, and the via stack over the buffer and its diode. 142 of the
  258 nets step a row or more, all beside their buffers.
- With the bus out of the global router, the full design's global route has
  no overflow at all (total overflow 0 on every layer, against 439 tracks on
  variant ``waveorder``). The incremental routes after a repair therefore
  end in seconds, and the flow's own timing repair on the global routes is
  switched back on (``SKIP_INCREMENTAL_REPAIR = 0``). On variant ``balance``
  it took setup from -0.513 ns (93 endpoints) to +0.001 ns and hold to
  +0.05 ns with 207 buffers.

Antennas
--------

The antenna repair now runs on the global routes, where the rows still have
room for diodes: on variant ``balance`` it placed 293 diodes and 437
jumpers, after which the router's antenna check found no violation. After
detailed routing every free site holds decap or fill, so the repair after
detailed routing is skipped. The 129 waveform inputs, outside global
routing, run about 800 um on Metal5 from their pins to their buffers' gates;
each gets a diode beside its buffer in global_route.tcl (127 of the 686
antenna violations of the first sign-off run were these nets).

Shift-mode clock balance
------------------------

In shift mode scan_mode hands the core and APB trees to tck. Measured on the
placed design of variant ``waveorder`` after the tree, at the slow corner,
with scan_mode at 1:

==========  ===========  =================  ===========
tree        registers    mean before (ns)   mean after
==========  ===========  =================  ===========
core        7,855        3.990              3.990
APB         93           1.607              3.868
TAP         66           1.148              4.081
==========  ===========  =================  ===========

clock_balance.tcl puts sg13g2_dlygate4sd3_1 cells (about 0.57 ns each at
slow) in front of the TAP tree and in front of the APB mux's tck input,
which only shift mode uses: 5 and 4 cells. The worst shift-mode hold slack
on placement wires went from -2.652 ns (TNS -511.6 ns) to -0.221 ns (TNS
-2.0 ns). The flow repairs hold in its own constraints only (scan_mode at
0); these remaining shift-mode misses are left to sign-off's figures.

The APB tree's root drove 16 leaf buffers, over the fanout limit of 8. The
clock-tree hook now splits any clock net with more than 8 loads among
buffers of its driver's cell, at most 8 loads each.

Fill
----

Metal2 fill keeps only the rule's 0.42 um and adds a second pass of 1 um
squares on a grid shifted by half a step. On the first sign-off layout the
two centre windows that failed M2Fil.h (24.7% and 24.2%) reach 28.2% and
27.7% (build/filltest, measured with KLayout on the same 800 um windows as
sign-off's report).
