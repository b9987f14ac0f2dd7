Integration notes
=================

``artifact_subtractor`` is one flat hard block in IHP SG13G2 that subtracts
the stimulus artifact from 64 recording channels and carries the stimulation
engine's waveform bus from west to east. It holds 14 SRAM macros of 512 x 64
bits, runs its datapath on ``core_clk`` and its APB on ``pclk``, and is tested
through JTAG and eight scan chains on ``tck``. These notes are for the chip
team that places it. Ports and registers are specified in the interface notes,
and the function in the specification.

Build
-----

One lane is built (``LANES`` = 1 in ``artifact_pkg``), so the IDENTITY register
reads 0x0A510001, the same value as the TAP's IDCODE. In release 1.2
(``make release`` of commit dabe926, run record *Release 1.2*) the bench
reported one lane, and the own check ``bist_netlist`` read IDCODE 0x0A510001
from the final netlist.

Release 1.2 and the errata of release 1.1
-----------------------------------------

Release 1.2 (``make release`` of commit dabe926, run record *Release 1.2*)
is a new layout of RTL that carries functional ECO 1 and two repairs (run
record *Eighth clean run*). Its cells, placement and routing are
new. The outline, ports, pin order and macro placement follow the same
floorplan files as release 1.1. Four things differ at the ports:

* ``stim_inhibit`` is also high while BIST or the template initializer runs
  (after a reset, after BIST or on the COMMAND bit), with ``inhibit_enable``
  set. In release 1.1 it followed the fail flags only.
* Erratum of release 1.1: in the core cycle after BIST ends, neither STATUS
  busy bit was set and a tag presented in that cycle was accepted, although
  the interface notes drop every tag until the initializer after BIST ends. A
  chip with release 1.1 should present no tag until STATUS reads both busy
  bits 0 after a BIST.
* Erratum of release 1.1: with four records capturing, a tag presented 1 to 4
  core cycles after the cycle that presents the oldest record's last sample
  was dropped. Stimulation at the highest tag rate in that phase lost every
  fifth event.
* Erratum of release 1.1: where two windows of one channel ended on the same
  sample, the younger tag's window could be processed first, so its residual
  words came first and the two template updates were applied out of tag
  order.

Release 1.2 has none of these errata.

Outline and layers
------------------

The block is a rectangle with its origin at the lower left corner of the die.
The outline was fixed at RTL freeze (run record *RTL freeze*), and sign-off's
placement check of release 1.2 measured the same sizes.

===========  ==========================  ==========
item         size (um)                   area (mm2)
===========  ==========================  ==========
die          3,317.76 x 1,855.98         6.158
core         3,297.60 x 1,833.30         6.045
core margin  10.08 (x), 11.34 (y)
===========  ==========================  ==========

The macros stand in two columns of seven against the west and east core edges,
and the logic fills the centre and the channels between the macros.

=========  ==========================================  ==========================
layer      use in the block                            over the block
=========  ==========================================  ==========================
Metal1     supply rails and cell wiring                obstructed
Metal2     signals                                     obstructed
Metal3     signals                                     obstructed
Metal4     signals, north and south pins               obstructed
Metal5     signals, west and east pins, supply straps  obstructed
TopMetal1  supply straps and the 20 supply taps        obstructed
TopMetal2  fill only (see "TopMetal2 fill")            free for the chip
=========  ==========================================  ==========================

The abstract obstructs Metal1 to TopMetal1 over the whole outline and nothing
on TopMetal2. Sign-off's routing check of the clean run found no signal net
above Metal5 and no supply net above TopMetal1, and its wire figures show no
routed signal wire on Metal1, TopMetal1 or TopMetal2.

Pins
----

The pin order is kept in ``flow/pin_order.txt``, one row per port with its
interface, edge, layer, order along the edge and pitch. The floorplan places
every signal pin from that file, and the own check ``pin_order`` holds the
final layout to it. Order counts from the west end of the north and south
edges and from the south end of the west and east edges.

* North, west to east: ``sample_word[21]`` down to ``sample_word[0]`` and
  ``sample_valid``, then ``core_clk`` and ``core_rst_n`` at the middle of the
  edge, then the tags.
* South, west to east, between the two macro columns: the test ports, the APB
  with ``irq`` after it, and the residual port with ``stim_inhibit`` after it.
* West and east: ``wave_in`` and ``wave_out`` on Metal5 over the middle macro
  of each column, the valid bit lowest and data bit 0 next to it.

Every other signal pin is on Metal4. North and south pins are 0.26 um wide and
1 um deep, west and east pins 1 um deep and 0.26 um high. The centre of every
pin, supply taps included, is listed in the pin table at the end of these
notes.

Supply
------

The block's grid is Metal1 rails, Metal5 straps and TopMetal1 straps. It is fed
only at 20 TopMetal1 taps, five per rail on each of the north and south edges,
and the chip connects its TopMetal2 to them. Each tap is 8 um wide and reaches
10 um into the die. The VDD taps are centred at x = 418.28 um and every
659.52 um after it, and each VSS tap lies 54.96 um west of a VDD tap. The pin
table lists all 20. The GDS holds TopMetal2 fill over and beside the taps
(see "TopMetal2 fill").

The specification limits the block's own static drop to 1.6% per rail
(19.2 mV) at the peak workload's power, with ideal supplies at the taps. That
is the chip's 2% at 1.25 times the peak power. Measured drops:

==============================  ==========  =====  =====  ==============================
activity                        power (mW)  VDD    VSS    check and layout
==============================  ==========  =====  =====  ==============================
whole workload run              85.36       0.58%  0.50%  sign-off ``ir``, clean run
                                                          of commit 37f95c0
peak of the workload run        106.35      0.66%  0.59%  sign-off ``ir``, release 1.2
memory BIST                     80.9        1.13%  0.65%  own check ``ir_drop_bist``,
                                                          release 1.2
==============================  ==========  =====  =====  ==============================

