Artifact subtractor specification
=================================

The artifact subtractor removes the stimulus artifact from the 64 recording
channels of the neural interface. Every stimulus tag opens a 48-sample window
on each channel. A lane aligns the stored template of the tag's pattern to
each window, subtracts it, streams the residual to the spike detector, updates
the template and checks the residual energy against a per-pattern threshold.
The block also carries the stimulation engine's waveform bus from west to east
through exactly two register stages.

The block is one flat level, ``artifact_subtractor``, in IHP SG13G2. It holds
14 single-port SRAM macros of 512 x 64 bits and one lane. The lane count was
set from the trial synthesis to the value whose cell count comes nearest
32,000 (runs/ keeps the counts). The core clock runs at 118 MHz (8.47 ns).

Ports, registers and everything that can be seen at them are specified in the
interface notes (the document "Artifact subtractor interface"). This document
gives the function, the arithmetic, the storage maps, the clocks and resets,
the test features, and the floorplan with its sizes and margins.

Data flow
---------

We keep every sample once. A sample word (16-bit sample, 6-bit channel) is
written into the capture ring of its channel. A stimulus tag allocates an event
record that remembers the tag's pattern and where each channel's window starts
in its ring. When the 48th sample of a channel's window has been written, the
window is ready. The lane scheduler hands ready windows to the lanes, oldest
event first. A lane reads the window and its template, correlates them, fits
the peak, aligns the template, subtracts it and writes the updated template
back. The residual words leave through the residual port, and the energy
verdict goes straight to the event flags.

Normal operation needs no software beyond setting the thresholds and the
enables. After a core reset the template banks are cleared to zero by the
template initializer (2,048 cycles), and tags are accepted once it is done.

Parameters
----------

=====================  =====  ================================================
name                   value  meaning
=====================  =====  ================================================
``LANES``              1      lanes built (1 to 3), in the package
                              ``artifact_pkg``
channels               64     recording channels
window                 48     samples per channel and event
ring                   192    samples per channel in the capture ring
event records          8      tags whose windows may be live at once
capturing records      4      tags whose windows may still be filling
patterns               4      stimulus patterns, one template set each
=====================  =====  ================================================

Channel ``ch`` is served by lane ``ch mod LANES``.

Capture ring
------------

Each channel owns a ring of 192 samples in the six capture banks. The write
position ``wp[ch]`` (0 to 191) of each channel starts at 0 after a core reset
and advances by one, modulo 192, with every accepted sample of that channel.

* Ring word ``r = wp / 4`` (0 to 47) holds four samples, sample ``wp mod 4``
  in bits ``[16 j + 15 : 16 j]`` with ``j = wp mod 4``.
* Word ``r`` of channel ``ch`` lies in capture bank ``r mod 6`` at address
  ``{ch[5:0], r div 6}`` (6 + 3 bits). The 3,072 words fill the six banks
  exactly, each address used once.
* A sample is written with a 16-bit bit mask, so the other three samples of
  the word are untouched. One write is made per accepted sample.

A sample is accepted in every cycle in which ``sample_valid`` is high, the core
is out of reset and memory BIST is not running. The capture writer registers
the sample, looks up its write position in the next cycle and writes it in the
cycle after that. It has priority at every capture
bank, so the write is always granted then, even at one sample a cycle, well
beyond the burst limit of one every 8 cycles.

Event records
-------------

Eight event records hold the tags. A record is free, capturing or waiting.

* A tag is accepted when tag capture is enabled, BIST is idle, no initializer
  run after a reset or BIST is busy, fewer than four records are capturing and
  a record is free.
  It takes the free record of lowest index, which becomes capturing and the
  youngest record. Otherwise the tag is dropped, the tag drop counter
  increments and the tag drop status bit is set.
* The record stores the tag's pattern and a start position. The start
  position ``S`` is the largest write position among all channels at the tag
  (taken around the ring), and for each channel a lag bit that is set where
  that channel's write position was behind ``S``. The window of channel ``ch`` starts at ring position
  ``S - lag[ch]`` (modulo 192), which is the first sample of that channel that
  arrives after the tag.
