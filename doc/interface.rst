Artifact subtractor interface
=============================

These notes give what is seen at every port and register of
``artifact_subtractor``, in enough detail to verify the block from them. The
arithmetic behind the residuals is in the specification, section "Lane
arithmetic".

Ports
-----

All core-clock ports are sampled or driven at the rising edge of ``core_clk``.

========================  ===  =====  ========  ===========================
port                      dir  width  clock     meaning
========================  ===  =====  ========  ===========================
core_clk                  in   1                core clock, 8.47 ns
core_rst_n                in   1      async     core reset, active low
sample_valid              in   1      core_clk  sample word present
sample_word               in   22     core_clk  [15:0] sample, [21:16] channel
tag_valid                 in   1      core_clk  stimulus tag present
tag_pattern               in   2      core_clk  stimulus pattern
residual_valid            out  1      core_clk  residual word present
residual_data             out  32     core_clk  residual word
residual_ready            in   1      core_clk  spike detector takes the word
stim_inhibit              out  1      core_clk  stop stimulation
irq                       out  1      pclk      interrupt, level
pclk                      in   1                APB clock, 40 ns
presetn                   in   1      async     APB reset, active low
apb_psel                  in   1      pclk      APB select
apb_penable               in   1      pclk      APB enable
apb_pwrite                in   1      pclk      APB write
apb_paddr                 in   12     pclk      APB byte address
apb_pwdata                in   32     pclk      APB write data
apb_prdata                out  32     pclk      APB read data
apb_pready                out  1      pclk      APB ready
apb_pslverr               out  1      pclk      APB error
wave_in_valid             in   1      core_clk  waveform word present
wave_in_data              in   128    core_clk  waveform word
wave_out_valid            out  1      core_clk  waveform word, 2 cycles later
wave_out_data             out  128    core_clk  waveform word, 2 cycles later
tck                       in   1                test clock, 40 ns
trst_n                    in   1      async     TAP reset, active low
tms                       in   1      tck       TAP mode select
tdi                       in   1      tck       TAP data in
tdo                       out  1      tck       TAP data out (falling edge)
scan_mode                 in   1      static    scan clocking and resets
scan_en                   in   1      tck       scan shift enable
scan_in                   in   8      tck       scan chain inputs
scan_out                  out  8      tck       scan chain outputs
========================  ===  =====  ========  ===========================

``scan_mode`` and ``scan_en`` are 0 in functional use. ``tdo`` changes on the
falling edge of ``tck`` and is driven low when the TAP is not shifting.

Samples and tags
----------------

A sample is taken in every cycle with ``sample_valid`` high, out of reset and
outside BIST. There is no ready signal. A tag is taken in every cycle with
``tag_valid`` high and is either accepted or dropped (see "Event records" in
the specification). A sample that arrives in the same cycle as a tag belongs
to that tag's window on its channel.

Residual port
-------------

``residual_valid`` stays high with the word unchanged until a cycle with
``residual_ready`` high. Every accepted window gives 48 words on this port, in
sample order. Words of windows from different lanes interleave.

========  ======================================================
bits      field
========  ======================================================
[15:0]    residual, signed, saturated
[21:16]   channel
[27:22]   sample index in the window, 0 to 47
[29:28]   pattern of the tag
[30]      last sample of the window
[31]      window failed (meaningful where [30] is set, else 0)
========  ======================================================

Waveform port
-------------

``wave_out_valid`` and ``wave_out_data`` in cycle ``t + 2`` equal
``wave_in_valid`` and ``wave_in_data`` in cycle ``t``. During a core reset and
for two cycles after its synchronizer releases it (four cycles after
``core_rst_n`` rises), ``wave_out_valid`` is 0.

Inhibit and interrupt
---------------------

``stim_inhibit`` is high while the inhibit is enabled and any channel's fail
flag is set, BIST is busy or the template initializer is busy. It is the output
of one register and follows each of these one ``core_clk`` cycle later: a fail
flag, STATUS bist_busy and init_busy, and CONTROL.inhibit_enable. It rises within
6 cycles of the lane computing the last residual of a failing window, whatever
``residual_ready`` does, and in any case before that window's last residual
word is offered on the residual port.

From the cycle in which STATUS bist_busy rises to the last cycle of the
initializer that follows BIST, bist_busy or init_busy is 1 in every cycle, and
with the inhibit enabled ``stim_inhibit`` has no low cycle from one cycle after
bist_busy rises to one cycle after init_busy falls. ``stim_inhibit`` is 0 during
a core reset and up to the third ``core_clk`` edge after ``core_rst_n`` rises,
then high for the initializer that follows (about 2,050 cycles, with
``inhibit_enable`` at its reset value 1). The top must hold stimulation off
during the block's core reset.

In release 1.1 ``stim_inhibit`` followed the fail flags only, and in the cycle
after BIST's busy bit fell neither busy bit was set and a tag was accepted
(erratum of release 1.1, fixed in release 1.2).

``irq`` is high while any event status bit is set whose interrupt mask bit is
set. It follows a change of those bits within four ``pclk`` cycles.

APB registers
-------------

The APB slave has wait states: a transfer completes within 8 ``pclk`` cycles of
its access phase. Addresses are byte addresses of 32-bit registers. Bits not
listed read as 0 and ignore writes. An access to an address not listed completes
with ``apb_pslverr`` set, reads 0 and changes nothing. Writes to read-only
registers are ignored without error.