The whole run's figure is from the clean ``make signoff`` of commit 37f95c0,
before sign-off's power window was set to the peak. The peak is the window
from 233,842 to 284,390 ns of the workload run (run record *Power window at
the peak workload*), and sign-off's ``ir`` check of release 1.2 measured it on
the final layout. The BIST figure rests on wires estimated from placement.
Power is taken at the typical corner.

The drop of the chip's grid up to the taps adds to the block's. Against the
1.6%, the block leaves 0.94% on VDD and 1.01% on VSS at the measured peak, but
only 0.47% on VDD while BIST runs. How the chip's 2% is shared between the
chip's grid and the block has to be agreed with chip integration.

Clocks
------

``core_clk`` runs at 118 MHz (8.47 ns), ``pclk`` and ``tck`` at 25 MHz
(40 ns). The three are asynchronous to each other, and every crossing is
synchronized inside the block. In scan mode the block's clock muxes hand the
core and APB trees to ``tck``, so ``core_clk`` and ``pclk`` carry no clock in
shift mode.

The table gives the latency from each clock port to the mean arrival at the
registers on that clock's port paths, with the largest distance of one of those
registers from the mean. The figures are from sign-off's ``clocks`` check of
release 1.2 (``make release`` of commit dabe926, run record *Release 1.2*), on
extracted wires. In bist mode sign-off reports the same figures as in func.

=====  ========  ==============  =========  ============  =========  ===================
mode   port      port registers  slow (ns)  typical (ns)  fast (ns)  spread at slow (ns)
=====  ========  ==============  =========  ============  =========  ===================
func   core_clk  494             3.263      2.071         1.403      0.140
func   pclk      82              0.718      0.449         0.296      0.005
func   tck       21              3.457      2.169         1.466      0.126
shift  tck       597             3.684      2.339         1.593      0.239
=====  ========  ==============  =========  ============  =========  ===================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C).

The port budgets count from these mean arrivals. The chip's clock tree must
therefore treat each clock port as a sink with the latency of the table as its
insertion delay, so that the block's port registers and the chip's registers on
the same paths are clocked together at both corners:

* ``core_clk`` reaches the block 3.263 ns (slow) and 1.403 ns (fast) ahead of
  the chip's registers that drive or capture the sample, tag, residual,
  inhibit and waveform ports.
* ``pclk`` reaches the block 0.718 ns and 0.296 ns ahead of the chip's APB
  registers.
* ``tck`` reaches the block ahead of the chip's JTAG and scan registers by
  3.457 ns and 1.466 ns in func mode, or 3.684 ns and 1.593 ns in shift mode.
  The 0.13 to 0.23 ns between the two modes is small against the 16 ns
  budgets of the test ports.

Any error in this balance comes off the port budgets. The clocks need no
balance against each other. The Liberty views also carry the block's tree
latency on each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), which a chip clock tree tool can read as insertion
delay, but the budgets count from the means in the table.

Port timing
-----------

Budgets are the delays outside the block, counted from the mean clock arrival
at the block's port registers. The minimum (hold) delay is 0 ns at every port.
The block's constraints drive each input with an ``sg13g2_buf_4`` and load each
output with 10 fF. A weaker driver or a heavier load at a port comes out of
its budget.

================================  ============  ==============================
ports                             side          budget outside the block
================================  ============  ==============================
sample and tag inputs             north         3.4 ns input delay
residual port, stim_inhibit       south         3.8 ns input and output delay
wave_in, wave_out                 west, east    4.2 ns, Metal5 pins
APB and irq                       south         16 ns of 40 ns
JTAG                              south         16 ns of 40 ns on ``tck``
scan_in, scan_out                 south         3.4 ns on ``core_clk`` in func
                                                and bist, 16 ns on ``tck`` in
                                                shift
================================  ============  ==============================

