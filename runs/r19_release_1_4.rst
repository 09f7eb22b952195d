r19: release 1.4
================

Run r19 closes the derivative's last sign-off miss, the slew of the
``scan_mode`` net at ``pcr_top_square``, and makes the release run of all four
levels from a fresh clone.

The scan_mode slew at the derivative top
----------------------------------------

Run r18's record run of ``pcr_top_square`` failed ``electrical`` only: nine
pins of the ``scan_mode`` tree at 3.795 ns of slew at slow against 2.507 ns.
The routed database (``final.odb`` of 57cb8d3) showed the cause:

- the net ``_00723_``, driven by one ``sg13g2_inv_2`` at (208, 1,293) um in the
  west strip, ran 5,507 um to the four slices' ``scan_mode`` pins, three
  multiplexer selects and four antenna diodes, with no buffer;
- the database after the clock-tree stage held the same net, so the tree
  stage's repair had left it, not the routing;
- the tree stage lifts the case analysis on ``scan_en`` and ``scan_mode``
  before its ``repair_design``, but the wire estimate made under the case
  leaves those nets' wires out. Timed in that stage's session right after its
  repair, the slice pins read 0.058 ns, the pin slew alone. On the same
  database with the wires estimated again, the same pins read 2.11 to 2.29 ns
  and ``_19175_/Y`` 0.61 pF against 0.60 pF, and a ``repair_design`` there put
  21 buffers on 8 nets and brought the slice pins to 0.22 to 0.26 ns.

A first attempt (keeping the repeaters of both trees from the later timing
repairs, on the guess that setup repair had taken buffers out) left the net as
it was: 2.29 ns at the placement estimate on the rebuilt tree stage, which
showed that the repair had never buffered it.

The fix (commit c75e92f): where the level sets ``case_tree_repair``, the tree
stage estimates the wires again once the case is lifted, before its
``repair_design``, and then keeps the repeaters of both trees, from the port to
the first cell that is neither a buffer nor an inverter, from the later timing
repairs. Only ``pcr_top_square`` sets it. Its tree stage then found 26 slew,
225 fanout and 25 load violations (24, 22 and 24 before) and put 378 buffers
on 278 nets (153 on 71), and kept 1,560 repeaters. The flow's final report
gave setup +0.150 ns at slow and hold +0.071 ns at fast.

The first chip's top keeps the setting off: rebuilt by the changed scripts,
its GDS equals release 1.3.1's byte for byte (23eca055...). The first chip's
top has the same estimate under the case, over a shorter net, and passed
``electrical`` in run r17; it is listed as a weakness in the README.

``signoff run signoff/pcr_top_square.toml -j 14 --record`` on the rebuilt top
(25 min 15 s) ended::

   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  ir           2 of 2 items passed, 1065 s
   SIGNOFF PASS pcr_top_square: 31 passed; not applicable: frozen, faults, record

with setup +0.144 ns (a statistics SRAM read), hold +0.047 ns, 72.251 mW
(goal 76.0 mW), IR drop 0.125% on VDD and 0.112% on VSS, and 3,592,570 um of
wire. The worst slew is now 0.492 ns at an SRAM's ``A_REN`` against its
0.595 ns. The figures are in ``runs/signoff.csv`` (commit 808a98b).

Views and pictures
------------------

The derivative top's LEF and Liberty were written again and committed with
the fix; the derivative slice's are unchanged. The routed picture by unit, the
trunk picture and the routed picture of ``pcr_top_square`` were drawn again
from the release layout (``make pictures-square`` and ``make
LEVEL=pcr_top_square final``).

The first release run
---------------------

The first release run, from a fresh clone of 808a98b with an empty build
folder (``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``), built all
four levels; their GDS equalled the working tree's (``pcr_top_square``
0394140c..., ``pcr_slice_square`` 773ce011..., and release 1.3.1's for the
first chip). ``pcr_slice`` then ended SIGNOFF FAIL on ``rebuilt`` alone (30
passed): its configuration named the committed Liberty views as
``views/pcr_slice_*.lib``, which also took the three derivative slice views,
and ``pcr_top``'s did the same. Each corner's view is now named on its own
(commit 2ca9f5a), the ``rebuilt`` check passes on all four levels of the
working tree, and the run was stopped during ``pcr_top`` and started again
from a fresh clone of 2ca9f5a.

Release run
-----------