======  ==================  ======  ============  ================================
offset  register            access  reset         fields
======  ==================  ======  ============  ================================
0x000   IDENTITY            RO      0x0A510000+L  [31:16] 0x0A51, [3:0] LANES
0x004   CONTROL             RW      0x00000047    see below
0x008   COMMAND             WO      0             [0] start template init, reads 0
0x00C   STATUS              RO                    see below
0x010   THRESHOLD0          RW      0xFFFFFFFF    energy threshold, pattern 0
0x014   THRESHOLD1          RW      0xFFFFFFFF    pattern 1
0x018   THRESHOLD2          RW      0xFFFFFFFF    pattern 2
0x01C   THRESHOLD3          RW      0xFFFFFFFF    pattern 3
0x020   EVENT_STATUS        W1C     0             see below
0x024   INTERRUPT_MASK      RW      0             same bits as EVENT_STATUS
0x030   FAIL_FLAGS_LOW      W1C     0             fail flag of channels 0-31
0x034   FAIL_FLAGS_HIGH     W1C     0             fail flag of channels 32-63
0x040   WINDOW_COUNT        RC      0             [15:0] windows processed
0x044   FAIL_COUNT          RC      0             [15:0] windows failed
0x048   TAG_DROP_COUNT      RC      0             [15:0] tags dropped
0x04C   OVERRUN_COUNT       RC      0             [15:0] overruns
0x050   PARITY_COUNT        RC      0             [15:0] template parity errors
======  ==================  ======  ============  ================================

``L`` in IDENTITY is the lane count built. RC counters saturate at 0xFFFF, are
cleared by any write and are not changed by a read. OVERRUN_COUNT counts capture
writes that hit a window still needed. Every register is in the core domain and is cleared
by ``core_rst_n`` only.

CONTROL:

======  ==============  =====  ================================================================
bits    field           reset  meaning
======  ==============  =====  ================================================================
[0]     capture_enable  1      tags are accepted
[1]     update_enable   1      lanes write templates back
[2]     inhibit_enable  1      fail flags, BIST and init drive ``stim_inhibit``
[6:4]   ema_shift       4      k of the template update, a write below 2 sets 2, above 6 sets 6
======  ==============  =====  ================================================================

STATUS:

======  ===============  =====================================================
bits    field            meaning
======  ===============  =====================================================
[0]     init_busy        the template initializer is running or waiting
[1]     bist_busy        BIST is running or waiting for its quiet point
[2]     lanes_idle       no lane holds a window or a residual word
[6:4]   capturing        records still capturing (0 to 4)
[11:8]  live_records     records in use (0 to 8)
======  ===============  =====================================================

EVENT_STATUS (each bit is set by its event and cleared by writing 1):

=====  =============  ===================================================
bit    field          set when
=====  =============  ===================================================
[0]    window_fail    a window fails its energy check
[1]    tag_drop       a tag is dropped
[2]    overrun        a capture write hits a window that is still needed
[3]    parity_error   a template word read by a lane has bad parity
=====  =============  ===================================================

Where requests meet
-------------------

Each case gives the outcome, or says that the order is free.

* **Capture write and lane read of one word.** The capture writer wins the
  bank in that cycle and the lane reads in a later one, so the lane sees the
  new sample. Outside an overrun a window's own words are never written while
  a lane reads them.
* **Template write-back and the next read of that channel and pattern.** The
  next window of the channel is in the same lane, which reads its template
  only after the write-back of the previous window is granted. The read sees
  the updated template.
* **APB write and core update of one status bit or fail flag.** Setting wins.
  A bit that is set in the cycle its clear is written stays set, so no event
  is lost.
* **APB write and core increment of one counter.** The counter is cleared and
  the increment is kept, so it reads 1.
* **Template init command against lanes and tags.** The scheduler is paused at
  once. Windows already handed over finish, including their write-back and
  residual words. When every lane is idle the initializer writes all
  templates. Tags and samples are taken throughout, and windows that become
  ready wait and are processed with the zero templates afterwards.
* **Template init after a reset or BIST against tags.** Tags are dropped and
  counted until it ends. A tag is judged in the cycle in which it is presented:
  it is dropped if STATUS bist_busy, or init_busy of a run after a reset or
  BIST, is 1 in that cycle. There is no cycle between BIST and its initializer
  in which both busy bits are 0.
* **Template init command during BIST.** A command while BIST is busy,
  waiting or running, is ignored, as is one while the initializer is busy.
* **BIST against traffic.** On the start request, tags are refused and
  counted, records are discarded (their windows give no residual words), the
  scheduler pauses and the lanes finish the windows they hold, residual words
  included. Then BIST runs. Samples during BIST are ignored. A_MEN and
  A_BIST_MEN are 0 for one cycle either side of each A_BIST_EN edge. After
  BIST the template initializer runs and every template reads zero. No fail
  flag is set by BIST. With the inhibit enabled ``stim_inhibit`` is high from
  one cycle after the start request to one cycle after the initializer ends.
* **A fifth tag.** A tag that finds four records capturing, or no free record,
  is dropped and counted. A record stops counting as capturing in the cycle
  after the one that presents the last sample of its windows, so a tag in any
  later cycle is accepted while at most three older records capture. At 1.92
  MS/s tags every 400 us are all accepted; at a slower sample rate a tag every
  400 us can find four records capturing and is dropped.
* **An overrun.** The sample is written. A pending window that needed the
  position is discarded, one being read is finished as read, and the overrun
  counter and status bit record it.
* **Two windows of one channel in one lane.** They are processed in tag order.
* **Residual words of two lanes.** They interleave word by word. The order
  between lanes is free, and within a lane it is window order and sample
  order.
* **APB access during a reset.** An access during ``presetn`` low, or while the
  core half is in reset or not yet reported out of it, completes with
  ``apb_pslverr`` set, and a write changes nothing. No access is repeated or
  completed twice after either reset ends. A write that either reset cuts may
  or may not take effect.
* **BIST start while BIST runs.** Ignored.
