First detailed routes
=====================

Both runs start from the global route of commit c92aa38 (variant ``fence``,
runs/channel_logic.rst), with decap and fill in every free site before routing
(212,741 decap cells).

Full run
--------

The detailed router on 8 threads brought the violations down over six passes,
about 20 to 28 minutes each:

====  ==========
pass  violations
====  ==========
0     36,626
1     10,865
2     10,274
3     3,228
4     2,878
5     2,757
====  ==========

We stopped it in the seventh pass, because the count had nearly stopped
falling. The router's report after the fifth pass places 2,687 of the 2,757
violations over the macros, and all but a few of those are on the waveform
bus:

============================  ==========
where                         violations
============================  ==========
over the macros, Metal4       1,855
over the macros, Metal5       529
over the macros, Metal2/3     303
in the channels               28
in the centre                 15
============================  ==========

Most are shorts between ``wave_in_data`` or ``wave_out_data`` nets and the
macros' VDD and VSS on Metal4, and between bus nets at the pins on the die
edge. The global router counts no Metal5 over a macro while Metal5 is the top
routing layer, so it guided the bus over T0 and T1 on whatever layer it chose,
Metal4 included, and the detailed router followed. Outside the bus only about
70 violations were left, so the channel fix of runs/channel_logic.rst holds in
detailed routing too.

With only the bus's 258 nets routed, giving the global router TopMetal1 as a
layer with all of its capacity taken away brought Metal5's resource back from
941,899 to 1,218,405 and the bus's overflow from 3,528 to 353, with no demand on
TopMetal1. The flow now does that during global routing and ends the signal
range at Metal5 again before the database is written. A guide on TopMetal1
stops the flow.

On the full design (commit of this record), global routing then ended with a
total overflow of 417 tracks against 5,131 before, in 363 gcells of which one
lies off the bus, and no guide on TopMetal1 (``FLW-0984``):

==========  ===============  ===============
layer       overflow before  overflow after
==========  ===============  ===============
Metal2      1,100            14
Metal3      1,022            0
Metal4      2,248            356
Metal5      761              47
==========  ===============  ===============

The overflow left is the bus's vertical steps over the macros, where Metal4
is blocked. The 226 congested gcells at the channel mouths are gone as well,
since Metal5 over the macros now takes part of the channels' traffic.

Detailed route on the new guides
--------------------------------

==========  =================  =================
pass        first guides       new guides
==========  =================  =================
0           36,626             27,447
1           10,865             8,433
2           10,274             7,661
3           3,228              1,273
4           2,878              916
5           2,757              830
6 to 11     stopped            791, 779, 750, 739, 683, 483
==========  =================  =================

The router's report after the tenth pass puts 523 of the 683 violations on
Metal5 over T1, near the east edge (x 3,100 to 3,300 um), as shorts between
``wave_out_data`` nets at the places where one crosses the others. The output
buffers stand in the stage-two fence in the placer's order, not in pin order,
so the bus has to change tracks on its way across T1, where only Metal5 is
free. On the west side the input pins feed the bus across T0 in pin order,
and only 14 shorts were left there. The port buffers of both stages now stand
at their pins' heights on the macro side of their fences, so that the bus
crosses both macros in pin order and changes order only in the centre. That
change was placed (variant ``waveorder``: WNS +0.058 ns, hold +0.105 ns,
floorplan check 93 of 93, the 258 port buffers within 5.4 um of their pins'
heights on average and 22.5 um at most) but not yet routed.

Detailed route on the pin-order buffers
---------------------------------------

Variant ``waveorder`` (commit c44cc64, decap and fill as above) took the
placement with the port buffers in pin order through the clock tree (flow
SDC: setup +0.01 ns, hold +0.05 ns) and global routing (total overflow 439
tracks, none off the waveform bus). The detailed router on 8 threads:

====  ==========  ==============
pass  violations  pass time (min)
====  ==========  ==============
0     27,263      24.7
1     8,576       27.0
2     7,730       17.4
3     1,389       13.1
4     930         2.5
5     849         1.4
6     827         1.2
7     804         1.3
8     765         2.4
9     755         3.7
====  ==========  ==============

The counts follow the earlier run on the same guides within a few percent,
so buffers in pin order did not cure the bus. The router's report after the
fifth pass puts 757 of the 849 violations on the waveform bus, 697 of them
near the east edge (x 3,080 to 3,260 um, y 820 to 1,000 um): 604 on Metal5
and 152 on Metal4, nearly all shorts between ``wave_out_data`` nets. A few
nets of the bus (``wave_out_data[70]`` and ``[23]`` among them) step across
their neighbours in non-preferred vertical Metal5 at x 3,111 to 3,116 um, 50
to 200 um before their pins, where Metal4 belongs to the macro T1. The 128
port buffers stand within 13 um of their pins' heights on the east side and
22 um on the west after the repairs of the global-route stage, so the steps
come from the router's choice of tracks, not from the order of the buffers.
Off the bus, 92 violations were left, most of them Metal5 and Metal2 shorts.

At the earlier run's pace the later passes take 6 to 17 minutes each with no
sign of ending, so the run was stopped in its eleventh pass. The fix left
for the bus is its own track plan: a Metal5 track for each bit from the
buffer to the pin (pre-routing the bus, or guides written for it) so that no
bit changes track over a macro.

Sign-off run
------------

To reach a routed, filled and signed-off layout in one session, ``make
signoff`` ran on the same variant with the router stopped after its fifth
pass and no antenna repair:

    make signoff FLOW_VARIANT=waveorder DETAILED_ROUTE_END_ITERATION=4 \
      SKIP_ANTENNA_REPAIR_POST_DRT=1 SIGNOFF_OUT=build/signoff/waveorder \
      CHECK_DIR=build/checks_waveorder SIGNOFF_FLAGS="-j 8 --record"

Its results are in runs/first_signoff.rst.
