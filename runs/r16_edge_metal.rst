r16: slice edge metal and the tap balance
=========================================

The full deck of the release 1.2 top (run r11) marked three Metal3 shapes of
0.1439 um2 against the minimum area of 0.144 um2 (M3.d) inside ``u_slice_1``,
on the access wires of input pins at the slice's south edge. In the GDS that
the top's DRC reads, the slice stands without its vias, and the router had
met the minimum area of these short wires only with the metal of the vias on
them. This run fixes that in the slice's routing and records the second fault
that the rebuild brought up, in the top's tap clock balance.

Cause
-----

The router meets a layer's minimum area on the merged shape of a net, via
ends included. A Metal3 wire between a Via2 and a Via3, 0.2 um wide and
0.62 um long, is 0.124 um2 alone and 0.145 um2 with the two via ends, so the
router leaves it. Between the slice's rows and its outline only pin access
wiring runs, and that is the part of the slice that the top's check reads.

We wrote ``make check-edge-metal`` (``scripts/check_edge_metal.py``), which
reads the slice's GDS, keeps the shapes of the slice's own cell (wires and
pins, without the via cells or any other cell), merges them per layer and
holds every shape outside the rows to its layer's minimum area from the
technology LEF. On the slice of commit 7e70579 (release 1.3's files, rebuilt
on this machine) it failed::

  Metal3: 191 shapes outside the rows, 17 below 0.144 um2
    Metal3 0.1240 um2 at (351.26,0.32;351.46,0.94)
    Metal3 0.1330 um2 at (364.22,0.74;364.885,0.94)
    Metal3 0.1360 um2 at (358.94,0.74;359.62,0.94)
    ...
  Metal4: 186 shapes outside the rows, 2 below 0.144 um2
    Metal4 0.1040 um2 at (1.21,791.745;1.41,792.265)
  FAIL check-edge-metal: 19 shapes below the minimum area without their vias

Fourteen of the Metal3 shapes sit 0.32 to 0.94 um above the south edge; the
other five shapes are on routes that run outside the west rows. Inside the
rows the slice has thousands of such wires (13,961 on Metal2 alone), and the
top's full deck of run r11 marked none of them.

Fix
---

While the slice's route stage runs, the router aims at 0.18 um2 on Metal2 to
Metal5 (``wire_min_areas`` in ``flow/pcr_slice.tcl``): the kit's 0.144 um2
and two via ends of 0.018 um2 each beside a 0.2 um wire (a via end is
0.2 x 0.29 um). The kit's values are put back before the database is
written, so the finish stage's check and every later reader see the kit's
rules. We compared two variants on the same clock tree database, each routed
once:

.. list-table::
   :header-rows: 1

   * - Larger target on
     - Shapes below the minimum
     - Route stage
     - Flow's setup slack
   * - none (release 1.3)
     - 19
     - 50 s
     - +0.032 ns
   * - Metal3
     - 3 (Metal4, 0.104 um2)
     - 50 s
     - +0.045 ns
   * - Metal2 to Metal4
     - 0
     - 73 s
     - +0.022 ns

Metal5 added to the list changed nothing in the routing (the same cells and
slack), and it stays in the list, since its wires meet Via4 ends as well. The
slack moves by routing noise of 10 to 20 ps. ``make check-edge-metal`` now
passes, and it fails on a Metal3 stub that
``tests/cases/edge_metal/add_stub.py`` adds to a copy of the GDS.

Tap balance on the rebuilt top
------------------------------

The top rebuilt around the new slice stopped at its finish stage on the
flow's own limit check::

  Error: top_finish.tcl, 44 clock limits broken: tap_a insertion 2.769 ns, skew 0.189 ns at slow

On the routed trunk, the tap and APB gates are balanced in two rounds, each
padding every group up to the latest group's mean. The pads are chosen by
their nominal delays and may overshoot by the tolerance (0.03 ns), and on
their routes they came out up to 0.05 ns slower. Each round then found a
later group and raised every other group to it::

  tap_a: 20 groups from 2.217 to 2.467 ns, 18 pad cells    (routed round 1)
  tap_a: 20 groups from 2.428 to 2.596 ns, 18 pad cells    (routed round 2)

and the routed trunk report read group means of 2.547 to 2.736 ns. Every
gate group had three to six pads in front of it. Now the first routed round's
target stands for both rounds and a pad may not overshoot it on the routed
trunk (``balance_clock`` in ``flow/top_clock.tcl``); the core branches are
balanced as before::

  tap_a: 20 groups from 2.217 to 2.467 ns, 12 pad cells    (routed round 1)
  tap_a: 20 groups from 2.399 to 2.467 ns, 0 pad cells     (routed round 2)

.. list-table::
   :header-rows: 1

   * - ``tap_a`` at slow
     - Release 1.3
     - First rebuild
     - Fixed target
   * - Insertion, routed trunk report
     - 2.455 ns
     - 2.882 ns
     - 2.636 ns
   * - Insertion and skew, ``make check-clocks``
     - 2.455 ns, 0.366 ns
     - not run (the flow stopped)
     - 2.637 ns, 0.362 ns

The tap A tree is later than release 1.3's because the placer put the tap A
front end further east: its cells' centroid is 1.31 mm from the west edge
(tap B's 0.42 mm), with its gates about 1.75 mm from the ``tap_a_clk`` pin.
The clock reaches the last tree buffer before a tap A gate after 0.94 ns, and
on tap B after 0.06 ns.
Nothing in the floorplan holds the front ends near their pins, so this moves
with every rebuild; the margin to 2.7 ns is 0.063 ns.

Sign-off with --record
----------------------

Both levels of commit 3f6006b (the two fixes and the rebuilt views) were
signed off whole with ``--record``, which wrote ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 1119 s          (slice, extra rules included)
  SIGNOFF PASS pcr_slice: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS pcr_top: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r15)
     - Now
   * - Slice setup at slow
     - +0.029 ns
     - +0.018 ns, the same path (bank 2 read into ``read_data_q[171]``)
   * - Slice hold at fast
     - +0.131 ns
     - +0.124 ns
   * - Top setup at slow
     - +0.110 ns
     - +0.064 ns, statistics memory 0 read into ``p2_read_q[23]``
   * - Top hold at fast
     - +0.067 ns
     - +0.046 ns, a scan hop between tap A FIFO entries
   * - Sign-off power, slice and top
     - 5.670 and 73.867 mW
     - 5.661 and 72.591 mW
   * - Top synthesized and placed cells
     - 26,521 and 44,118
     - 26,494 and 42,719

The top was synthesized again, since it reads the slice's timing views; its
outline, derived from the synthesized area and rounded to whole rows, stayed
4,524.96 x 1,973.16 um, and the slice's 1,097.76 x 1,508.22 um. The top's setup path is the read of
statistics memory 0, whose read port clock pin now leads the register target
by 0.039 ns where the other two lead by 0.080 and 0.077 ns; release 1.3 had
0.074 to 0.083 ns on all three. The clock tree step buffers only a read port
clock pin that leads by more than 0.09 ns and leaves the others where the
tree put them, so the lead of each memory moves with every rebuild.
