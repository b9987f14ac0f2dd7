Bench at two and three lanes
============================

The block is built with one lane, and the package allows one to three. Up to
commit 37fecb5 the workload and resets runs failed at three lanes, and the
resets run also failed at one lane with three seeds that the sign-off list
does not use. Both causes were in the testbench. The RTL is unchanged.

Causes
------

- Workload. At one lane the seventh tag falls at scan 133. At two and three
  lanes the event spacing is shorter, and the tag was placed at the floor of
  scan 73, where the third tag still captures on channels 0 to 13 and the
  fourth to sixth are capturing as well. With four records capturing, the
  specification ("Event records") drops the tag, and so did the design and
  the bench's model. The run then failed on its own count of 10 tags. The
  three tags after it also came within 12 scans of the records before them.
- Resets. The port monitor samples on the falling edge of ``core_clk`` (and
  of ``pclk`` for the APB check). When the reset pin falls in the same time
  step as that edge, the zero-delay RTL clears its outputs later in that time
  step, so the monitor could read an output that was still high. The lane
  count only moves the phase of the clocks at the reset sweep.

Commit aaafa3a places the seventh tag no earlier than scan 74 and keeps the
three tags after it at least 12 scans apart. It also skips the output checks
at the single sample point that falls exactly on a reset pin's falling edge.
The checks resume at the next sample point, 8.47 ns (``core_clk``) or 40 ns
(``pclk``) later. The one-lane stimulus of the workload run is unchanged
(``FIGURE event_cycles 8265``, ``FIGURE window_cycles 129`` in ``make ci``,
as before).

Runs
----

Local Verilator builds of commit aaafa3a (``make build/bench/Vbench``), with
``LANES`` edited in the clone's package for two and three lanes. Before the
change, the one-lane build of commit 37fecb5 printed::

    BENCH ERROR 3145378.5 ns cycle 371355: stim_inhibit is not low during core reset
    BENCH ERROR 3487651.2 ns cycle 411765: wave_out_valid is not low during core reset
    BENCH ERROR 3092788.3 ns cycle 365146: stim_inhibit is not low during core reset

for ``+test=resets`` with ``+seed=6``, ``8`` and ``10``. At aaafa3a:

=====  ==============================  =======================  ============
lanes  eleven sign-off runs            resets, seeds 2 to 25    workload
=====  ==============================  =======================  ============
1      16 of 16 bench items (CI)       24 of 24 pass            8265 / 129
2      11 of 11 pass                   not run                  4183 / 129
3      11 of 11 pass                   24 of 24 pass            3160 / 148
=====  ==============================  =======================  ============

The workload column gives event cycles and the largest window interval. At
three lanes the event figure is 3160 x 3 / 64 = 148.1 cycles a window, and
at two 130.7, both within the goal of 160. ``make ci`` on a fresh clone of
aaafa3a with ``CI=true`` and an empty ``HOME`` ran the sign-off groups lock,
design, bench (16 of 16), coverage and mutants (the four known survivors).

Not checked
-----------

- No layout was made at two or three lanes, and sign-off read only the
  one-lane build.
- The stalls runs ran with their listed seeds only, and the resets seed
  sweep was not run at two lanes.
- The rising reset edges can also fall on a sample point. They only shift
  the cycle that the bench takes as the release by one, which its checks
  already allow for.