* A scanning front end keeps every channel's write position within one of the
  others, so this is exact. Where a channel lags by more than one sample, its
  window starts at ``S - 1`` and so leaves out the first samples after the tag.
  We list this as a limitation of the front end's contract.
* A window is ready once the write of its 48th sample (ring position start +
  47) has been granted at its capture bank. The record keeps a captured bit
  and a pending bit per channel. When all 64 captured bits are set the record
  becomes waiting. A record stops counting as capturing in the cycle after the
  one that presents the last sample of its windows.
* A waiting record becomes free when no pending bit is left and no lane is
  still reading one of its windows. A new tag never reuses a record in use, so
  the pattern and age of old windows are never overwritten.

The record's age order is kept by an 8 x 8 age matrix. Per-channel template
order follows from it, because an older tag's window on a channel completes
no later than a younger one's, and the scheduler takes the older record where
both are ready.

Overrun
~~~~~~~

A sample written at ring position ``p`` of channel ``ch`` overruns where an
older window of that channel still needs position ``p``. That is a pending
window, or one that a lane is still reading, whose 48 positions contain
``p``. The sample is written. A pending window so hit is discarded (its pending
bit is cleared and it gives no residuals and no template update). A window that
a lane is already reading is finished with whatever data it read. In both
cases the overrun status bit is set, and the overrun counter increments once
for every capture write that hits one or more such windows. With
192 positions per channel this needs the lanes to be more than 144 samples
(4.8 ms) behind, which legal traffic never reaches.

Lane scheduler
--------------

The scheduler hands one window to a lane whose input is free, at most one per
cycle. For lane ``l`` it takes the oldest record that has a pending window of a
channel with ``ch mod LANES = l``, and in it the lowest such channel. Handing
over clears the pending bit and passes the record number, channel, pattern,
start position, threshold, EMA shift and update enable to the lane. These are
taken from the core registers at that moment and held for the window.

A channel is never in two lanes, because every channel has one lane. Within a
lane windows are processed strictly in order, and a window's template is read
after the previous window's write-back, so template updates of a channel are
applied in tag order.

The scheduler can be paused by the template initializer and by BIST. Paused,
it hands over nothing, and it reports when every lane is idle.

Lane arithmetic
---------------

All values are two's complement. ``>>>`` is an arithmetic shift right (floor
division by a power of two). ``clamp(i)`` limits an index to 0 to 47, so the
edge samples are repeated beyond the window.

Inputs of one window:

* ``x[n]``, n = 0 to 47, the 16-bit samples in ring order from the start
  position.
* ``T[n]``, the 20-bit template of the channel and the tag's pattern, in
  sixteenths of a sample unit.
* ``k``, the EMA shift (2 to 6), ``H``, the pattern's 32-bit threshold, and the
  update enable.

Correlation
~~~~~~~~~~~

``t[n] = T[n] >>> 4`` (16 bits). For each lag ``l`` of -1, 0 and +1::

    C(l) = sum over n = 0..47 of x[n] * t[clamp(n + l)]

Each product has 32 bits and each sum 38 bits.

Parabolic fit
~~~~~~~~~~~~~

::

    num = C(-1) - C(+1)
    den = 2 * C(0) - C(-1) - C(+1)

The peak of the parabola through the three sums lies at lag ``-num / (2 den)``.
The shift ``s`` in eighths of a sample is 0 where ``den <= 0``. Otherwise::

    q = min(8, floor((8 * |num| + den) / (2 * den)))
    s = -q where num > 0, else q

so ``s`` is the peak rounded to 1/8 sample (halves away from zero), limited to
one sample either way. ``q`` is found by a sequential restoring division over
four quotient bits, with quotients above 8 saturated.

Alignment
~~~~~~~~~