In a fresh clone of 2ca9f5a with an empty build folder, ``make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` built the four levels from
synthesis to GDS and views, signed each off whole in turn and ran the own
checks of both tops, in 102 min 16 s on 8 cores (CI ran beside it for its
first 20 minutes). Its summary::

   pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
   pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
   pcr_slice_square: SIGNOFF PASS pcr_slice_square: 31 passed; not applicable: frozen, levels, faults
   pcr_top_square: SIGNOFF PASS pcr_top_square: 32 passed; not applicable: frozen, faults
   pcr_top check-alarm-count: PASS       pcr_top_square check-alarm-count: PASS
   pcr_top check-scan: PASS              pcr_top_square check-scan: PASS
   pcr_top check-xprop: PASS             pcr_top_square check-xprop: PASS
   pcr_top check-clocks: PASS            pcr_top_square check-clocks: PASS
   pcr_top check-utilization: PASS       pcr_top_square check-utilization: PASS
   pcr_top check-power: PASS             pcr_top_square check-power: PASS
   pcr_top trunk-report: PASS            pcr_top_square trunk-report: PASS
   pcr_top check-flat-timing: PASS       pcr_top_square check-flat-timing: PASS
   pcr_top check-rtl-equivalence: PASS   pcr_top_square check-rtl-equivalence: PASS
   pcr_top check-abstract: PASS          pcr_top_square check-abstract: PASS
   pcr_top check-edge-metal: PASS        pcr_top_square check-edge-metal: PASS

(the two tops' check lines are set side by side here; the file lists them one
a line). The GDS of the four levels equal the working tree's and, for the
first chip, release 1.3.1's: ``pcr_slice`` 7b172560..., ``pcr_top``
23eca055..., ``pcr_slice_square`` 773ce011..., ``pcr_top_square``
0394140c.... The manifest of the hand-off files is ``runs/r19_manifest.txt``
and the derivative's trunk report ``runs/r19_trunk_report_square.txt``.

The derivative beside release 1.3.1, all from this run unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (first chip)
     - Derivative (second chip)
   * - Top outline and area
     - 4,524.96 x 1,973.16 um, 8.928 mm2
     - 3,024.48 x 3,008.88 um, 9.100 mm2
   * - Slice outline and area
     - 1,097.76 x 1,508.22 um, 1.656 mm2
     - 1,435.20 x 1,152.90 um, 1.655 mm2
   * - Wire length at sign-off, top and slice
     - 3,730,358 um, 1,264,372 um
     - 3,592,573 um, 1,075,127 um
   * - Setup and hold at sign-off, top
     - +0.064 ns, +0.046 ns
     - +0.144 ns, +0.047 ns
   * - Setup and hold at sign-off, slice
     - +0.018 ns, +0.124 ns
     - +0.093 ns, +0.110 ns
   * - Setup and hold flat (``check-flat-timing``)
     - +0.015 ns, +0.073 ns
     - +0.096 ns, +0.012 ns
   * - Worst slack by class
     - see the table below
     - see the table below
   * - Core insertion and skew over every core sink, slow
     - 4.604 ns, 0.660 ns
     - 4.064 ns, 0.636 ns
   * - Top's own core sinks and SRAM pins, slow (trunk report)
     - 3,734 sinks, skew 0.233 ns; SRAM pins within 0.080 ns of the target
     - 3,734 sinks, skew 0.262 ns; SRAM pins within 0.093 ns of the target
   * - Tap A and tap B insertion and skew, slow
     - 2.637 / 0.362 ns, 1.884 / 0.320 ns
     - 1.614 / 0.258 ns, 2.353 / 0.336 ns
   * - Regional gate enables, setup at slow (trunk report)
     - +1.893 ns at least
     - +2.498 ns at least
   * - IR drop, worst rail, top and slice
     - 0.162%, 0.029%
     - 0.125%, 0.035%
   * - Standard-cell power at full load, idle over full
     - 55.401 mW, 5.7%
     - 54.993 mW, 5.9%
   * - Sign-off power, top and slice
     - 72.591 mW, 5.661 mW
     - 72.251 mW, 5.485 mW
   * - Mutants caught, top and slice (all / control)
     - 28 / 16, 27 / 19
     - 29 / 16, 27 / 19
   * - Starting utilization, slice and top
     - 52.92%, 51.61%
     - 52.95%, 47.62%

At the derivative top mutant 14 (``res_bearer`` never reset in a slice) was
set aside by sign-off's draw rather than run, and mutant 29 survived; at
``pcr_top`` 14 and 29 survived, as in release 1.3.1.

Flat hold at the derivative top is +0.012 ns, at ``rec_tdata[58]`` at fast:
``u_record.sequence_q[10]`` is clocked at 1.444 ns and the output budget's
reference register (``u_dispatch.lookup_hold_q``) at 1.632 ns. The output
path's 0.243 ns covers that 0.188 ns, the 0.050 ns of hold uncertainty and
less 0.006 ns of pessimism removal, with 0.012 ns to spare. The top-alone
class report reads +0.134 ns for the same class; the cause of the difference
was not looked into. It passes and is listed as a weakness.

Slack by class
--------------

``make LEVEL=... classes CLASSES_SLACK_MAX=0.3`` lists every endpoint under
0.3 ns of slack by class, timed on the flow's extraction scaled as sign-off
scales it (``runs/r19_classes_*.txt``, on the release layouts). The worst of
each class in the functional mode:

.. list-table::
   :header-rows: 1

   * - Class (functional mode)
     - ``pcr_slice``
     - ``pcr_slice_square``
     - ``pcr_top``
     - ``pcr_top_square``
   * - Setup at slow: memory read (a bank's output into the compare's read
       register in the slice, a statistics SRAM's output at the top)
     - +0.015 ns
     - +0.096 ns
     - +0.106 ns
     - +0.147 ns
   * - Setup at slow: slice ports
     - +0.048 ns
     - +0.121 ns
     - +0.291 ns
     - none under 0.3 ns
   * - Setup at slow: tap receiver to signature unit, tap A / tap B
     - no such class
     - no such class
     - +0.118 / +0.213 ns
     - +0.290 / +0.180 ns
   * - Hold at fast: worst class
     - slice ports +0.103 ns
     - slice ports +0.124 ns
     - statistics update +0.073 ns
     - tap A receiver +0.075 ns
   * - Hold at fast: slice ports at the top
     - no such class
     - no such class
     - +0.192 ns
     - +0.184 ns
   * - Hold at fast: top ports (scan, APB, record)
     - no such class
     - no such class
     - +0.109, +0.090, +0.084 ns
     - +0.079, +0.092, +0.134 ns

The derivative gains on every setup class that bound release 1.3.1: the
slice's bank read and compare by 0.081 ns, its ports by 0.073 ns, and the
top's statistics read by 0.041 ns. Tap A's crossing into its signature unit
gained 0.172 ns, since the tap A front end now sits by its pins; tap B's lost
0.033 ns. Hold at fast stays within 0.002 ns of release 1.3.1's worst class,
and the derivative's top scan ports are 0.030 ns thinner.

Full DRC deck on the derivative top
-----------------------------------

Alone, as in run r17: after the release run, from the release clone of
2ca9f5a and on its GDS of the derivative top (0394140c...), with each job's
memory sampled every 10 s and nothing else running::

  signoff run signoff/pcr_top_square_full_deck.toml --only drc -j 12 --out DIR

It passed in 5,740 s, with no marker in any job::

   PASS  drc          3 of 3 items passed, 5734 s
           note: black boxes, not checked inside: pcr_slice (passed in build/signoff/pcr_slice_square/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Each job's time is the span of its samples, so within 10 s, and its start is
counted from the first sample of any job:

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Start
     - Time
     - Peak memory
     - Markers
   * - extra0
     - front end
     - 0 s
     - 5,130 s
     - 3.70 GB
     - 0
   * - extra1
     - LU.a
     - 0 s
     - 799 s
     - 1.96 GB
     - 0
   * - extra2
     - LU.d
     - 0 s
     - 1,163 s
     - 2.02 GB
     - 0
   * - extra3
     - LU.d1
     - 799 s
     - 990 s
     - 2.24 GB
     - 0
   * - extra4
     - LU.c, LU.c1
     - 0 s
     - 1,930 s
     - 1.94 GB
     - 0
   * - extra5
     - metal and via rules, M3.d among them
     - 1,163 s
     - 767 s
     - 2.37 GB
     - 0
   * - wells, front, back (main deck, tiled)
     -
     - 1,789, 1,930, 1,930 s
     - 424, 606, 606 s
     - 1.25, 2.68, 2.03 GB
     - 0

The KLayout processes together held at most 8.5 GB. The run took 31 minutes
less than run r17's on the first chip's top (7,602 s), nearly all in extra0
(6,957 s there).

An earlier run of the same deck on the same GDS (the working tree's, equal
byte for byte), started with ``-j 6`` beside CI, the class reports and the
release run's sign-offs, also passed with no marker, in 5,640 s; its main
deck's jobs took 4,441 to 4,612 s there, sharing the cores.

CI
--

``.ci/run`` ran from a fresh clone with an empty home folder twice: at
808a98b it passed in 1,299 s, and at the release commit 2ca9f5a (only the
sign-off configurations' view entries changed) in 1,231 s, beside the release
run. Its derivative steps took 157 s (placement) and 3 s (configurations).

What was not run
----------------

- Capture through the local gates with test patterns; the scan check covers
  shift only.
- Density and fill, which sign-off does not check and the flow does not draw.
- The first chip's levels were not given a record run of their own; the
  release run compared their figures with release 1.3.1's rows.
