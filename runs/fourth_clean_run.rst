Fourth clean make signoff
=========================

Commit 87063aa changed these since the third clean run (commit 23776ff,
runs/third_clean_run.rst):

- the timing ECO sizes and swaps pins on the extracted wires first, then
  buffers on estimates scaled 1.35 times, runs one round and stops on a net
  with pins and no wire (commit e7b2e1e); it aims its setup repairs 0.3 ns
  above the clock (commit 6230781, runs/eco_trial.rst, fifth trial); it
  upsizes a driver whose extracted load is over its limit, and may route a
  fourth time for antennas (commit 127a762);
- each scan port has a buffer of its own (commit e7b2e1e);
- a spare flop moves to a leaf net of its tree within 150 um, or gets a
  clock buffer of its own beside its old driver (commit 6230781);
- sign-off's pending rows of the third run are removed (commit 87063aa).

``make signoff`` ran from a fresh clone of main at 87063aa in
``/work/release``, with ``build/`` on an empty folder and nothing set on the
command line, from 05:15. The ECO stopped at 06:49, four minutes into the
fill-cell step, with ``invalid command name "NULL"``: the detailed route had
ended with a short between VSS and ``template_bank_data[293]``, and the ECO
read the marker's net names as a Tcl list, which dropped the backslashes of
the bus bit, so the database lookup found no net. Commit b6cc212 splits the
names on blanks. The checkout was fast-forwarded to b6cc212, which changes
only ``flow/eco.tcl`` and a record, and ``make signoff`` went on from the
fill-cell step at 07:16; every earlier step was up to date. The run is
therefore a clean run of 87063aa up to the detailed route and of b6cc212
from the ECO on, not one fresh clone. A ``make ci`` and clock-tree trials at
5 threads shared the machine for parts of it.

Stage times
-----------

Flow steps from their logs (``build/stage_times.txt``), 8 threads:

==========================  =========
step                        time
==========================  =========
synthesis                   2.3 min
floorplan and grid          0.5 min
global placement            10.1 min
resize, detailed placement  4.1 min
clock tree                  7.9 min
global route                14.3 min
detailed route              49.8 min
ECO (fill-cell step)        74.5 min
fill, merge                 0.6 min
final report                15.0 min
==========================  =========

The steps took 2 h 59 min by their logs (10,741 s), beside the ECO's
stopped first start (4 min) and the 27 minutes before the resume. Sign-off
and the own checks started at 08:55.

Flow figures
------------

- Spare flops: 35 moved to leaf nets, 53 given a clock buffer of their own,
  122 spare groups.
- Clock tree: the free registers' mean latency 3.256 ns at slow; two clock
  gates moved with 8 delay cells; the 14 macros hung with 14 delay cells at
  a lead of 0.393 to 0.461 ns.
- Global route: no overflow; 196 nets split at the channel mouths with 410
  buffers; setup +0.01 ns and hold +0.05 ns in the flow's constraints after
  its repair.
- Detailed route: 20 passes (the limit), ending at 7 violations, all at one
  place: three Metal4 shorts between ``template_bank_data[293]`` and VSS, two
  Metal5 spacing and two Via4 cut spacing markers, where the net's wire
  climbs over the lower edge of template bank 4's macro (x 523.6 um, y 327.9
  to 330.7 um); the third clean run's route ended at 0.
- ECO (``5_3_eco.txt``), flow SDC, both corners:

=================================  ==================================
figure                             round 0
=================================  ==================================
setup before                       -0.516 ns
TNS before                         -20.70 ns
load misses before                 5
drivers upsized for load           5
setup after sizing (extracted)     +0.302 ns
setup, repairs' own view           +0.275 ns
new cells                          200
nets rerouted                      749
routes (violations, antennas)      4: (2, 15), (4, 3), (6, 2), (8, 1)
setup after the route, extracted   +0.024 ns
TNS after the route                0
hold after the route               +0.054 ns
load misses after the route        1
shift-mode hold misses after       0
=================================  ==================================