``i0 = s >>> 3`` and ``f = s mod 8`` (0 to 7), so ``s = 8 i0 + f``. The aligned
template is the 4-tap Catmull-Rom interpolation at ``n + s/8``::

    a[n] = (sum over m = -1..2 of W[f][m] * T[clamp(n + i0 + m)] + 512) >>> 10

The weights are exact in units of 1/1024:

=====  =======  =======  =======  =======
f      W[f,-1]  W[f,0]   W[f,1]   W[f,2]
=====  =======  =======  =======  =======
0      0        1024     0        0
1      -49      987      93       -7
2      -72      888      232      -24
3      -75      745      399      -45
4      -64      576      576      -64
5      -45      399      745      -75
6      -24      232      888      -72
7      -7       93       987      -49
=====  =======  =======  =======  =======

``a[n]`` has 22 bits and is in sixteenths of a sample unit.

Subtraction and energy
~~~~~~~~~~~~~~~~~~~~~~

::

    r[n] = sat16(x[n] - ((a[n] + 8) >>> 4))
    E    = sum over n of r[n] * r[n]            (36 bits, unsigned)
    fail = (E >> 4) > H                          (32-bit unsigned compare)

``sat16`` limits to -32768 and 32767.

Template update
~~~~~~~~~~~~~~~

Where the update is enabled::

    T'[n] = T[n] + (((x[n] << 4) - T[n]) >>> k)

``T'`` lies between ``T`` and ``x << 4``, so it always fits in 20 bits. The
update uses the unaligned template, so the stored template follows the
artifact's latest position. With the update disabled the template words are
not written.

Template words and parity
-------------------------

Template bank ``ch mod 8`` holds channel ``ch``. Word ``w`` (0 to 15) of
pattern ``pt`` lies at address ``{ch[5:3], pt[1:0], w[3:0]}``. It holds
samples ``3w``, ``3w + 1`` and ``3w + 2`` in bits ``[19:0]``, ``[39:20]`` and
``[59:40]``. Bit ``60 + i`` (i = 0 to 3) is the even parity of the data bits
``j < 60`` with ``j mod 4 = i``, so a word of zeros has zero parity.

Every template word that a lane reads is checked. A mismatch sets the parity
error status bit and increments the parity error counter. The window is
processed with the data as read, and its write-back stores fresh parity.

Lane timing
-----------

A lane works on one window at a time through two steps in series, and drains
residuals from two residual buffers while the next window is worked on.

* Correlate: the window's 12 or 13 capture words and the 16 template words
  are read and the sums formed, with every multiply pipelined over two
  stages. Any arrangement that gives the same ``num`` and ``den`` as the three
  sums ``C(l)`` is allowed, and the lane forms them directly with two
  multipliers.
* Align: the fit, then one sample a cycle through interpolation, subtraction,
  squaring and the template update, with the updated words written back. The
  residuals fill a free residual buffer. The align step starts only with a
  residual buffer free, and from then on runs to its end without waiting for
  ``residual_ready``.
* Drain: 48 residual words go to the residual merge in sample order.

The budget is 150 cycles from one window's start to the next one's under full
capture traffic (one sample every 8 cycles; faster samples take bank cycles
from the lanes), including the lane's share of the residual port. The bench
measures the figures ``event_cycles`` and ``window_cycles`` against the
limits ``event_cycles * LANES / 64 <= 160`` and ``window_cycles <= 160``.

Residual port and verdicts
--------------------------

The residual merge takes words from the lanes in turn, one word from each lane
that has one, into a four-word FIFO that drives ``residual_valid`` and
``residual_data``. The word layout is in the interface notes. Only residual
words wait for ``residual_ready``. A lane reports its verdict (channel,
pattern, fail) at most three cycles after it computes the last residual of a
window. The event flags register a failure into the channel's sticky fail flag
in the next cycle, and ``stim_inhibit`` follows one cycle later, so the
inhibit is asserted within 6 cycles of that last residual whatever the state
of ``residual_ready``. A testbench assertion in the RTL holds this.

The inhibit stays asserted while any fail flag is set and the inhibit is
enabled. Software clears flags by writing ones to them.

