r18: first layouts of the near-square derivative
================================================

The derivative's levels were built by make from the plan in
``doc/square.rst``: ``pcr_slice_square`` at a core height over width of 0.80
with its free height between the bank pairs and its pins along the logic
column, and ``pcr_top_square`` with the slices in two facing rows around a
688 um spine. Each build ran from synthesis to GDS and views on 8 threads.

What failed on the way
----------------------

- The first top floorplan fenced each tap receiver beside its pins, but the
  fences were made before the scan swap, which makes the flops anew, and held
  only the 19 clock gates of each receiver. The placer then spread the
  receivers, and put 1,909 of tap B's 2,090 sinks outside the spine's west
  part, some in the west strip 800 um south of their pins. Tap B reached
  2.682 ns against 2.7 ns.
- With the fences made after the swap (2,119 cells each, 0.65 density),
  global routing stopped with overflow east of the fences: 6% of the die over
  capacity, 526% at (849.6, 1,396.8) um, where the receivers' read
  multiplexers meet the rest of the front end in front of the SRAM row.
- The fences were dropped, and soft placement blockages now close the west
  strip to the global placer outside its south 250 um, where the trunk root,
  the regional gates and their enable logic stand. Global routing then ended
  with 3 tracks of overflow on 3 gcell edges, and detailed routing finished.

Results at commit 58138f3
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (r17)
     - Derivative (r18)
   * - Top die
     - 4,524.96 x 1,973.16 um, 8.93 mm2
     - 3,024.48 x 3,008.88 um, 9.10 mm2
   * - Slice die
     - 1,097.76 x 1,508.22 um
     - 1,435.20 x 1,152.90 um
   * - Top starting utilization
     - 51.9%
     - 47.68%
   * - Core insertion and skew, slow
     - 4.604 ns, 0.660 ns
     - 4.057 ns, 0.617 ns
   * - Tap A, tap B insertion, slow
     - 2.637 ns, 1.884 ns
     - 1.617 ns, 2.061 ns
   * - Slice setup and hold, sign-off
     - +0.018 ns, +0.124 ns
     - +0.093 ns, +0.130 ns
   * - Slice power, sign-off
     - 5.661 mW
     - 5.481 mW
   * - Top setup and hold, flow's final report
     - +0.064 ns, +0.046 ns (sign-off)
     - +0.045 ns, +0.079 ns (flow)

The clock figures are ``make check-clocks SLICE_LEVEL=pcr_slice_square
TOP_LEVEL=pcr_top_square`` on the routed databases, and the utilization
``make check-utilization`` with the same levels. The slice's figures are its
whole sign-off run: every check passed except ``rebuilt`` (the committed views
were copied in while it ran) and ``record`` (no row yet), so it ran again with
``--record``. Trunk branches, from the tree log: front end 2,799 um, slices
2,686, 4,154, 2,007 and 3,475 um, statistics 3,889 um.

The first chip's levels were rebuilt by the changed scripts and gave release
1.3.1's GDS byte for byte (slice 7b172560..., top 23eca055...).

Own checks on the derivative (``SLICE_LEVEL=pcr_slice_square
TOP_LEVEL=pcr_top_square``), on the routed netlists and databases of 58138f3:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``check-clocks``
     - PASS: core 4.057 ns, skew 0.617 ns over every core sink; tap A 1.617
       ns, tap B 2.061 ns
   * - ``check-utilization``
     - PASS: slice 52.95%, top 47.68%
   * - ``check-power``
     - PASS: full load 55.398 mW at 7.5 ns (bound 58.3 mW, release 1.3.1
       55.401 mW), idle over full 5.6%
   * - ``trunk-report``
     - written (``runs/r18_trunk_report_square.txt``): register target
       3.708 ns, statistics SRAM clock pins within 0.087 ns of it at slow
   * - ``check-scan``
     - PASS: slice 2 chains of 3,215 flops, top 13 chains of 20,858 flops
   * - ``check-abstract``
     - PASS, after the check learnt that a mirrored copy (FS) with room
       above it faces the spine; before that it failed on ``u_slice_2`` and
       ``u_slice_3``
   * - ``check-edge-metal``
     - FAIL: 6 Metal4 shapes of 0.140 um2 (minimum 0.144 um2) on the slice's
       west edge, at x 2.9 to 6.8 um beside banks 0 to 2, where the banks
       stand flush with the core. They are the router's minimum-area patches
       (0.2 x 0.7 um, ``RECT ( -100 45 100 745 )`` in the DEF) at Via4
       landings of the scheduler's write-data nets (such as ``_04069_``),
       which run round the banks' west ends: the router sized each patch with
       the via pad counted against its raised 0.18 um2 target, which leaves
       the patch alone at 0.140 um2. The first chip's slice passes with the
       same settings.

