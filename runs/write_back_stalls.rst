Template write-back stalls at one lane
======================================

Sign-off's mutant run leaves four survivors. One is the parity compare of
template bank 3, which only a corrupted memory trips and which the memory
fault checks cover (own_check_failures.rst). The other three sit in the
lane's template write-back and act only when a write-back has to wait for
its grant.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - acts when
   * - 104
     - ``lane_template_port.sv`` line 160
     - ``write_pending`` inverted in the branch that sets ``write_full``
     - a word is built while the previous one waits for its grant
   * - 105
     - ``lane_template_port.sv`` line 127
     - ``word_done & write_pending`` stuck at 1 in the load of ``queued``
     - ``queued`` is written back, so only with ``write_full`` set
   * - 108
     - ``lane.sv`` line 130
     - ``~write_pending`` stuck at 1 in ``align_end``
     - the align pass ends with a write-back still waiting

The figures come from ``signoff run signoff/artifact_subtractor.toml --only
lock,design,bench,mutants -j 4`` on commit 3961af1, which caught 29 of 30
mutants over all modules (one more proved equivalent) and 17 of 20 in
control logic, against bars of 85% and 70%. With the proofs added and the
bench unchanged, ``--only design,bench,mutants`` reads the same.

Why the bench cannot reach them
-------------------------------

At one lane the arbiter of a template bank has two requesters, the template
initializer and the lane. The initializer goes first, but it leaves
INIT_WAIT only once every lane is idle and no window is held, and the
scheduler stays paused until it returns to INIT_IDLE. An idle lane makes no
template request, so the lane's request is granted in the cycle that it is
made. A word is built from three updates, so words complete at least three
cycles apart, while a write-back is granted two cycles after its word.
The second slot is therefore never taken, and the write-back has always
finished when the align pass ends. A test through the ports cannot change
this, so no bench case was added.

The proofs
----------

``make formal`` runs two proofs with ``abc pdr``, each with a cover task on
``smtbmc`` that shows the write-back is reached under the same assumptions.
Both assume a start in reset and that every template request is granted in
its own cycle.

- ``template_port.sby`` on ``lane_template_port`` alone asserts that
  ``write_full`` never rises and that ``write_pending`` never lasts beyond the
  second cycle after an update. Every other input is free.
- ``lane.sby`` on ``lane`` asserts the same slot, that ``write_blocked`` never
  rises, that ``align_end`` never waits on ``write_pending`` and that a lane in
  IDLE holds no template request and no write-back. The capture reader, fit,
  interpolator, multipliers and residual buffer are cut, so their outputs are
  free. The lane's clock gate is replaced by a wire, which only adds steps to
  the sequences that a gated clock allows.

::

  SBY 18:09:36 [build/formal/template_port_prove] DONE (PASS, rc=0)
  SBY 18:09:37 [build/formal/template_port_cover] DONE (PASS, rc=0)
  SBY 18:09:49 [build/formal/lane_prove] DONE (PASS, rc=0)
  SBY 18:12:13 [build/formal/lane_cover] DONE (PASS, rc=0)

The lane's covers are reached at steps 67 (a write-back waiting in the align
pass) and 114 (the end of the align pass). The whole target takes 2 min 39 s.
With the grant assumption removed, both proofs fail on ``write_full``, so the
assumption is what keeps the stalls away.

Given the assertions, 104 and 105 change nothing that the port puts out,
and the ``~write_pending`` term of ``align_end`` is always 1 when the other
terms are, so 108 changes nothing either. The mutants stay survivors in
sign-off, whose own equivalence search over the whole design does not decide
them.

What is not checked
-------------------

The grant assumption is not asserted in any simulation. The bench may not
reach inside the design, so the place for it is an immediate assertion on
``template_request[0]`` and ``template_grant[0]`` beside the grant logic of
``artifact_subtractor``, for one lane, where every bench run would check it.
It waits for the next RTL release, since the RTL of release 1.2 changes only
by the ECO. On a copy of the RTL with that assertion added, all eleven bench
runs passed (``--only design,bench``), and a deliberately false version of it
stopped the ``test=order`` run, so the bench does evaluate assertions there.
The proofs also leave the initializer and scheduler side of the argument to
the reading above.
