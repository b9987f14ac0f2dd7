Global route checksum
=====================

The records of the sixth and seventh clean runs and of release 1.1 gave the
global route's database two checksums, ``59025d…`` and ``9c3128…``, for the
same inputs at the same thread count. These are the first 20 digits of the
SHA-1 that the flow's elapsed-time table prints, not SHA-256.

We ran the global route five times from one ``4_cts.odb`` (the one that the
ECO 1 session's ``make final`` of release 1.1 built): once at 8 threads in
that run, twice at 4 and twice side by side at 2.

=====  =======  ======================  =========
run    threads  SHA-1 of 5_1_grt.odb    time
=====  =======  ======================  =========
full   8        9c312812994442cb15e6    10.5 min
a      4        9c312812994442cb15e6    17.3 min
b      4        9c312812994442cb15e6    16.6 min
c      2        9c312812994442cb15e6    31.4 min
d      2        59025def5f58e707f076    31.4 min
=====  =======  ======================  =========

Runs c and d agree in every instance, connection, net, guide, gcell capacity
and usage, preferred access point and pin-access index, read back through
OpenDB's Python interface. ``route.guide`` (SHA-256 ``73b1af54…`` in all five)
and ``5_1_grt.sdc`` are equal byte for byte. The files differ by 28 bytes:
seven access points keep a list of the pins that chose them, and in d each of
these lists has one repeated entry more. The entries belong to three adjacent
cells on one net near (1,503, 966) um (``_111025_``, ``_111878_`` and
``place30253``).

OpenDB appends a pin to that list each time its access point is set and
never removes it. The global route stage redoes pin access for changed cells
and their row neighbours after each repair, and in run d that row was set once
more. Which part of the pin access makes the count differ between runs was
not traced. The lists cannot be read through OpenDB's Tcl or Python
interface, and detailed routing runs pin access from scratch, so
``5_2_route.odb`` and every later database are equal. The final database of
that run was ``bb815792…``, release 1.1's.

We change no script: a fresh pin access at the end of the stage would cost
about 8 minutes and renumber the access patterns of about 8,500 cells, and we
have not shown that the detailed route would stay the same. The global route
is compared by ``route.guide``, and databases from the detailed route on.
