Clock tree and global route at one lane
=======================================

We took the flow past placement for the first time, on the flow variant
``route`` with 8 threads. The RTL was the working tree just before commit
da0f001, with part of the control-unit pipelining in, so placed timing is
between the first placement and the repaired one. The Metal5 straps of this
run still crossed the channels.

Stages
------

======================  ==========  ===========================================
stage                   run time    result
======================  ==========  ===========================================
synthesis               1 min 33 s  68,582 cells after placement
floorplan and grid      25 s        Metal5 straps over the rows, grid connected
placement               7 min       WNS -2.476 ns, TNS -770.6 ns, hold +0.058
clock tree and repair   13 min      WNS -0.863 ns, TNS -27.6 ns (func, slow)
global route            stopped     did not converge (below)
detailed route, GDS     not run
======================  ==========  ===========================================

After the tree the design holds 72,432 cells of 1.18 mm2, 56% of the core with
the macros. Repair took 572 s: setup went from -2.413 to -0.839 ns in the flow
SDC with 86 buffers and 210 resized gates, and 418 hold buffers brought hold to
+0.051 ns over both corners. In mode ``func`` hold reads -0.173 ns (slow) and
-0.122 ns (fast), which is not yet explained.

The clock tree
--------------

================  ============  ============  ========
group             slow (ns)     fast (ns)     sinks
================  ============  ============  ========
registers         3.79 to 4.55  1.84 to 2.66  7,800
macro clock pins  3.40 to 3.90  1.65 to 1.94  28
================  ============  ============  ========

The macros lead their own banks' read registers by 0.27 to 0.54 ns at slow,
against a target of 0.3 to 0.5 ns. Buffers 200 um apart on the upper levels
gave 0.5 ns less latency than 100 um. The register skew of 0.76 ns comes from
balancing the lane's gated tree (3,109 sinks) against the free one, for which
the tree builder puts 16 delay buffers in series at the root.

Global route
------------

Global routing overflowed from its first pass, and the overflow did not fall
in the extra iterations:

===============================================  ==================================
attempt                                          congestion report after 5 passes
===============================================  ==================================
Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15   over 20,000 gcells (capped)
region adjustment over the columns               resource table broken, stopped
Metal3 0.15                                      16,798 gcells
Metal3 0.15 and buffers at the channel mouths    still overflowing after 8 passes
===============================================  ==================================

Almost all of it lies in the macro columns. Of the congested gcells at the
Metal3 setting of 0.15, 9,088 vertical and 5,442 horizontal ones are over a
macro with no capacity left, 853 are in the channels and 46 in the centre.
Nothing can cross a column, because the macros block Metal1 to Metal4, so the
overflow over the macros is where the router gave up on a net.

The cause is the channels' mouths. We counted the nets that join a channel to
anything outside it:

==========  ======  ======  ======  ======
column      top     second  third   bottom
==========  ======  ======  ======  ======
west        284     410     518     414
east        423     564     528     447
==========  ======  ======  ======  ======

A channel of 115.92 um gives 276 tracks on Metal3 and on Metal5. With both at
a derate of 0.15, and the Metal5 straps of this run taking about 27 tracks,
a mouth holds about 447 routes, so three channels are over and two at the
limit before any wiring along them. Each two-bank channel needs at least its banks' data, mask,
address, control and read data (about 205 nets a bank), and input select in
the channel brings in every requester's bus as well.

Buffering each net at the mouth of every channel that it reaches (448 nets,
520 buffers) did not help, because the mouths themselves are short of tracks.

Taller channels
---------------

To test the mouth count we ran the same flow at 46% utilization (variant
``tall``, RTL of commit f2d1cf9), which gives 144.27 um channels, with the
Metal5 straps kept out of the channels and Metal3 at 0.15. The congestion
reports fell steeply:

==========================  ===================  ===================
report                      congested gcells     overflow (H / V)
==========================  ===================  ===================
116 um channels, 5 passes   16,798               9,901 / 11,620
144 um channels, 5 passes   8,651                2,338 / 8,991
144 um channels, 10 passes  2,646                2,267 / 3,049
144 um channels, 15 passes  3,491                2,859 / 3,037
==========================  ===================  ===================

The fall stopped after ten passes, and we stopped the run at fifteen.

Only 132 congested gcells were left in the channels themselves. The rest sat
over the macros, on three kinds of net:

* Buffers that repair put inside a channel, whose nets reach other channels
  of the same column.
* The shared bank data buses (``template_bank_data``, ``capture_bank_data``).
* The waveform bus. The output port buffers were legalized into the channel
  under T1, so every ``wave_out`` net climbed the 10 um core margin to its
  pin. The port buffers now join their stage's fence after global placement.

What follows
------------

* The channel height is the fix. At a mouth load near 70% a channel needs
  about 150 um, so the core must be about 1,940 um tall. At 1.8 to 1 that is
  46% utilization, and at 52% the aspect drops to about 1.55. Either one moves
  a locked target, so it goes back to review.
* The Metal5 straps now stop at the macro columns, which returns about 27
  tracks to each channel.
* Nets that reach several channels of a column need a buffer at each
  channel's mouth, so that no Steiner branch crosses a macro. This is to be
  tried again on the taller channels, where the mouths have room.
* Input select next to the channel mouth, in the centre, would limit each
  channel to the selected buses.
* Detailed routing, fill, the GDS, the hand-off views and sign-off were not
  run. The fill script was only tried on a test layout of one macro, where
  every layer was within its density range (Activ 35.8%).