In shift mode every data port is timed against ``tck`` with 16 ns both ways.
``wave_out`` follows ``wave_in`` by exactly two core cycles, with no other
logic in the block. The APB slave decodes ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` from ``apb_psel`` and ``apb_penable`` in the access phase, so
these outputs have a combinational path, which the block's constraints give the
8 ns left between the two 16 ns budgets.

The Liberty views (func mode, one per corner) model the block as one cell whose
arcs start at the clock port: setup and hold at each input, clock to output at
each output, and the combinational APB arcs. Each clocked arc includes the
block's clock latency and its internal path. A chip timing run that propagates
its own clock to the block's clock pin therefore times each path through the
port in full, and with the tree balanced as above the port budgets are what
remains outside the block. The views were written without the constraints'
driving cells, so the chip's own drivers count at its level.

In release 1.2 sign-off's ``slack`` check met every port budget in every
mode at every corner. The least output setup slack was +1.381 ns
(``residual_data[17]``, slow, func and bist) and the least output hold slack
+0.162 ns (``irq``, fast, shift). Input paths are among the setup
and hold items, whose worst paths are internal (+0.378 ns setup at slow,
+0.045 ns hold at fast), so every input path has at least that slack. The
views still give what the chip has where its drivers and loads differ from
the constraints'.

Resets
------

``core_rst_n``, ``presetn`` and ``trst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, and its release needs no timing against any clock. Each can be applied
alone. The clocks must run while a reset is held, because the minimum of
120 ns counts three cycles of the slowest clock for the synchronizers of each
domain and for the synchronized copy of each reset in the other half of the
APB handshake.

==============  =======  ===============================  ==============================
reset           minimum  clears                           at the ports
==============  =======  ===============================  ==============================
``core_rst_n``  120 ns   all ``core_clk`` logic, then     samples and tags ignored,
                         the templates are cleared in     ``residual_valid``,
                         2,048 core cycles, with tags     ``stim_inhibit`` and
                         dropped and counted              ``wave_out_valid`` low
``presetn``     120 ns   the APB half of the handshake    an APB access completes at
                         and the interrupt register       once with ``apb_pslverr``
``trst_n``      120 ns   the TAP (Test-Logic-Reset,       a running BIST completes
                         IDCODE selected)
==============  =======  ===============================  ==============================

``wave_out_valid`` stays low for four core cycles after ``core_rst_n`` rises.
``stim_inhibit`` is low during a core reset and up to the third core cycle
after ``core_rst_n`` rises, then high while the templates are cleared (about
2,050 cycles, with ``inhibit_enable`` at its reset value). Its register resets
to 0, so the top must hold stimulation off itself while the block's core reset
is asserted.
An APB access also ends with ``apb_pslverr`` while the core half is in reset
and until it reports itself out of reset. In scan mode each reset reaches its
registers straight from its port.

Test
----

Scan
~~~~

The own check ``scan_shift`` of release 1.2 found eight
chains on the final netlist. Chains 0 to 6 hold 1,022 flops each, and chain 7
holds 1,021 flops and the one lockup latch. They take 8,175 of the 8,363 scan
flops. The rest are the TAP's and the spare groups' flops. The check shifted a
pattern through every chain without a mismatch.

* ``scan_mode`` is held high for the whole test, and the three resets high,
  because in scan mode they reach the registers directly.
* ``scan_en`` high shifts ``scan_in[n]`` through chain n to ``scan_out[n]`` on
  ``tck`` at up to 25 MHz, and 1,022 cycles load every chain. ``scan_en`` low
  captures.
* In functional use ``scan_mode`` and ``scan_en`` are tied low.
* The hand-off holds no scan description file. The chains are traced from the
  final netlist.

Memory BIST
~~~~~~~~~~~

BIST runs on ``core_clk`` and is controlled through the TAP (instructions in
the specification, section "JTAG TAP"):

1. With ``core_clk`` running and ``core_rst_n`` high, load BIST_CTRL (1000)
   and shift a 1 into its data register. BIST is requested at Update-DR and
   starts once the lanes are idle and any template clear has ended. Wait two
   ``tck`` cycles after ``core_rst_n`` rises; an earlier request may be lost.
2. Load BIST_STATUS (1001) and read its 16 bits until bit 14 (done) is 1 and
   bit 15 (busy) is 0. A pass reads 0x4000. Bits 0 to 7 flag a failing
   template macro T0 to T7, and bits 8 to 13 a failing capture macro C0 to C5.
3. The templates are then cleared in 2,048 core cycles, and tags are dropped
   until that ends.

BIST first stops the datapath. Tags are refused, open events are discarded,
samples are ignored and the lanes finish the windows that they hold. It is
meant for production test and power-up checks, not for use during recording.
Stop the front end while BIST runs; one that scans on leaves channels two
positions apart, losing a sample at each later tag until a core reset. It sets
no fail flag. With ``inhibit_enable`` set, ``stim_inhibit`` is high from
one core cycle after the start until one core cycle after the templates are
cleared, so no stimulation falls in a time when nothing is subtracted. The own check
``bist_netlist`` ran it on the final netlist of release 1.2
with no traffic and read 0x4000 306.8 us after the start, polling every 250
core cycles.

Antennas at the ports
---------------------

The abstract carries no antenna data, so a chip router sees neither gate nor
diffusion behind the block's pins. Every output is driven by a cell output,
whose drain diffusion (at least 0.7086 um2) protects the chip's wire. Not
every input ends at a port buffer beside its pin. Hold buffers take some
inputs straight from the pin, and most clock, reset and test inputs reach
gates far inside the block. The table below was written by
``scripts/port_antenna.py`` from the final layout of release 1.2 (the layout
of the pin table), with the gate areas of the kit's cell LEF.
It gives, per interface, the smallest gate area on one input net, the most
metal that the block's own wiring of one input net has on a single layer, and
the number of input nets with a diode.

=====================  =====  ===================  ================================  ============
inputs                 ports  smallest gate (um2)  largest metal on one layer (um2)  with a diode
=====================  =====  ===================  ================================  ============
sample and tag inputs  26     0.1092               37.5                              1
residual_ready         1      0.1807               31.5                              1
wave_in                129    0.7254               166.5                             129
APB inputs             47     0.1807               12.8                              0
clocks                 3      0.2262               175.5                             1
resets                 3      0.1807               156.8                             1
JTAG inputs            2      0.1807               93.8                              2
scan inputs            10     0.1092               453.0                             2
=====================  =====  ===================  ================================  ============

Each waveform input runs about 800 um on Metal5 from its pin to its port
buffer, and the flow places a diode beside every one of those buffers. The other
diodes come from antenna repair. On the same layout sign-off's antenna check
lists no net over the kit's ratio of 200, but it judges the block's wires
alone.

Except at ``wave_in``, the chip should count on no diode inside the block. It
must assume a gate of 0.1092 um2 behind each such input and count the block's
own metal on that net as already spent. We advise a diode beside each of these
pins on the chip's side. The chip's antenna check on the merged GDS, which sees
the block's wires too, is the final check.

TopMetal2 fill
--------------

The block draws no TopMetal2 wire and no TopVia2. Its GDS nevertheless holds
TopMetal2 fill, because the kit's TM2.c rule asks for a global TopMetal2
density of at least 25% and the block's DRC runs with density. The fill script
(``flow/fill.py``) places it as follows:

* Rectangles 5 um wide (x) and 10 um high (y) on GDS layer 134, datatype 22,
  which is the kit's TopMetal2 fill datatype.
* A grid of 414 columns at an 8 um pitch and 142 rows at a 13 um pitch,
  starting 2 um inside the west and south edges, so the shapes stand 3 um
  apart and reach to 6.76 um from the east edge and 10.98 um from the north
  edge.
* No keep-out other than 4.9 um from the block's own TopMetal2, of which there
  is none. The fill therefore lies over the ten south supply taps, and 0.98 um
  from the ten north ones.

The own check ``topmetal2_spacing`` counted 58,788 TopMetal2 shapes in the GDS
of release 1.2. That is the full grid, and it covers
47.7% of the die. The abstract shows none of this fill, and a chip router
treats TopMetal2 over the block as free.

Any TopMetal2 of the chip over the block, including its connection to each
supply tap, overlaps the fill or comes within the kit's 3 um space to it
(TM2Fil.c). The chip must therefore either delete layer 134, datatype 22 from
the block's cell when it merges the GDS and fill TopMetal2 over the block in
its own fill run, or give us keep-outs around its TopMetal2 so that we fill
around them, which the fill script cannot yet do. Which of the two is used
needs chip integration's agreement. Until then the GDS keeps the fill, so that
the block's own DRC with density passes.

Hand-off views
--------------

``make views``, which ``make signoff`` runs, writes these views of the final
database to ``build/views/``:

==============================  ==================================================
file                            content
==============================  ==================================================
``artifact_subtractor.gds``     the filled GDS that sign-off reads
``artifact_subtractor.lef``     abstract with signal pins, ten TopMetal1 feed
                                points per rail, obstructions up to TopMetal1
``artifact_subtractor.v``       final netlist without decap and fill
``artifact_subtractor.pg.v``    netlist with supply connections for the chip's
                                LVS, plain fill left out
``*_slow/typ/fast.spef``        the kit's OpenRCX extraction at nominal, with
                                capacitance times 1.12, 1 and 0.88 as at sign-off
``*_func_slow/typ/fast.lib``    timing models of func mode, one corner a session
``*_func/shift/bist.sdc``       each mode's constraints, written out so that they
                                read without any file of the build machine
``manifest.json``               each view's size and SHA-256, the commit and run
==============================  ==================================================

The manifest is written by ``scripts/views_manifest.py``, which fails when a
view is missing or empty. Each SDC names the port reference registers that were
chosen at the slow corner. Sign-off chooses them per corner, which moved
typical-corner slack by up to 8 ps on the ECO trial layout. There is no Liberty
view of shift or bist mode. The chip times those modes, and any path that the
model does not cover, flat from the netlist and the corner's SPEF, with the
mode's SDC as the block's own constraints.

Pin table
---------

The table is generated, so only the pin order file should be edited.
``make pin-table PIN_TABLE_LAYOUT="..."`` runs ``scripts/pin_table.py`` on the
final database and rewrites everything between the two marker comments below,
beginning with a line that names the layout that the table was read from.

.. BEGIN PIN TABLE

Written by ``scripts/pin_table.py`` from the final layout of release 1.2, make
release of commit dabe926 (run record *Release 1.2*). It lists 428 signal pins
and 20 supply pins.

==================  =====  =========  ========  ========
port                edge   layer      x (um)    y (um)
==================  =====  =========  ========  ========
sample_word[21]     north  Metal4     1566.720  1855.480
sample_word[20]     north  Metal4     1570.560  1855.480
sample_word[19]     north  Metal4     1574.400  1855.480
sample_word[18]     north  Metal4     1578.240  1855.480
sample_word[17]     north  Metal4     1582.080  1855.480
sample_word[16]     north  Metal4     1585.920  1855.480
sample_word[15]     north  Metal4     1589.760  1855.480
sample_word[14]     north  Metal4     1593.600  1855.480
sample_word[13]     north  Metal4     1597.440  1855.480
sample_word[12]     north  Metal4     1601.280  1855.480
sample_word[11]     north  Metal4     1605.120  1855.480
sample_word[10]     north  Metal4     1608.960  1855.480
sample_word[9]      north  Metal4     1612.800  1855.480
sample_word[8]      north  Metal4     1616.640  1855.480
sample_word[7]      north  Metal4     1620.480  1855.480
sample_word[6]      north  Metal4     1624.320  1855.480
sample_word[5]      north  Metal4     1628.160  1855.480
sample_word[4]      north  Metal4     1632.000  1855.480
sample_word[3]      north  Metal4     1635.840  1855.480
sample_word[2]      north  Metal4     1639.680  1855.480
sample_word[1]      north  Metal4     1643.520  1855.480
sample_word[0]      north  Metal4     1647.360  1855.480
sample_valid        north  Metal4     1651.200  1855.480
core_clk            north  Metal4     1658.880  1855.480
core_rst_n          north  Metal4     1662.720  1855.480
tag_valid           north  Metal4     1670.400  1855.480
tag_pattern[0]      north  Metal4     1674.240  1855.480
tag_pattern[1]      north  Metal4     1678.080  1855.480
tck                 south  Metal4     834.720   0.500
trst_n              south  Metal4     838.560   0.500
tms                 south  Metal4     842.400   0.500
tdi                 south  Metal4     846.240   0.500
tdo                 south  Metal4     850.080   0.500
scan_mode           south  Metal4     853.920   0.500
scan_en             south  Metal4     857.760   0.500
scan_in[0]          south  Metal4     861.600   0.500
scan_in[1]          south  Metal4     865.440   0.500
scan_in[2]          south  Metal4     869.280   0.500
scan_in[3]          south  Metal4     873.120   0.500
scan_in[4]          south  Metal4     876.960   0.500
scan_in[5]          south  Metal4     880.800   0.500
scan_in[6]          south  Metal4     884.640   0.500
scan_in[7]          south  Metal4     888.480   0.500
scan_out[0]         south  Metal4     892.320   0.500
scan_out[1]         south  Metal4     896.160   0.500
scan_out[2]         south  Metal4     900.000   0.500
scan_out[3]         south  Metal4     903.840   0.500
scan_out[4]         south  Metal4     907.680   0.500
scan_out[5]         south  Metal4     911.520   0.500
scan_out[6]         south  Metal4     915.360   0.500
scan_out[7]         south  Metal4     919.200   0.500
pclk                south  Metal4     961.440   0.500
presetn             south  Metal4     965.280   0.500
apb_psel            south  Metal4     969.120   0.500
apb_penable         south  Metal4     972.960   0.500
apb_pwrite          south  Metal4     976.800   0.500
apb_paddr[0]        south  Metal4     980.640   0.500
apb_paddr[1]        south  Metal4     984.480   0.500
apb_paddr[2]        south  Metal4     988.320   0.500
apb_paddr[3]        south  Metal4     992.160   0.500
apb_paddr[4]        south  Metal4     996.000   0.500
apb_paddr[5]        south  Metal4     999.840   0.500
apb_paddr[6]        south  Metal4     1003.680  0.500
apb_paddr[7]        south  Metal4     1007.520  0.500
apb_paddr[8]        south  Metal4     1011.360  0.500
apb_paddr[9]        south  Metal4     1015.200  0.500
apb_paddr[10]       south  Metal4     1019.040  0.500
apb_paddr[11]       south  Metal4     1022.880  0.500
apb_pwdata[0]       south  Metal4     1026.720  0.500
apb_pwdata[1]       south  Metal4     1030.560  0.500
apb_pwdata[2]       south  Metal4     1034.400  0.500
apb_pwdata[3]       south  Metal4     1038.240  0.500
apb_pwdata[4]       south  Metal4     1042.080  0.500
apb_pwdata[5]       south  Metal4     1045.920  0.500
apb_pwdata[6]       south  Metal4     1049.760  0.500
apb_pwdata[7]       south  Metal4     1053.600  0.500
apb_pwdata[8]       south  Metal4     1057.440  0.500
apb_pwdata[9]       south  Metal4     1061.280  0.500
apb_pwdata[10]      south  Metal4     1065.120  0.500
apb_pwdata[11]      south  Metal4     1068.960  0.500
apb_pwdata[12]      south  Metal4     1072.800  0.500
apb_pwdata[13]      south  Metal4     1076.640  0.500
apb_pwdata[14]      south  Metal4     1080.480  0.500
apb_pwdata[15]      south  Metal4     1084.320  0.500
apb_pwdata[16]      south  Metal4     1088.160  0.500
apb_pwdata[17]      south  Metal4     1092.000  0.500
apb_pwdata[18]      south  Metal4     1095.840  0.500
apb_pwdata[19]      south  Metal4     1099.680  0.500
apb_pwdata[20]      south  Metal4     1103.520  0.500
apb_pwdata[21]      south  Metal4     1107.360  0.500
apb_pwdata[22]      south  Metal4     1111.200  0.500
apb_pwdata[23]      south  Metal4     1115.040  0.500
apb_pwdata[24]      south  Metal4     1118.880  0.500
apb_pwdata[25]      south  Metal4     1122.720  0.500
apb_pwdata[26]      south  Metal4     1126.560  0.500
apb_pwdata[27]      south  Metal4     1130.400  0.500
apb_pwdata[28]      south  Metal4     1134.240  0.500
apb_pwdata[29]      south  Metal4     1138.080  0.500
apb_pwdata[30]      south  Metal4     1141.920  0.500
apb_pwdata[31]      south  Metal4     1145.760  0.500
apb_prdata[0]       south  Metal4     1149.600  0.500
apb_prdata[1]       south  Metal4     1153.440  0.500
apb_prdata[2]       south  Metal4     1157.280  0.500
apb_prdata[3]       south  Metal4     1161.120  0.500
apb_prdata[4]       south  Metal4     1164.960  0.500
apb_prdata[5]       south  Metal4     1168.800  0.500
apb_prdata[6]       south  Metal4     1172.640  0.500
apb_prdata[7]       south  Metal4     1176.480  0.500
apb_prdata[8]       south  Metal4     1180.320  0.500
apb_prdata[9]       south  Metal4     1184.160  0.500
apb_prdata[10]      south  Metal4     1188.000  0.500
apb_prdata[11]      south  Metal4     1191.840  0.500
apb_prdata[12]      south  Metal4     1195.680  0.500
apb_prdata[13]      south  Metal4     1199.520  0.500
apb_prdata[14]      south  Metal4     1203.360  0.500
apb_prdata[15]      south  Metal4     1207.200  0.500
apb_prdata[16]      south  Metal4     1211.040  0.500
apb_prdata[17]      south  Metal4     1214.880  0.500
apb_prdata[18]      south  Metal4     1218.720  0.500
apb_prdata[19]      south  Metal4     1222.560  0.500
apb_prdata[20]      south  Metal4     1226.400  0.500
apb_prdata[21]      south  Metal4     1230.240  0.500
apb_prdata[22]      south  Metal4     1234.080  0.500
apb_prdata[23]      south  Metal4     1237.920  0.500
apb_prdata[24]      south  Metal4     1241.760  0.500
apb_prdata[25]      south  Metal4     1245.600  0.500
apb_prdata[26]      south  Metal4     1249.440  0.500
apb_prdata[27]      south  Metal4     1253.280  0.500
apb_prdata[28]      south  Metal4     1257.120  0.500
apb_prdata[29]      south  Metal4     1260.960  0.500
apb_prdata[30]      south  Metal4     1264.800  0.500
apb_prdata[31]      south  Metal4     1268.640  0.500
apb_pready          south  Metal4     1272.480  0.500
apb_pslverr         south  Metal4     1276.320  0.500
irq                 south  Metal4     1280.160  0.500
residual_ready      south  Metal4     1322.400  0.500
residual_valid      south  Metal4     1326.240  0.500
residual_data[0]    south  Metal4     1330.080  0.500
residual_data[1]    south  Metal4     1333.920  0.500
residual_data[2]    south  Metal4     1337.760  0.500
residual_data[3]    south  Metal4     1341.600  0.500
residual_data[4]    south  Metal4     1345.440  0.500
residual_data[5]    south  Metal4     1349.280  0.500
residual_data[6]    south  Metal4     1353.120  0.500
residual_data[7]    south  Metal4     1356.960  0.500
residual_data[8]    south  Metal4     1360.800  0.500
residual_data[9]    south  Metal4     1364.640  0.500
residual_data[10]   south  Metal4     1368.480  0.500
residual_data[11]   south  Metal4     1372.320  0.500
residual_data[12]   south  Metal4     1376.160  0.500
residual_data[13]   south  Metal4     1380.000  0.500
residual_data[14]   south  Metal4     1383.840  0.500
residual_data[15]   south  Metal4     1387.680  0.500
residual_data[16]   south  Metal4     1391.520  0.500
residual_data[17]   south  Metal4     1395.360  0.500
residual_data[18]   south  Metal4     1399.200  0.500
residual_data[19]   south  Metal4     1403.040  0.500
residual_data[20]   south  Metal4     1406.880  0.500
residual_data[21]   south  Metal4     1410.720  0.500
residual_data[22]   south  Metal4     1414.560  0.500
residual_data[23]   south  Metal4     1418.400  0.500
residual_data[24]   south  Metal4     1422.240  0.500
residual_data[25]   south  Metal4     1426.080  0.500
residual_data[26]   south  Metal4     1429.920  0.500
residual_data[27]   south  Metal4     1433.760  0.500
residual_data[28]   south  Metal4     1437.600  0.500
residual_data[29]   south  Metal4     1441.440  0.500
residual_data[30]   south  Metal4     1445.280  0.500
residual_data[31]   south  Metal4     1449.120  0.500
stim_inhibit        south  Metal4     1452.960  0.500
wave_in_valid       west   Metal5     0.500     874.440
wave_in_data[0]     west   Metal5     0.500     875.280
wave_in_data[1]     west   Metal5     0.500     876.120
wave_in_data[2]     west   Metal5     0.500     876.960
wave_in_data[3]     west   Metal5     0.500     877.800
wave_in_data[4]     west   Metal5     0.500     878.640
wave_in_data[5]     west   Metal5     0.500     879.480
wave_in_data[6]     west   Metal5     0.500     880.320
wave_in_data[7]     west   Metal5     0.500     881.160
wave_in_data[8]     west   Metal5     0.500     882.000
wave_in_data[9]     west   Metal5     0.500     882.840
wave_in_data[10]    west   Metal5     0.500     883.680
wave_in_data[11]    west   Metal5     0.500     884.520
wave_in_data[12]    west   Metal5     0.500     885.360
wave_in_data[13]    west   Metal5     0.500     886.200
wave_in_data[14]    west   Metal5     0.500     887.040
wave_in_data[15]    west   Metal5     0.500     887.880
wave_in_data[16]    west   Metal5     0.500     888.720
wave_in_data[17]    west   Metal5     0.500     889.560
wave_in_data[18]    west   Metal5     0.500     890.400
wave_in_data[19]    west   Metal5     0.500     891.240
wave_in_data[20]    west   Metal5     0.500     892.080
wave_in_data[21]    west   Metal5     0.500     892.920
wave_in_data[22]    west   Metal5     0.500     893.760
wave_in_data[23]    west   Metal5     0.500     894.600
wave_in_data[24]    west   Metal5     0.500     895.440
wave_in_data[25]    west   Metal5     0.500     896.280
wave_in_data[26]    west   Metal5     0.500     897.120
wave_in_data[27]    west   Metal5     0.500     897.960
wave_in_data[28]    west   Metal5     0.500     898.800
wave_in_data[29]    west   Metal5     0.500     899.640
wave_in_data[30]    west   Metal5     0.500     900.480
wave_in_data[31]    west   Metal5     0.500     901.320
wave_in_data[32]    west   Metal5     0.500     902.160
wave_in_data[33]    west   Metal5     0.500     903.000
wave_in_data[34]    west   Metal5     0.500     903.840
wave_in_data[35]    west   Metal5     0.500     904.680
wave_in_data[36]    west   Metal5     0.500     905.520
wave_in_data[37]    west   Metal5     0.500     906.360
wave_in_data[38]    west   Metal5     0.500     907.200
wave_in_data[39]    west   Metal5     0.500     908.040
wave_in_data[40]    west   Metal5     0.500     908.880
wave_in_data[41]    west   Metal5     0.500     909.720
wave_in_data[42]    west   Metal5     0.500     910.560
wave_in_data[43]    west   Metal5     0.500     911.400
wave_in_data[44]    west   Metal5     0.500     912.240
wave_in_data[45]    west   Metal5     0.500     913.080
wave_in_data[46]    west   Metal5     0.500     913.920
wave_in_data[47]    west   Metal5     0.500     914.760
wave_in_data[48]    west   Metal5     0.500     915.600
wave_in_data[49]    west   Metal5     0.500     916.440
wave_in_data[50]    west   Metal5     0.500     917.280
wave_in_data[51]    west   Metal5     0.500     918.120
wave_in_data[52]    west   Metal5     0.500     918.960
wave_in_data[53]    west   Metal5     0.500     919.800
wave_in_data[54]    west   Metal5     0.500     920.640
wave_in_data[55]    west   Metal5     0.500     921.480
wave_in_data[56]    west   Metal5     0.500     922.320
wave_in_data[57]    west   Metal5     0.500     923.160
wave_in_data[58]    west   Metal5     0.500     924.000
wave_in_data[59]    west   Metal5     0.500     924.840
wave_in_data[60]    west   Metal5     0.500     925.680
wave_in_data[61]    west   Metal5     0.500     926.520
wave_in_data[62]    west   Metal5     0.500     927.360
wave_in_data[63]    west   Metal5     0.500     928.200
wave_in_data[64]    west   Metal5     0.500     929.040
wave_in_data[65]    west   Metal5     0.500     929.880
wave_in_data[66]    west   Metal5     0.500     930.720
wave_in_data[67]    west   Metal5     0.500     931.560
wave_in_data[68]    west   Metal5     0.500     932.400
wave_in_data[69]    west   Metal5     0.500     933.240
wave_in_data[70]    west   Metal5     0.500     934.080
wave_in_data[71]    west   Metal5     0.500     934.920
wave_in_data[72]    west   Metal5     0.500     935.760
wave_in_data[73]    west   Metal5     0.500     936.600
wave_in_data[74]    west   Metal5     0.500     937.440
wave_in_data[75]    west   Metal5     0.500     938.280
wave_in_data[76]    west   Metal5     0.500     939.120
wave_in_data[77]    west   Metal5     0.500     939.960
wave_in_data[78]    west   Metal5     0.500     940.800
wave_in_data[79]    west   Metal5     0.500     941.640
wave_in_data[80]    west   Metal5     0.500     942.480
wave_in_data[81]    west   Metal5     0.500     943.320
wave_in_data[82]    west   Metal5     0.500     944.160
wave_in_data[83]    west   Metal5     0.500     945.000
wave_in_data[84]    west   Metal5     0.500     945.840
wave_in_data[85]    west   Metal5     0.500     946.680
wave_in_data[86]    west   Metal5     0.500     947.520
wave_in_data[87]    west   Metal5     0.500     948.360
wave_in_data[88]    west   Metal5     0.500     949.200
wave_in_data[89]    west   Metal5     0.500     950.040
wave_in_data[90]    west   Metal5     0.500     950.880
wave_in_data[91]    west   Metal5     0.500     951.720
wave_in_data[92]    west   Metal5     0.500     952.560
wave_in_data[93]    west   Metal5     0.500     953.400
wave_in_data[94]    west   Metal5     0.500     954.240
wave_in_data[95]    west   Metal5     0.500     955.080
wave_in_data[96]    west   Metal5     0.500     955.920
wave_in_data[97]    west   Metal5     0.500     956.760
wave_in_data[98]    west   Metal5     0.500     957.600
wave_in_data[99]    west   Metal5     0.500     958.440
wave_in_data[100]   west   Metal5     0.500     959.280
wave_in_data[101]   west   Metal5     0.500     960.120
wave_in_data[102]   west   Metal5     0.500     960.960
wave_in_data[103]   west   Metal5     0.500     961.800
wave_in_data[104]   west   Metal5     0.500     962.640
wave_in_data[105]   west   Metal5     0.500     963.480
wave_in_data[106]   west   Metal5     0.500     964.320
wave_in_data[107]   west   Metal5     0.500     965.160
wave_in_data[108]   west   Metal5     0.500     966.000
wave_in_data[109]   west   Metal5     0.500     966.840
wave_in_data[110]   west   Metal5     0.500     967.680
wave_in_data[111]   west   Metal5     0.500     968.520
wave_in_data[112]   west   Metal5     0.500     969.360
wave_in_data[113]   west   Metal5     0.500     970.200
wave_in_data[114]   west   Metal5     0.500     971.040
wave_in_data[115]   west   Metal5     0.500     971.880
wave_in_data[116]   west   Metal5     0.500     972.720
wave_in_data[117]   west   Metal5     0.500     973.560
wave_in_data[118]   west   Metal5     0.500     974.400
wave_in_data[119]   west   Metal5     0.500     975.240
wave_in_data[120]   west   Metal5     0.500     976.080
wave_in_data[121]   west   Metal5     0.500     976.920
wave_in_data[122]   west   Metal5     0.500     977.760
wave_in_data[123]   west   Metal5     0.500     978.600
wave_in_data[124]   west   Metal5     0.500     979.440
wave_in_data[125]   west   Metal5     0.500     980.280
wave_in_data[126]   west   Metal5     0.500     981.120
wave_in_data[127]   west   Metal5     0.500     981.960
wave_out_valid      east   Metal5     3317.260  874.440
wave_out_data[0]    east   Metal5     3317.260  875.280
wave_out_data[1]    east   Metal5     3317.260  876.120
wave_out_data[2]    east   Metal5     3317.260  876.960
wave_out_data[3]    east   Metal5     3317.260  877.800
wave_out_data[4]    east   Metal5     3317.260  878.640
wave_out_data[5]    east   Metal5     3317.260  879.480
wave_out_data[6]    east   Metal5     3317.260  880.320
wave_out_data[7]    east   Metal5     3317.260  881.160
wave_out_data[8]    east   Metal5     3317.260  882.000
wave_out_data[9]    east   Metal5     3317.260  882.840
wave_out_data[10]   east   Metal5     3317.260  883.680
wave_out_data[11]   east   Metal5     3317.260  884.520
wave_out_data[12]   east   Metal5     3317.260  885.360
wave_out_data[13]   east   Metal5     3317.260  886.200
wave_out_data[14]   east   Metal5     3317.260  887.040
wave_out_data[15]   east   Metal5     3317.260  887.880
wave_out_data[16]   east   Metal5     3317.260  888.720
wave_out_data[17]   east   Metal5     3317.260  889.560
wave_out_data[18]   east   Metal5     3317.260  890.400
wave_out_data[19]   east   Metal5     3317.260  891.240
wave_out_data[20]   east   Metal5     3317.260  892.080
wave_out_data[21]   east   Metal5     3317.260  892.920
wave_out_data[22]   east   Metal5     3317.260  893.760
wave_out_data[23]   east   Metal5     3317.260  894.600
wave_out_data[24]   east   Metal5     3317.260  895.440
wave_out_data[25]   east   Metal5     3317.260  896.280
wave_out_data[26]   east   Metal5     3317.260  897.120
wave_out_data[27]   east   Metal5     3317.260  897.960
wave_out_data[28]   east   Metal5     3317.260  898.800
wave_out_data[29]   east   Metal5     3317.260  899.640
wave_out_data[30]   east   Metal5     3317.260  900.480
wave_out_data[31]   east   Metal5     3317.260  901.320
wave_out_data[32]   east   Metal5     3317.260  902.160
wave_out_data[33]   east   Metal5     3317.260  903.000
wave_out_data[34]   east   Metal5     3317.260  903.840
wave_out_data[35]   east   Metal5     3317.260  904.680
wave_out_data[36]   east   Metal5     3317.260  905.520
wave_out_data[37]   east   Metal5     3317.260  906.360
wave_out_data[38]   east   Metal5     3317.260  907.200
wave_out_data[39]   east   Metal5     3317.260  908.040
wave_out_data[40]   east   Metal5     3317.260  908.880
wave_out_data[41]   east   Metal5     3317.260  909.720
wave_out_data[42]   east   Metal5     3317.260  910.560
wave_out_data[43]   east   Metal5     3317.260  911.400
wave_out_data[44]   east   Metal5     3317.260  912.240
wave_out_data[45]   east   Metal5     3317.260  913.080
wave_out_data[46]   east   Metal5     3317.260  913.920
wave_out_data[47]   east   Metal5     3317.260  914.760
wave_out_data[48]   east   Metal5     3317.260  915.600
wave_out_data[49]   east   Metal5     3317.260  916.440
wave_out_data[50]   east   Metal5     3317.260  917.280
wave_out_data[51]   east   Metal5     3317.260  918.120
wave_out_data[52]   east   Metal5     3317.260  918.960
wave_out_data[53]   east   Metal5     3317.260  919.800
wave_out_data[54]   east   Metal5     3317.260  920.640
wave_out_data[55]   east   Metal5     3317.260  921.480
wave_out_data[56]   east   Metal5     3317.260  922.320
wave_out_data[57]   east   Metal5     3317.260  923.160
wave_out_data[58]   east   Metal5     3317.260  924.000
wave_out_data[59]   east   Metal5     3317.260  924.840
wave_out_data[60]   east   Metal5     3317.260  925.680
wave_out_data[61]   east   Metal5     3317.260  926.520
wave_out_data[62]   east   Metal5     3317.260  927.360
wave_out_data[63]   east   Metal5     3317.260  928.200
wave_out_data[64]   east   Metal5     3317.260  929.040
wave_out_data[65]   east   Metal5     3317.260  929.880
wave_out_data[66]   east   Metal5     3317.260  930.720
wave_out_data[67]   east   Metal5     3317.260  931.560
wave_out_data[68]   east   Metal5     3317.260  932.400
wave_out_data[69]   east   Metal5     3317.260  933.240
wave_out_data[70]   east   Metal5     3317.260  934.080
wave_out_data[71]   east   Metal5     3317.260  934.920
wave_out_data[72]   east   Metal5     3317.260  935.760
wave_out_data[73]   east   Metal5     3317.260  936.600
wave_out_data[74]   east   Metal5     3317.260  937.440
wave_out_data[75]   east   Metal5     3317.260  938.280
wave_out_data[76]   east   Metal5     3317.260  939.120
wave_out_data[77]   east   Metal5     3317.260  939.960
wave_out_data[78]   east   Metal5     3317.260  940.800
wave_out_data[79]   east   Metal5     3317.260  941.640
wave_out_data[80]   east   Metal5     3317.260  942.480
wave_out_data[81]   east   Metal5     3317.260  943.320
wave_out_data[82]   east   Metal5     3317.260  944.160
wave_out_data[83]   east   Metal5     3317.260  945.000
wave_out_data[84]   east   Metal5     3317.260  945.840
wave_out_data[85]   east   Metal5     3317.260  946.680
wave_out_data[86]   east   Metal5     3317.260  947.520
wave_out_data[87]   east   Metal5     3317.260  948.360
wave_out_data[88]   east   Metal5     3317.260  949.200
wave_out_data[89]   east   Metal5     3317.260  950.040
wave_out_data[90]   east   Metal5     3317.260  950.880
wave_out_data[91]   east   Metal5     3317.260  951.720
wave_out_data[92]   east   Metal5     3317.260  952.560
wave_out_data[93]   east   Metal5     3317.260  953.400
wave_out_data[94]   east   Metal5     3317.260  954.240
wave_out_data[95]   east   Metal5     3317.260  955.080
wave_out_data[96]   east   Metal5     3317.260  955.920
wave_out_data[97]   east   Metal5     3317.260  956.760
wave_out_data[98]   east   Metal5     3317.260  957.600
wave_out_data[99]   east   Metal5     3317.260  958.440
wave_out_data[100]  east   Metal5     3317.260  959.280
wave_out_data[101]  east   Metal5     3317.260  960.120
wave_out_data[102]  east   Metal5     3317.260  960.960
wave_out_data[103]  east   Metal5     3317.260  961.800
wave_out_data[104]  east   Metal5     3317.260  962.640
wave_out_data[105]  east   Metal5     3317.260  963.480
wave_out_data[106]  east   Metal5     3317.260  964.320
wave_out_data[107]  east   Metal5     3317.260  965.160
wave_out_data[108]  east   Metal5     3317.260  966.000
wave_out_data[109]  east   Metal5     3317.260  966.840
wave_out_data[110]  east   Metal5     3317.260  967.680
wave_out_data[111]  east   Metal5     3317.260  968.520
wave_out_data[112]  east   Metal5     3317.260  969.360
wave_out_data[113]  east   Metal5     3317.260  970.200
wave_out_data[114]  east   Metal5     3317.260  971.040
wave_out_data[115]  east   Metal5     3317.260  971.880
wave_out_data[116]  east   Metal5     3317.260  972.720
wave_out_data[117]  east   Metal5     3317.260  973.560
wave_out_data[118]  east   Metal5     3317.260  974.400
wave_out_data[119]  east   Metal5     3317.260  975.240
wave_out_data[120]  east   Metal5     3317.260  976.080
wave_out_data[121]  east   Metal5     3317.260  976.920
wave_out_data[122]  east   Metal5     3317.260  977.760
wave_out_data[123]  east   Metal5     3317.260  978.600
wave_out_data[124]  east   Metal5     3317.260  979.440
wave_out_data[125]  east   Metal5     3317.260  980.280
wave_out_data[126]  east   Metal5     3317.260  981.120
wave_out_data[127]  east   Metal5     3317.260  981.960
VDD                 north  TopMetal1  418.280   1850.980
VDD                 north  TopMetal1  1077.800  1850.980
VDD                 north  TopMetal1  1737.320  1850.980
VDD                 north  TopMetal1  2396.840  1850.980
VDD                 north  TopMetal1  3056.360  1850.980
VDD                 south  TopMetal1  418.280   5.000
VDD                 south  TopMetal1  1077.800  5.000
VDD                 south  TopMetal1  1737.320  5.000
VDD                 south  TopMetal1  2396.840  5.000
VDD                 south  TopMetal1  3056.360  5.000
VSS                 north  TopMetal1  363.320   1850.980
VSS                 north  TopMetal1  1022.840  1850.980
VSS                 north  TopMetal1  1682.360  1850.980
VSS                 north  TopMetal1  2341.880  1850.980
VSS                 north  TopMetal1  3001.400  1850.980
VSS                 south  TopMetal1  363.320   5.000
VSS                 south  TopMetal1  1022.840  5.000
VSS                 south  TopMetal1  1682.360  5.000
VSS                 south  TopMetal1  2341.880  5.000
VSS                 south  TopMetal1  3001.400  5.000
==================  =====  =========  ========  ========

.. END PIN TABLE
