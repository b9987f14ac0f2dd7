Design review
=============

The plan was reviewed against the requirements before design work began, and a
second time afterwards. Each row is a fault that the review showed with a
failing case, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs (``test=...``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After three completed APB accesses, a core reset alone clears the core
       copy of the request toggle while the APB copy keeps 1, so the core
       repeats the last access and the next read returns stale data. The APB
       reset alone is the mirror case.
     - high
     - Each reset reaches the other half of the handshake through a
       synchronizer and holds both halves in reset. Accesses during either
       reset end with ``apb_pslverr``. Minimum reset 120 ns.
     - ``test=resets``
   * - R2
     - Thresholds on ``pclk`` read by the lanes every window. A threshold
       write from 0x0000FFFF to 0x00010000 during a compare can be seen as
       0 and fail a good window.
     - high
     - Every datapath register is in the core domain behind the handshake.
       Only the bus interface and the interrupt register are on ``pclk``.
     - crossings check of sign-off, ``test=registers``
   * - R3
     - The shared residual port was left out of the lane budget. Two lanes
       draining 48 words each at the burst rate give N x L / 64 of 154 at two
       lanes and 174 at three.
     - medium
     - Two residual buffers per lane, so a window is correlated and aligned
       while the previous one drains. Budget 150 cycles a window, port share
       included. The figure W is measured and held to 160.
     - ``test=workload`` figures ``event_cycles`` and ``window_cycles`` and
       the locked goals
   * - R4
     - The static map ``ch mod LANES`` at three lanes gives lane 0 22
       channels, 3,520 cycles at 160 a window against 3,413, and every lane
       must then reach every template bank.
     - medium
     - 150-cycle budget (3,300 cycles at three lanes). Bank connectivity is
       derived from ``LANES`` when the RTL is elaborated.
     - trial synthesis record in runs/, ``test=workload`` at the lane count
       built, and in a local build at three lanes 3,160 event cycles
       (runs/bench_lane_counts.rst)
   * - R5
     - BIST started in mid-traffic. A_BIST_EN rises while accesses are
       granted, BIST backgrounds overwrite captured samples, lanes process
       them, raise failures and write BIST data into templates.
     - high
     - BIST starts at a quiet point (tags refused, records discarded, lanes
       drained), A_MEN and A_BIST_MEN are held at 0 one cycle either side of
       each A_BIST_EN edge, and template init follows BIST.
     - ``test=bist``, BIST on the final netlist
   * - R6
     - A template-init command raced a lane in flight, whose write-back at
       cycle 140 to 160 kept the old template, and a lane starting during the
       init read half zero and half old.
     - medium
     - The command pauses the scheduler and waits for every lane to go idle
       before writing, while capture goes on.
     - ``test=init``
   * - R7
     - With tags every 400 us, a slot was freed only once its windows were
       processed, so the fifth tag was dropped.
     - high
     - A record stops counting against the four capturing places once all
       64 windows are captured. Overwrites of unread windows are counted
       overruns.
     - ``test=tags``
   * - R8
     - The inhibit waited for ``residual_ready``. With ready low and the FIFO
       full, a stalled lane froze its square and compare stages and the
       inhibit came late.
     - high
     - The energy, compare and flag path never waits for the port. An RTL
       assertion holds the 6-cycle bound.
     - ``test=inhibit`` and the RTL assertions in every run
   * - R9
     - 90 um channels fit neither end of the lane range (1,699 um needed at
       one lane, 390 nets against 374 tracks at three).
     - medium
     - Channel height is (core height - 1,339.4 um) / 4 from the outline
       frozen at RTL freeze.
     - floorplan check in CI, global and detailed route of the full design
       (runs/channel_logic.rst), sign-off's routing and lvs checks of the
       fifth and sixth clean runs (runs/fifth_clean_run.rst,
       runs/sixth_clean_run.rst) and release 1.1 (runs/release_1.1.rst)
   * - R10
     - Template init on eight banks a cycle (about 75 mW) and BIST on 14
       macros (about 132 mW) drew more than the 40 to 70 mW workload, so a grid
       sized for the workload dropped 2.3% in those modes.
     - medium
     - Template init and BIST touch at most two macros a cycle.
     - static IR drop from the project's grid analysis with the BIST run's
       activity, beside the sign-off figure

R9 was reopened by the first global routes at one lane, which overflowed at
the channel mouths with 116 um channels and with 144 um channels alike (the
channel congestion record in runs/). The cause was not the height. The placer
had filled the channels with unrelated logic, and scan chains, clock leaves
and shared nets crossed the macros from one channel to the next. The fix keeps
the outline at 52% and 1.8 to 1, which gives 123.48 um channels at RTL freeze,
and changes the placement. Only each bank's own logic stands in its channel,
every net that reaches two channels is buffered at their mouths, and chains
enter and leave each channel by its mouth. Global route then left 218
congested gcells off the waveform bus, against 16,798 before (the channel
logic record in runs/). The waveform bus itself shows as overflow over T0 and
T1, because the global router counts no Metal5 capacity over a macro while
Metal5 is the top routing layer. Detailed routing decides both, and its result
stands in the README. With Metal5 over the macros counted, the first sign-off
run's detailed route left 92 of 849 violations off the waveform bus after five
passes, and sign-off's LVS found 7 groups of shorts; the channels route, and
the bus kept R9 open (runs/detailed_route.rst, runs/first_signoff.rst). The bus
now has its own track plan and stays out of global routing, which then ends
with no overflow at all; the first ``make signoff`` from a clean checkout
routed the whole design to one violation in 21 passes, a Metal2 short in the
centre's logic, none on the bus or in the channels (runs/track_plan.rst,
runs/release_run.rst); sign-off's routing check of that run kept only that
short. The timing ECO, tried on the same routed database, moved the cells
off the grid's via stack at the short and its route ended with no violation
(runs/eco_trial.rst), and sign-off's LVS check found no short in that
layout; sign-off's routing check has not read it yet. In the second clean
``make signoff`` (commit 4002c25), with decap placed after the route, the
router and the ECO's routes ended at 0 violations and sign-off's LVS check
passed every item; its routing check had not ended when the work was landed
(runs/second_clean_run.rst). In the third clean ``make signoff`` (commit
23776ff) the router ended at 0 violations after 19 passes, and sign-off's
routing check passed every item but opens: 36 nets that the ECO's second
round made were never routed, a fault of the ECO and not of the channels.
Its drc check passed every item (runs/third_clean_run.rst). In the fourth
clean ``make signoff`` (commit 87063aa, ECO of b6cc212) the one-round ECO
left every net routed, but the detailed route ended at 7 markers after its
20 passes, all at one place: ``template_bank_data[293]``, a bank's read data
leaving its channel, shorted to the supply where its Metal4 wire climbs over
the lower edge of template bank 4's macro; the ECO's routes left it shorted
there (runs/fourth_clean_run.rst). The cause was the global route: it
counted every Metal5 track of the gcell row that a macro edge cuts, where
only the tracks beyond the edge can be reached from Metal4, and led the net
down inside the macro. With those tracks taken off the 28 such rows (commit
f878e90), the fifth clean ``make signoff`` (commit b304ddd) routed to 0
violations after 12 passes, each of the ECO's routes ended at 0, and
sign-off's routing (6 of 6 items), lvs (10 of 10), antenna and drc checks
passed (runs/fifth_clean_run.rst). R9 is closed: the channels and the bus
route clean at sign-off. The sixth clean ``make signoff`` (commit 40e3c97),
the first to end in SIGNOFF PASS, routed to 0 violations after 13 passes,
and its routing (6 of 6 items) and lvs (10 of 10) checks passed again
(runs/sixth_clean_run.rst). Release 1.1 (``make release`` of commit
9421249), whose ECO reroutes 1,208 nets in three routes, routed to 0
violations after 13 passes and after each of the ECO's routes, and its
routing (6 of 6 items) and lvs (10 of 10) checks passed
(runs/release_1.1.rst).

