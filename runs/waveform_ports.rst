Waveform port buffers and registers in track order
==================================================

The ECO trial on the clean run's routed database missed output setup by
0.788 ns on ``wave_out_data[70]`` (runs/eco_trial.rst). The placed database
of a clean clone of commit cb70b01 shows why. Timing-driven global placement
buffered each waveform register's output while the register still stood in
the centre, and when after_global_place.tcl then moved the register into its
fence, those buffers stayed behind. ``wave_out_data[63]`` left its stage-two register at
x = 2,449 um, ran west to a ``buf_2`` at x = 1,160 um, back east to another
``buf_2`` and on to a size-1 port buffer at the macro edge. The register
stood at the fence's inner side, 100 um from its port buffer, and 66 of the
258 port buffers were of size 1 or 2, each driving about 800 um of Metal5.
Placed timing with the platform's Metal5 capacitance, 2.3 times under the
extraction (runs/rc_correlation.rst), showed no miss.

Fix
---

- after_global_place.tcl traces every bit from its pin through its port
  buffer to its register and removes the buffers between them (86 on this
  netlist).
- Every port buffer becomes an ``sg13g2_buf_8`` and is marked dont_touch, so
  the repairs of the later stages and the ECO neither resize nor remove it.
- Each bit goes into the row of cells at its pin's height, four or five bits
  a row. From the macro edge inward a row holds the bits' port buffers and
  then their registers, both in pin order, with three free sites on the macro
  side of each input buffer for its antenna diode. These cells are fixed. In
  the first run they were left placed, and the detailed placer's wirelength
  pass (``improve_placement``) reordered 402 of the 516 along their rows and
  filled the diode sites.
- The fences now fit the rows that hold the bits, 127.7 um deep.
- global_route.tcl puts each input's diode into the free sites beside its
  buffer, and into the buffer's fence. Until now it was placed at the
  buffer's pin and legalized, and the legalizer pushed it out of the exclusive
  fence. On the global route of variant ``rcfit`` the diodes stood up to 91 um
  from their buffers.
- report_place.tcl times the waveform port paths again with every wire at the
  fitted Metal5 values (0.199 fF/um) and reports, for each side, the bit with
  the least slack, its port buffer and the wire from that buffer to its
  register.

The buffer size comes from ``report_dcalc`` on the port buffer of
``wave_out_data[63]`` in the placed database of commit cb70b01, with each
size swapped in (``replace_cell``) and Metal5 at the fitted values. The load
is 169 fF, most of it the 800 um run. Figures are at the slow corner, rising
output.

==============  ===========  ==========  ===============
cell            delay (ns)   slew (ns)   input pin (fF)
==============  ===========  ==========  ===============
sg13g2_buf_1    0.852        1.037       2.2
sg13g2_buf_2    0.510        0.513       2.5
sg13g2_buf_4    0.368        0.255       3.6
sg13g2_buf_8    0.243        0.126       8.2
sg13g2_buf_16   0.204        0.075       16.2
==============  ===========  ==========  ===============

A ``buf_16`` saves 40 ps more and doubles the load on the size-1 scan flop
in front of it, so ``buf_8`` is used. The input buffers get the same cell.
Their own load is short, and the run over T0 is driven from outside, where
8 fF of about 175 fF on the port hardly matters.

Results
-------

Before is the placed database of a clean clone of commit cb70b01, whose
placement scripts equal those of 12b0e96, timed by the report_place.tcl of
commit 771e6a7. After is ``make place FLOW_THREADS=4`` at commit 771e6a7.
Waveform figures use the fitted Metal5 values, the others the platform's.

======================================  =======================  ======================
figure                                  before                   after
======================================  =======================  ======================
worst waveform output                   ``wave_out_data[63]``    ``wave_out_data[127]``
its port buffer                         ``sg13g2_buf_1``         ``sg13g2_buf_8``
wire from that buffer to its register   2,662 um, two buffers    52 um
its setup slack                         -0.026 ns                +2.673 ns
worst waveform input                    ``wave_in_valid``        ``wave_in_data[105]``
its port buffer and wire                ``buf_1``, 1,638 um      ``buf_8``, 72 um
its setup slack                         +1.524 ns                +3.215 ns
port buffers                            192 ``buf_8``, 22        258 ``buf_8``
                                        ``buf_2``, 44 ``buf_1``
longest buffer-to-register wire         3,072 um                 72 um
setup WNS and TNS, all paths            +0.058 ns, 0             +0.037 ns, 0
hold WNS (ideal clocks)                 +0.105 ns                +0.106 ns
cells, cell area                        65,288, 1.024 mm2        65,304, 1.027 mm2
``make floorplan-check``                93 of 93                 93 of 93
======================================  =======================  ======================

Both budgets are met with margin. Of the 4.02 ns left inside for an output
(8.47 ns less 0.25 ns of uncertainty and the 4.2 ns outside), the worst bit
uses 1.35 ns, and an input reaches its register with 3.2 ns to spare. The
worst output is now the register of bit 127, whose output also carries
the scan chain out of the fence (from the report)::

    wave_out_setup_ns 2.673 at wave_out_data[127], port buffer sg13g2_buf_8, 52.0 um to its register
    2    0.126    0.794    0.859    0.859 ^ u_waveform_pipe.out_data[127]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1    0.173    0.176    0.436    1.295 ^ wire23349/X (sg13g2_buf_8)

The setup WNS of all paths moved from +0.058 to +0.037 ns on the lane's
capture reader, which these changes do not touch. The slew list of the report
gains one macro input (``capture_banks[2]`` ``A_BM[31]``).
``scripts/check_waveform_stages.py`` on a netlist written from the placed
database (``write_verilog``) passes: 129 of 129 bits pass through exactly two
registers. ``signoff run --early`` on the placed database, as CI runs it,
ends in SIGNOFF PARTIAL with constrained, exceptions and sdc passed.

Clock tree and global route
---------------------------

``make grt FLOW_THREADS=4`` then ran on this placement (23 minutes for the
global-route stage). None of the 516 waveform cells moved or changed size,
and the clock-tree stage put no hold buffer on a waveform net. The 129 input
diodes each abut their buffer's macro side, inside the fence. The track plan
now steps far fewer nets between rows than the 142 of runs/track_plan.rst::

    [INFO FLW-0976] Waveform bus: 129 antenna diodes on its input nets
    [INFO FLW-0980] No global route congestion report in ...: no overflow left
    [INFO FLW-0993] Waveform bus: guides of 258 nets on their pins' Metal5 rows, 30 stepping rows beside their port buffers

The stage's repair on the global routes took setup from -0.990 ns
(211 endpoints, led by the lane's capture reader) to +0.001 ns, with 153 hold
buffers for +0.05 ns.

Not checked
-----------

- Detailed routing, the ECO, extraction and sign-off have not been run on
  it. The placed estimate gives every wire on these paths Metal5's values,
  the scan hop of bit 127 and the short wires between buffers and registers
  too, which will be routed on lower layers.
- Bit 127's scan hop puts 126 fF on a size-1 flop (0.79 ns of slew at the slow corner). It has
  2.7 ns of slack, and no repair buffers it.
- Hold buffers on an input net would be placed outside the exclusive fence.
  The clock-tree stage added none to the waveform nets.