Not run here: the release run from a fresh clone over all four levels, the
derivative's scan, power, flat timing, abstract and edge-metal checks in a
whole run, and the full DRC deck on the derivative top.

Edge metal fixed
----------------

The derivative slice now aims at 0.22 um2 on Metal4 while it routes (commit
after 6500d98, ``flow/pcr_slice_square.tcl``), and the first chip's settings
are unchanged. A trial build in a folder of its own gave the same GDS as the
rebuilt slice, and ``check-edge-metal`` passes on it (193 Metal4 shapes
outside the rows, none below 0.144 um2), with flow setup +0.101 ns and hold
+0.128 ns. The top was rebuilt on the new slice views (flow setup +0.157 ns,
hold +0.069 ns), and on the rebuilt pair:

- ``check-clocks``: core insertion 4.194 ns with 0.676 ns of skew over every
  core sink (limits 5.1 and 0.7 ns), tap A 1.612 ns, tap B 2.320 ns;
- ``check-utilization``: 52.95% and 47.62%; ``check-edge-metal``,
  ``check-abstract`` and ``check-scan`` pass;
- ``check-power``: 55.593 mW at full load at 7.5 ns (bound 58.3 mW), idle
  5.7%;
- ``trunk-report`` (``runs/r18_trunk_report_square.txt``, now of the rebuilt
  top);
- ``check-rtl-equivalence``: the slice's synthesized RTL equals release
  1.3.1's RTL (commit 512657b), so both tops are built from release 1.3.1's
  RTL.

The first whole sign-off of ``pcr_top_square`` (on the layout before the fix)
passed every check up to LVS, which failed with "nothing shows that this
macro is clean" for the slice inside, since the derivative slice had no
sign-off record yet; that run was stopped, and the record runs of both levels
were started on the rebuilt pair, slice first.

Record runs
-----------

``signoff run signoff/pcr_slice_square.toml -j 14 --record`` on the rebuilt
slice ended::

   PASS  drc          3 of 3 items passed, 1174 s
   SIGNOFF PASS pcr_slice_square: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.093 ns, hold +0.110 ns, 5.485 mW (goal 5.9 mW) and
1,075,130 um of wire (release 1.3.1's slice: 1,080,800 um), recorded in
``runs/signoff.csv``. The record run of ``pcr_top_square`` followed it.

``signoff run signoff/pcr_top_square.toml -j 14 --record`` ended::

   FAIL  electrical   15 of 19 items passed, 230 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst slice_antenna_273/A 3.795 ns (at most 2.507), u_slice_1/scan_mode 3.795 ns (at most 2.507)
   PASS  slack        42 of 42 items passed, 243 s
   SIGNOFF FAIL pcr_top_square (not signed off): 30 passed; failed: electrical; not applicable: frozen, faults, record

Every other check passed, LVS and DRC included, with setup +0.138 ns, hold
+0.039 ns and 72.846 mW (goal 76.0 mW). The miss is the slew of the
``scan_mode`` net, which reaches all four slices (an input that the slice
does not read) through the die with its antenna diodes and no buffer: 9 pins
at 3.795 ns at slow against 2.507 ns. The first chip's top has the same net
over a shorter run. The fix, a buffer for each slice on that net placed at
its pin edge, was not built in this session.
