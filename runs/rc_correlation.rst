Wire capacitance: the flow's estimate against sign-off's extraction
====================================================================

The first ``make signoff`` from a clean checkout (runs/release_run.rst) met
setup on the global routes after the flow's repair (+0.001 ns at slow), yet
sign-off's timing on the extracted layout missed by 1.989 ns. The worst path
runs from ``capture_banks[3].u_arbiter.return_valid`` to the lane's capture
reader, through nets of 0.8 to 1.4 mm:

===================================================  ==============  ===========  =================
net (driver)                                         routed length   global-route  extracted (typical,
                                                                     estimate      sign-off)
===================================================  ==============  ===========  =================
``_078617_`` (``_161686_``, nand2_1)                 844 um          81 fF        209 fF
``net31540`` (``place31541``, buf_2)                 1,400 um        196 fF       318 fF
===================================================  ==============  ===========  =================

The estimates come from ``estimate_parasitics -global_routing`` on the
run's 5_1_grt.odb (build/diag, not part of the flow), the lengths from the
final database, the extracted values from sign-off's typical SPEF.

Fit per layer
-------------

scripts/rc_fit.py sums each net's routed length per layer and fits the
extracted total capacitance as a sum of per-layer values and a constant.
On 10,616 nets drawn at random from the same run (typical corner):

    openroad -python -exit scripts/rc_fit.py -- \
      --odb build/signoff/full/layout/final.odb \
      --spef build/signoff/full/parasitics/typ_1p20V_25C.spef


=========  ==========  ================  ==================  =====
layer      wire        fitted (fF/um)    platform (fF/um)    ratio
=========  ==========  ================  ==================  =====
Metal2     165.9 mm    0.1152            0.1691              0.68
Metal3     529.6 mm    0.1897            0.1828              1.04
Metal4     128.3 mm    0.1351            0.1665              0.81
Metal5     340.0 mm    0.1987            0.0857              2.32
=========  ==========  ================  ==================  =====

A constant of 0.81 fF a net takes the vias and the ends. Metal2 to Metal4 lie
within the platform's values or under them, so the flow's estimates there err
on the safe side. Metal5 is the outlier: the platform's value is 2.3 times
under the extraction on this design, where Metal5 carries the channel traffic
over the macros in dense runs under the TopMetal1 straps. The long nets of
the worst paths run on Metal5.

Change
------

global_route.tcl sets Metal5 to the fitted 0.199 fF/um (keeping the
platform's resistance) before the repairs of the global-route stage. Metal2
to Metal4 keep the platform's values. The placement and clock-tree stages use
the platform's averages as before.

The change has been run through global routing only, from the clean run's
clock tree (variant ``rcfit``, 3 threads). With Metal5 at the fitted value the
stage's repair sees what sign-off saw:

========================  ==========================  ==========================
global-route stage        platform Metal5 (clean run)  fitted Metal5 (``rcfit``)
========================  ==========================  ==========================
repair_design             8 buffers in 9 nets          105 buffers in 106 nets
setup before repair       -0.513 ns, 93 endpoints      -1.020 ns, 284 endpoints
setup after repair        +0.001 ns                    -0.503 ns, 9 endpoints
hold buffers              207                          185
antenna repair            294 diodes, then none left   291 diodes, then none left
========================  ==========================  ==========================

So the estimate now shows the miss before routing, and the repair closes
all but nine endpoints; the worst is in the lane's capture reader
(``words[2][31]``), the same group as sign-off's worst path, which is fed from
a capture bank's ``return_valid`` over about 1.4 mm. Such paths need more
than buffering: a register stage at the channel mouth, or the reader's select
logic moved towards the banks. The nine endpoints were not read one by one. The detailed route and sign-off of this change are the
next full run.