While BIST or the template initializer runs, records are discarded or tags are
dropped and nothing is subtracted, so stimulation in that time would leave its
artifact in the recording. ``stim_inhibit`` is therefore also asserted, while
the inhibit is enabled, whenever STATUS shows BIST or the initializer busy
(after a reset, after BIST or on the command). It is the output of one
register, so it follows each of these conditions one cycle later:

=====================================================  =======================
change                                                  ``stim_inhibit``
=====================================================  =======================
STATUS bist_busy or init_busy rises                     high one cycle later
the last busy bit falls, no fail flag set               low one cycle later
a fail flag is set                                      high one cycle later
CONTROL.inhibit_enable written                          follows one cycle later
core reset released by its synchronizer                 high one cycle later
=====================================================  =======================

From the cycle in which BIST's busy bit rises to the last cycle of the
initializer that follows it, at least one busy bit is set in every cycle, so
with the inhibit enabled ``stim_inhibit`` has no low cycle from one cycle after
the start until one cycle after the initializer ends. During a core reset the
register is cleared, so ``stim_inhibit`` is 0 during the reset and in the first
cycle after its synchronizer releases it (up to the third ``core_clk`` edge
after ``core_rst_n`` rises). It is then high for the initializer that follows,
about 2,050 cycles with ``inhibit_enable`` at its reset value. The top must hold
stimulation off during the block's core reset itself.

Release 1.1 differs in two ways. Its ``stim_inhibit`` followed only the fail
flags, and BIST left it as it was. It also had one cycle after BIST in which
neither busy bit was set: the BIST controller cleared busy at the edge where it
started the initializer, which left its idle state only at the next edge, so a
tag in that cycle was accepted. This is an erratum of release 1.1.

Template initializer
--------------------

The initializer writes zero words (zero parity) to all 4,096 template words,
two banks at a time (banks ``2i`` and ``2i + 1`` together), in 2,048 cycles.
It runs after a core reset, after BIST and on the APB command. On the command it
first pauses the scheduler and waits for every lane to go idle, while capture
goes on and tags are still accepted. After a reset or BIST, tags are dropped
and counted while it runs. After BIST the BIST controller starts it while the
macros leave BIST, so the initializer's busy bit rises at the edge where
BIST's falls. Two banks a cycle keep the supply current near the
functional peak.

Bank arbitration
----------------

Every bank has its own arbiter. Requests come from registers in the
requesters. The grant and the address, data and mask select are decided and
reach the macro pins in the same cycle.

* Capture banks: the capture writer first, then the lanes' read ports in turn
  (round robin).
* Template banks: the template initializer, which runs only with the lanes
  idle, else the lanes' template ports in turn. At two lanes each template
  bank is reached by one lane only (even banks by lane 0), and at three lanes
  by all of them.

A read granted in cycle ``t`` is captured by the macro at the edge that ends
``t``. Its data is in the bank's read register at the end of ``t + 1``, reaches
the lane with a valid bit in cycle ``t + 2`` and is registered there, so the
lane uses it from cycle ``t + 3``. A capture write and a lane read of the
same word in one cycle cannot both be granted, so the read sees the word
either before or after the write, in grant order.

Waveform pass-through
---------------------

``wave_in_valid`` and ``wave_in_data`` pass through two register stages to
``wave_out_valid`` and ``wave_out_data``, so the output equals the input two
core cycles earlier. The first stage sits beside the west macro column and the
second beside the east one. There is no other logic on the path. The valid bit
is cleared by a core reset. The data registers are not reset.

Clocks
------

=========  ========  =====================================================
clock      period    domain
=========  ========  =====================================================
core_clk   8.47 ns   datapath, banks, core registers, BIST controller
pclk       40 ns     APB bus interface and the interrupt register
tck        40 ns     JTAG TAP, and every register in scan shift
=========  ========  =====================================================