For R10 the routed design of the first sign-off run dropped 1.44% on VDD with
the BIST run's activity (76.5 mW, typical corner), under the 1.6% limit, and
0.58% at the workload's power in sign-off's own IR check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A tag reusing a context slot whose windows still wait for a lane gave
       them the new pattern and made them the youngest, so they were aligned
       to the wrong template and left tag order.
     - high
     - Eight event records, each held until its last window has been read. A
       tag takes a free record and never one in use.
     - ``test=tags``
   * - S2
     - Four tags in one scan, then four more when capture ended: the new
       contexts overwrote about 200 unread windows of the old ones at the next
       scan, although the traffic was legal.
     - high
     - Samples are stored once, in a 192-sample ring per channel. A record
       keeps its start position, and an overrun is only a ring wrap onto a
       window that is still needed.
     - ``test=tags``
   * - S3
     - Two tags of one pattern between scans, samples arriving slowly. The
       lane correlated the second window of channel 0 before the first one's
       write-back, so both updates started from the old template (200 and 200
       in place of 200 and 350).
     - medium
     - A lane correlates and aligns one window at a time, so a window's
       template is read after the previous write-back. Only the residual drain
       overlaps the next window.
     - ``test=order``
   * - S4
     - ``presetn`` alone cleared the request toggle, and the core half could
       see the toggle change before the reset, performing a write that no
       master issued, or lose a write enable at a clock edge and take a
       partial threshold.
     - high
     - Foreign resets are asserted synchronously, and the request and
       acknowledge toggles pass two more stages than the reset indication.
       Held address and data are not reset. Each half is released only after
       the other reports itself out of reset.
     - ``test=resets``

