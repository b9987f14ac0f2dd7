Channel logic and the first converging global route
===================================================

The earlier global routes overflowed at the macro channel mouths
(channel_congestion.rst). We took the placement apart to see why and found
three causes, none of them the channel height alone:

* The placer filled the channels with lane, tracker and scheduler logic, so
  every channel mouth carried that logic's nets on top of the bank buses.
* Scan chains were cut from vertical strips 100 um wide. In the macro columns
  a strip holds flops of four channels, so a chain ran straight up over the
  macros from one channel to the next.
* Clock leaves, the ``scan_mode`` buffers and the BIST nets reached flops in
  two or more channels, and their Steiner trees also crossed the macros, where
  Metal2 to Metal4 are blocked.

All runs below are flow variant ``fence`` on 8 threads, at the outline fixed at
RTL freeze (core 3,297.6 x 1,833.3 um, channels 123.48 um), with the RTL of
commit 533129d.

Fixes
-----

* Global placement runs with a placement blockage over each channel. After it,
  each bank's own logic moves into its channel: the cells named after the bank
  (read registers, BIST compare, read clock gate, arbiter registers) and every
  gate that feeds only, or is fed only by, that channel's cells. Each moves to
  the mean position of the macro pins and channel cells on its nets, and the
  detailed placer legalizes it. Between 438 and 1,285 cells went into each
  channel.
* Scan chains enter each channel at its mouth, run out along one pin row and
  back along the other, and the centre keeps its serpentine. Chain lengths are
  unchanged (972 to 979 flops).
* Before global routing, each net that reaches two or more channels gets a
  buffer at the mouth of every channel that does not hold its driver, and one
  at its driver's mouth: 510 buffers on 247 nets.

Two first attempts failed and are kept here because they shaped the fix. With
exclusive fences over the channels, the placer ran one region per fence, whose
low starting overflow began timing-driven repair while all cells still sat in
the centre (``RSZ-2008 wire step options empty``). With fences and blockages
together it counted the blockages as fixed area in every region and diverged
(``GPL-0305``). Fences also made the detailed placer fail on repair buffers that
landed in a channel (``DPL-0036``), so the channel cells have no fence once
they have moved.

Mouth loads
-----------

Nets that join a channel's cells or macro pins to anything outside, counted on
the placed database:

==========  =======  ======  =======  ======
column      top      second  third    bottom
==========  =======  ======  =======  ======
west        150      287     389      353
east        146      270     393      348
==========  =======  ======  =======  ======

The third channel from the top holds T0 and T2 (T1 and T3 in the east), and
carries the most.

Waveform bus over T0 and T1
---------------------------

The global router gives Metal5 no capacity over a macro while Metal5 is the top
routing layer. With only the 258 waveform nets routed, every gcell over T0 and
T1 in the waveform band read ``capacity:0``. With TopMetal1 allowed as a
routing layer, Metal5's resource grew from 941,899 to 1,218,405 and the same
nets routed with 16 overflows, so the macros' own obstructions (Metal1 to
Metal4) are not the cause. Signals stay on Metal1 to Metal5, so global routing
now ends with ``-allow_congestion`` after 5 iterations, ``route_check.tcl``
lists every other net in the congestion report, and detailed routing, which
sees the real Metal5 tracks in the band, decides. More iterations only pushed
other nets aside: non-waveform entries went from 247 after 5 to 299 after 10.

The overflow that the bus leaves had three more effects, each met by a change
in the flow:

* The router took the non-default rule off one clock net after another and ran
  its iterations again after each, so the tree's nets now start with the
  default rule (104 nets).
* The flow's incremental routes after repair pass neither ``-allow_congestion``
  nor an iteration count. One ran 50 iterations for over 25 minutes, and the
  one after power recovery stopped with ``GRT-0116``. Every ``global_route``
  call of the stage now gets both, timing is repaired on placement wires in the
  hook ahead of global routing (WNS -0.01 ns and hold +0.05 ns in the flow
  SDC), and the repair after global routing is skipped.
* Antenna repair at global route inserted 361 diodes and then rerouted for over
  10 minutes on one thread, so antennas are repaired after detailed routing
  only.

Results
-------

=======================  ==================  ==================  ==================
stage                    before (route)      tall channels       this run
=======================  ==================  ==================  ==================
channel height           116 um              144 um              123.48 um
utilization              56% after tree      46%                 51.7% at placement
placed WNS, func slow    -2.476 ns           not read            +0.009 ns
after tree, flow SDC     -0.863 ns           not read            -0.02 ns
congested gcells         16,798 (5 passes)   2,646 at best       3,096 (5 passes)
of them off the bus      not counted         not counted         218, then 226
=======================  ==================  ==================  ==================

The last figure, 226, is from the run that carried the changes above
(``grt_overflow.txt``), whose global route took 69 s. Of the 218 gcells off the waveform bus, 148 lie in the third channels from the
top, within 300 um of the mouth, and overflow by one to five tracks.