The ECO's short repair moved no cell: no pin of the net stood within 1 um
of the marker. Each of its routes left the same net shorted, now to VDD at
x 497.7 um, y 326.2 to 330.7 um on Metal4, inside the lower edge of
template bank 4's macro; the report lists the two markers once per route.
The fourth route took the antenna nets from 2 to 1 and did not clear the
short. The decap step placed 199,901 cells (2.48 mm2).

Sign-off
--------

Sign-off (``-j 8 --record``) and the own checks started side by side at
08:55.

The run had no verdict when this record was written at 10:05: 21 checks
had passed, antenna, electrical and lvs had failed, and drc, routing, ir,
mutants, goals and record were still running. The stop of the session ends
the run, so runs/signoff.csv still holds the third clean run's figures.

===================  ==============================================================
check                result
===================  ==============================================================
lock, design,        pass
size,
structure,
bench,
coverage,
crossings,
equiv,
corners,
placement,
grid,
exceptions,
constrained,
sdc
slack                pass, 60 of 60 items: setup +0.024 ns at slow in func and bist
                     (worst ``u_context_tracker.stage_select[53]`` to
                     ``pending[493]``), +2.202 ns in shift; hold +0.036 ns in
                     shift and +0.054 ns in func and bist, both at fast; recovery
                     and removal met
clocks               pass, 27 of 27 items: port skew and clock-pin slew in every
                     mode and corner
parasitics           pass: every net annotated
electrical           fail, 25 of 28 items: ``place30789/X``, a size-2 buffer whose
                     net carries 8 loads and 24 antenna diodes, at 623.8 fF for
                     600 fF at slow in func, shift and bist; every scan port has
                     its buffer, and no slew or fanout miss
antenna              fail: one net, ``spare_clock_net_3034670`` at
                     ``spare_81_flop/CLK`` on Metal2, ratio 264.17 for 200, a spare
                     flop's own clock buffer's wire with four diodes
lvs                  fail, 9 of 10 items: one short, VDD with
                     ``template_bank_data[293]``, the router's short above
power, macros, pass
gatesim, rtl
drc, routing,        not ended when this was written
ir, mutants,
goals, record
===================  ==============================================================

Own checks: every one passed but two. ``clock_skew`` failed: register skew
0.800 ns at slow (0.344 ns over the 7,323 registers behind no channel mouth
buffer; the bank read registers behind mouth buffers arrive up to 3.769 ns
against a 3.201 ns mean) and macro leads 0.305 to 0.514 ns, capture bank 1
outside. ``spare_distance`` failed: the spare flops' own clock buffers were
named ``spare_clock_N``, which the check takes for spare cells, so 22 groups
counted incomplete (farthest cell 137.7 um); commit 74b789f names them
``clkbuf_spare_N``, and with the names so changed in this run's final
database the check passes (122 groups, 141.6 um). The rest passed:
scan_shift 0.72%, reset_x 0, bist_netlist 0, memory_fault_rtl 0,
memory_fault 0, utilization 54.34% (aspect 1.799), decap_share 87.6%,
clock_slew not set, topmetal2_spacing 0, waveform_stages 2, ir_drop_bist
1.17%, pin_order 0.

Causes and what changed since
-----------------------------

- Setup: the ECO's repairs aim 0.3 ns above the clock and its sizing pass
  now also upsizes drivers over their load limit; on this run's routes it
  read -0.516 ns before, +0.302 ns after sizing and +0.024 ns after its
  route, as sign-off did. The 0.28 ns that the route took back is close to
  the margin.
- The short at template bank 4's lower edge: the router's 20 passes and the
  ECO's four routes could not take ``template_bank_data[293]``'s Metal4
  wire off the macro's supply shape there. The ECO's move off a via stack
  looks only for a pin of the net within 1 um of the marker, and found
  none. Nothing has been changed for it.
- Antenna and load: the ECO repairs load before it puts its diodes in, and
  a diode is load; the buffer ``place30789`` went over its limit with 24 of
  them. The spare flop's own clock buffer stands beside the old tree
  driver, so its wire to the flop is long and on Metal2 at the pin. Nothing
  has been changed for either.
- Clock skew: the clock nets split at the channel mouths before global
  routing; commit 869db46, checked at global route only
  (runs/clock_tree.rst).
- ``spare_distance``: commit 74b789f, as above.