ECO 1 review
------------

Functional ECO 1 (``stim_inhibit`` while BIST or the template initializer
runs) was reviewed against the requirements, the interface notes, release
1.1's RTL and the sign-off tool's rules for a frozen layout. It was first built
in metal on release 1.1's database. The RTL now carries the change and the
next layout is built from it, so rows E2 to E4 concern the metal ECO, whose
patch and scripts in eco/ run at commit 8f1df55. The run record *Functional
ECO 1* in runs/ holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - At the edge where the BIST controller leaves BIST_DISABLE it cleared
       busy and set the initializer's start, and the initializer left
       INIT_IDLE only at the next edge. In that cycle both STATUS busy bits
       read 0, no unit refused tags, a tag was accepted, and an inhibit built
       from the busy bits would drop for one cycle. Erratum of release 1.1.
     - high
     - The start is set from BIST_GUARD_OUT, so the initializer's busy bit
       rises where BIST's falls. Listed as an erratum of release 1.1 in the
       README and the integration notes.
     - ``test=bist`` of the patched bench: a tag in every cycle across the end
       of BIST, a STATUS read placed on the first cycle after BIST's busy bit
       falls, and ``stim_inhibit`` checked in every cycle from the start to
       the initializer's end. Against release 1.1's RTL the tag and inhibit
       checks fail.
   * - E2
     - A [frozen] table that lists Metal1 to Metal5 under ``layers`` fails on
       every ECO route, because listed layers must not change at all.
     - high
     - ``layers`` lists only what stays: TopVia1, TopMetal1, TopVia2 and
       TopMetal2. The ECO's global route gives Metal5 no capacity, so its new
       nets are guided on Metal2 to Metal4, but the detailed router moved two
       neighbouring nets, one of them on Metal5, so Via4 and Metal5 are not
       held. The masks that changed (Metal1 to Metal5, Via1 to Via4) are
       reported from the GDS.
     - the ECO configuration's ``frozen`` check and goals, with
       ``nets_rerouted`` recorded
   * - E3
     - An ECO configuration with ``design = "design.json"`` runs the bench,
       coverage, mutants, gate-level runs and ``rtl`` on release 1.1's RTL
       and testbench, so ``rtl`` fails on the inhibit register and the new
       tests never run. The own reset and memory fault checks read the same
       file.
     - high
     - The ECO configuration and the own RTL checks read the patched copy's
       design.json (build/eco1).
     - the ECO configuration's ``rtl``, bench and mutant items, and own checks
       ``reset_x`` and ``memory_fault_rtl`` with the patched copy
   * - E4
     - The synthesized netlist has no ``init_busy`` net, and the initializer's
       state bit 0 and ``inhibit_enable`` are kept inverted in their flops,
       so the inhibit alone takes all four gates of a spare group. An emptied
       group leaves cells beyond 150 um of a complete group.
     - medium
     - The ECO script reads each register's polarity from its cell name and
       takes no group's last free gate, so the six gates come from four
       groups. ``spare_distance`` counts a group while its flop and at least
       one gate are free.
     - own check ``spare_distance`` on the ECO's layout, with the gates used in
       the run record
   * - E5
     - The bench holds eleven runs and the tool allows twelve, so a new run
       for each case fails the design check, and the bench already takes
       about 43 s against the 40 s aim.
     - medium
     - The new cases go into the bist, init, inhibit and resets runs, and no
       run is added.
     - the ECO configuration's design and bench items

RTL defects after release 1.1
-----------------------------

Two defects of release 1.1's RTL were found with directed traffic at one and
at three lanes. Both are repaired in the RTL of release 1.2, whose bench
cases and sign-off passed in ``make release`` of commit dabe926
(runs/release_1.2.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Four records capturing and a tag 1 to 4 cycles after the cycle that
       presents the oldest record's last sample: the tag was dropped, because
       it was judged against counts that the record left only five edges
       after its last sample. Tags every 400 us at 1.92 MS/s in that phase
       lost every fifth event.
     - high
     - The tracker holds the tag and the front it saw four more cycles and
       judges it then, so a record counts as capturing only up to the cycle
       that presents its last sample.
     - ``test=tags``
   * - D2
     - Two windows of one channel that end on the same sample while the
       younger record already has ready windows of the lane: the younger
       window was handed over first, because the scheduler took the record
       from registered pending bits and its channels from the current ones.
     - medium
     - The scheduler takes the chosen record's channels without the bits set
       at the last edge, so they come from the same cycle as its registered
       candidate bits.
     - ``test=order``