The three clocks are asynchronous to each other. The crossings are the APB
request and acknowledge (toggles through two-flop synchronizers, with address,
write data and read data held stable while the toggle is in flight), the BIST
start and status between ``tck`` and ``core_clk`` (a toggle, and quasi-static
status bits read only after a synchronized done bit), the interrupt level
(one synchronizer into ``pclk``) and the resets.

In scan mode (``scan_mode`` high) the clock muxes switch ``core_clk`` and
``pclk`` to ``tck``. Clock gates (the kit's ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, test enable on ``scan_mode``) stop each idle lane and
each bank's read register.

The core tree is built for the registers and clock gates alone, with at most
eight loads on any buffer, because Liberty limits every IHP cell to a fanout
of 8. The macros' clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off the
clock net before the tree is built. Afterwards each macro gets a buffer of its
own beside its pins, fed from the point of the tree whose latency brings the
pins 0.4 ns ahead of the mean of the bank's own read registers at the slow
corner. The read registers capture the macro's output, so the lead counts
from them.

The targets after routing, at the slow corner in func mode, are a register
skew of at most 0.40 ns over every ``core_clk`` register, gated lanes and
banks included, and a lead of 0.3 to 0.5 ns at every macro.
``scripts/check_clock_skew.py`` measures both on the final layout with its
extracted wires. The global route balances both on placement estimates,
and the timing ECO on the routed database balances them once more on the
extracted wires: a delay cell at the clock buffer of a macro that leads by too
much, and at the clock pin of each register that runs before the rest.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In scan mode each reset comes straight from its
port.

=============  ==========  ==================================================
reset          minimum     what it clears
=============  ==========  ==================================================
core_rst_n     120 ns      all core-clock logic: capture pointers, records,
                           lanes, residual FIFO, flags, counters, core
                           registers, BIST controller, the core half of the
                           APB handshake. Then the template initializer runs.
                           A BIST that is requested, waiting or running is
                           cancelled and does not run after the reset.
presetn        120 ns      the APB half of the handshake and the interrupt
                           register. Core registers keep their values.
trst_n         120 ns      the TAP (to Test-Logic-Reset, IDCODE selected).
                           A BIST that is running completes.
=============  ==========  ==================================================

120 ns is three cycles of the slowest clock (40 ns). It covers the two-flop
synchronizer of each domain plus one cycle, and the two-cycle synchronized
view of that reset in the other half of the APB handshake.

Every reset reaches the other half of the APB handshake through a synchronizer,
so its assertion is seen there synchronously. A half is held in reset while its
own reset or the other half's synchronized reset is asserted. The request and
acknowledge toggles pass two further register stages after their
synchronizers, so the reset indication always arrives before a toggle edge
caused by the same reset, and neither half can repeat or complete a stale
transfer. The held address and data are never reset. The APB half accepts a
transfer only after the core half reports itself out of reset through the
same kind of synchronizer. Until then, and while ``presetn`` is low, an access
completes at once with ``apb_pslverr`` set.

No port accepts a transfer while the logic behind it is in reset. Samples and
tags are ignored during a core reset, and ``residual_valid``,
``stim_inhibit`` and ``wave_out_valid`` are low.

Test
----

Scan
~~~~

``scan_mode`` selects ``tck`` for the core and APB trees and bypasses the
reset synchronizers. ``scan_en`` shifts eight chains at 25 MHz from
``scan_in[7:0]`` to ``scan_out[7:0]``. The chains are stitched after placement,
balanced within 5%, with a lockup latch wherever a chain changes clock tree.
The TAP is not in the chains, and no chain ends on a synchronizer's first
stage. In the RTL the scan outputs are tied low.

Memory BIST
~~~~~~~~~~~

BIST is started over JTAG and runs on ``core_clk``. It starts only at a quiet
point: tags are refused, open records are discarded, the scheduler is paused
and the lanes drain. A tag presented in the cycle of the start request or in
the three cycles before it is discarded with the open records and is never
counted as dropped. Then the 14 macros are tested two at a time (T0 with T1,
and so on to C4 with C5) through their BIST ports with March C-::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

using all-zero and all-one words. A_MEN and A_BIST_MEN are held at 0 for one
cycle either side of each A_BIST_EN edge. Each bank compares its own read
data and sets its fail bit. At the end the template initializer runs, and the
scheduler resumes. BIST's busy bit is set from the start request until the
edge where the initializer's rises. The TAP reads busy, done and the 14 fail bits.

JTAG TAP
~~~~~~~~

A standard IEEE 1149.1 TAP controller with a 4-bit instruction register.

===========  =====  ===================================================
instruction  code   data register
===========  =====  ===================================================
IDCODE       0001   32 bits, ``0x0A510001``
BIST_CTRL    1000   1 bit, start on Update-DR when 1
BIST_STATUS  1001   16 bits: [13:0] fail per macro, [14] done, [15] busy
BYPASS       1111   1 bit (also every unused code)
===========  =====  ===================================================

Fail bit order is T0 to T7 in bits 0 to 7 and C0 to C5 in bits 8 to 13.

Timing modes
------------

==========  ==========================================================
mode        case
==========  ==========================================================
func        ``scan_mode`` = 0, ``scan_en`` = 0, A_BIST_EN = 0
shift       ``scan_mode`` = 1, ``scan_en`` = 1, every register on tck
bist        func with every macro's A_BIST_EN = 1
==========  ==========================================================

The flow's own constraints leave ``scan_en`` free, so capture paths are
repaired too.

Units
-----

One module per file. SRAMs, clock gates, clock muxes and synchronizers are
behind wrappers (``sram_512x64``, ``clock_gate``, ``clock_mux``,
``synchronizer``, ``reset_synchronizer``).

==================  =====================================================
unit                contents
==================  =====================================================
lane                correlate, fit, align, residual buffers, verdict
context_tracker     write positions, event records, overrun detection
lane_scheduler      window hand-over, pause and idle report
capture_writer      sample register, ring address and mask
bank_arbiter        grant and select for one bank
bank                macro, read register, BIST data and compare
template_init       zero writes, two banks a cycle
residual_merge      round robin into a four-word FIFO
event_flags         sticky fail flags, inhibit, status and counters
waveform_pipe       two register stages
apb_slave           bus interface, request half, interrupt register
core_regs           core registers, acknowledge half
mbist_controller    quiet point, March C-, guard cycles
jtag_tap            TAP controller, IDCODE, BIST control and status
==================  =====================================================

Floorplan
---------

The outline is a rectangle of about 1.8 to 1, wide west to east, sized for 52%
utilization of standard cells and macros over the core at placement. The macros
take 14 x 784.48 x 191.34 um = 2.10 mm2. The outline was fixed at RTL freeze
from the placed standard-cell area of 1.040 mm2 (scan flops, buffers and repair
included):

====================  ==============================  ==========
item                  size                            area
====================  ==============================  ==========
core                  3,297.60 x 1,833.30 um          6.045 mm2
die                   3,317.76 x 1,855.98 um          6.158 mm2
core margin           10.08 um (x), 11.34 um (y)
macro channel         123.48 um high, 784.48 um deep
====================  ==============================  ==========

The core width is rounded to the 0.48 um site and the height to a whole number
of row pairs (3.78 um), which gives 52.0% and 1.799 to 1.

* Two macro columns of seven, flush with the west and east core edges. West
  holds C0, C2, C4, T0, T2, T4, T6 from north to south, and east holds C1, C3,
  C5, T1, T3, T5, T7. At two lanes, lane 0 in the west half and lane 1 in the
  east half would sit beside their template banks. With the one lane built,
  the lane sits in the centre and reaches every bank of both columns.
* Pairs face each other across a shared channel with their backs abutted,
  giving four channels per column that all open into the centre. The channel
  height is (core height - 7 x 191.34 um) / 4, 123.48 um at the frozen outline.
* Each bank's read register, BIST collar and input select sit in its channel
  along the pin edge, where the address and clock pins lie near the middle of
  the edge. Nothing else is placed in a channel. Global placement runs with the
  channels blocked, and then every cell named after a bank, with the gates that
  serve only that bank's channel, moves to the mean position of the macro pins
  and channel cells that it connects to.
* Each bit of the capture reader's words is ORed from the capture banks of
  both columns. After global placement the bit's word registers, hold mux and
  OR gates move midway between the channel cells that feed them, each bit at
  its own height within their span, and the word enables move to the mean of
  their loads. No bit then runs to one column's inner edge and back, and the
  bits' wires do not share one row.
* A net that reaches two or more channels gets a buffer at the mouth of each,
  so that it joins them through the centre and never crosses a macro, where
  Metal2 to Metal4 are blocked. Scan chains enter each channel at its mouth and
  leave by it.
* The centre region (about 1,530 um wide) holds the capture writer, tracker
  and scheduler to the north beside the sample pins, the lanes at mid height,
  and the residual merge, flags, APB, BIST and TAP to the south.
* The waveform bus enters and leaves on Metal5 over T0 and T1, whose Metal5
  grid straps are left out inside that band.
* Stage one of the waveform pipe stands at the inner edge of T0 and stage two
  at that of T1, each bit in the row of cells at its pin's height. From the
  macro edge inward a row holds the port buffers of its four or five bits and
  then their registers, both in pin order, so no bit crosses another between
  its Metal5 track and its register. Every port buffer is an sg13g2_buf_8,
  sized for about 800 um of Metal5 and the neighbour's pin, and no later
  repair resizes it. Each input has an antenna diode on its buffer's macro
  side.
* Spare groups (gates and a scan flop, inputs tied) stand on a grid of about
  200 um, so every cell is within 150 um of one. The centre region gets a
  grid of cells no larger than 200 x 200 um with a group at each centre, whose
  farthest point is 141 um away, and each channel gets a row of groups at most
  200 um apart along its middle (at most 118 um to any point of a 123 um
  channel). Each group holds a nand2, a nor2, an inverter, a mux2 and a scan
  flop on the core clock, all inputs on tie cells.
* Decap cells go into the empty rows after the last detailed route. Each gap
  keeps one plain fill site next to every cell that it touches, so that no
  decap Metal1 comes within spacing of a via landing on a neighbour's pin,
  and the rest of the gap takes decap_8 and decap_4 cells. The plan had decap
  in place before detailed routing. With its 200,000 cells in the rows the
  router ran five times slower, and a whole run no longer fitted a working
  day.

Power
-----

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal
straps and TopMetal1 vertical straps. TopMetal2 belongs to the chip. Supply
enters at five TopMetal1 taps per rail along each of the north and south
edges, and these ten points per rail are the feed points for static IR drop.
The limit is 2% per rail at 1.25 times the peak workload's power, so 1.6%
(19.2 mV) at the workload's own power.

* TopMetal1 straps are 8 um wide, a VDD and VSS pair every thirtieth of the
  core width (108 um at 3,245 um), and the Metal1 rails join them through via
  stacks.
* Over the rows of the centre region, a pair of 2 um Metal5 straps runs every
  seventh row pair (52.92 um), each strap right above a rail of its own net,
  so it reaches TopMetal1 through the rails' via stacks. The channels have no
  Metal5 straps, because the bank buses need their Metal5.
* Over each macro, 2 um Metal5 straps at a 25 um pitch cross its Metal4 supply
  pins and join TopMetal1.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) the macro's clock-to-output is 6.42 to 6.56
ns, or 6.89 ns with the 5% derate. With 0.25 ns of uncertainty and 0.2 ns of
setup, the read register keeps about 1.1 ns for wire and skew, so it sits at
the pin edge with no logic in front, and the macro clocks are 0.3 to 0.5 ns
early. A request register reaches the macro pins in one cycle with about 7 ns
for arbitration, select fanout and up to 2 mm of wire. The waveform ports have
4.2 ns outside, about 3.8 ns inside and 0.8 mm of Metal5 to the first stage.
