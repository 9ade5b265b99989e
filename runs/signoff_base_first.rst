First full sign-off of the base
===============================

The first whole run of the sign-off command on the routed base (both modes,
slow, typical and fast corners) took 19 minutes and ended in SIGNOFF FAIL
with 28 checks passed, one failed and one in error.

::

    FAIL  crossings    1 of 2 items passed, 171 s
            fail unlisted/func: 271 crossings with no [[crossing]] entry:
            g_buf[7].u_buf.ptr_gray[9] (lnk_clk) to g_buf[7].u_buf.u_sync_ptr.meta[9] (loc_clk), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cpri_dfr: run once with --record, and commit it

The crossings were all of the planned kinds but none was listed. The
configuration now lists the Gray write pointers, the write-valid flags and
the bridge's request and acknowledge levels as synchronizers, the two reset
pins as resets in ``func``, and the bridge's held address, data and status
words as data qualified by the synchronized request. ``--only crossings``
then passed 6 of 6 items. The record check needs a first run with
``--record``, which the next run made.

Everything else passed, among it slack in both modes at every corner (setup
+0.651 ns, hold +0.084 ns), electrical, clocks, routing, antenna, the grid,
IR drop (0.05%), DRC with the kit's main deck, LVS, equivalence of the
synthesized and the final netlist, the testbench on RTL and on both
netlists from random and all-ones starts, coverage (98.1% of lines, 96.8%
of branches) and mutants (26 of 30 and 19 of 20 caught).

Not run or not judged, as the command printed: the kit's extra DRC rules
(``decks.extra_rules`` is false for a design of over 10,000 cells, because
they run on one core for over an hour on this die), density, the insides of
the kit's SRAMs, and a full proof of 404 of 22,447 compare points in the
``rtl`` check, which rest on 20,000 random cycles.
