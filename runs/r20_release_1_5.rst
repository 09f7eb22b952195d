r20: release 1.5
================

Run r20 mends four defects of the top's front end and register bridge, lays
out both tops again with the mended RTL, and makes the release run of all four
levels from a fresh clone. The slice RTL is untouched, and both slice layouts
equal release 1.4's byte for byte (``pcr_slice`` 7b172560...,
``pcr_slice_square`` 773ce011...).

The mends
---------

Each defect was found against the interface specification with a failing
case. The design review's seventh table (FE-1 to FE-7) has the cases.

- One-beat ingress headers took the previous header's bearer enable, because
  the enable registered a cycle ahead was looked up from a bearer that a
  one-beat header loads at the same edge as its result. The lookup now
  follows the header whose last beat is read at that edge (commit b7299ac).
- A one-beat header that finished in the cycle in which the result before it
  was blocked was lost, because ready to the signature unit still showed the
  cycle before. Ready now means that nothing is pending at the next edge
  (b7299ac).
- A ``STATS_CMD`` write cut by ``presetn`` before the statistics pipeline took
  it left the register reading a command that never ran. The fields now load
  at the edge where the pipeline takes the command (ffb0d81).
- A tap reset cleared the signature unit and FIFO read side at any instant of
  the core cycle, while the dispatcher's credits and the enable registers,
  cleared by the core reset alone, take their next values from them. It now
  passes a two-flop synchronizer behind its reset synchronizer, the FIFO
  entries have no reset, and the core side of the tap's Gray drop count is
  cleared with the read side (6f9e3ab).

The testbench got a test for each of the first three in the ``signature``,
``credits`` and ``reset_pclk`` runs (commits e70d03d, 98cfaab and 50e9420),
and ``reset_taps`` got a tap reset in the dispatch cycle of each tap followed
by a measure of every slice's credits (e626afc, 5b39e04). On the simulator,
on the unmended RTL (949c7f8) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - 949c7f8, 120 MHz and 133 MHz cases
     - Mended RTL
   * - ``signature``
     - BENCH FAIL, 4 errors at each period (a record of bearer 300 where 10
       was expected, both bearers' statistics)
     - PASS
   * - ``credits``
     - BENCH FAIL, 13 errors (all four one-beat lookups lost, no record for
       bearers 5 to 8)
     - PASS
   * - ``reset_pclk``
     - BENCH FAIL, 78 and 87 errors (every clear-all cut read back as taken
       with shift 0, snapshot cuts at 110 to 118 ns read back with the other
       bearer's words)
     - PASS, both outcomes of the snapshot cuts seen
   * - ``reset_taps``
     - PASS (all four requests at the resets lost, which the specification
       allows)
     - PASS (all four taken)

A zero-delay simulation cannot show the tap reset race, so ``reset_taps``
passes on both. Its credit measure was seen to fail on a scratch copy of the
bench that forced one slice's credit count to 23 (34 lookups taken against 35)
and to 31 (23 errors). Every bench run passes at both core periods on the
mended RTL, with ``header_interval_cycles`` 8.00 and ``record_latency_cycles``
10.

The review of the change worked it through against the specification, with a
unit bench of both signature units and the dispatcher, a sweep of short tap
resets and the bench runs. It found no break of the specification as it now
reads, and two minor faults that are stated and not fixed (design review FE-6,
a short tap reset that refuses one more header, and FE-7, a repeated
``STATS_CMD`` write that a read-back cannot judge).

The derivative's first layout
-----------------------------

With the new ready, the first layout of ``pcr_top_square`` (flow's final
report) missed setup by 0.627 ns on 14 endpoints of ``u_signature_b``::

   Startpoint: u_tap_rx_b.rd_ptr_q[2]$_DFFE_PP0P_
   Endpoint: u_signature_b.sig_value_q[18]$_DFFE_PP_
   ...   11.442   data arrival time
   ...   10.815   data required time
                  -0.627   slack (VIOLATED)

The path ran from the read pointer through the FIFO's head multiplexer and the
start decision, which now also waited for the dispatcher's ready, into the
image multiplexer and the CRC tree: 55 cells, against 22 cells and +0.180 ns
for the same class in release 1.4. The first chip's top met +0.090 ns. A step
always takes a first beat as a start and any other beat as a continuation, so
the head entry's first flag alone now selects the image and the CRC input, and
ready only enables the registers (5dd7004). Both tops then met setup in the
flow's final report, ``pcr_top`` +0.160 ns and ``pcr_top_square`` +0.140 ns.

The first sign-off of the first chip
------------------------------------

``signoff run signoff/pcr_top.toml --release`` on the working tree's layout
of 5dd7004 failed three checks:

- ``electrical``: 9 pins over the slew limit on the ``scan_en`` tree into tap
  B's reset synchronizer, worst
  ``u_tap_rx_b.u_reset_sync_tap.stage2_q$_DFF_PN0_/SCE`` 2.615 ns against
  2.507 ns. This is the unrepaired case tree of run r19, which only the
  derivative repaired on wires estimated with the case lifted. Both tops now
  do (c2a4622); ``pcr_top_square``'s layout is unchanged by it.
- ``gatesim``: ``reset_pclk`` stopped on an unknown hook, since the run
  started while the bench and its cases were being changed. It passes on the
  committed bench.
- ``lvs``: an error, since ``pcr_slice`` had not yet been signed off on this
  machine, so nothing showed that the macro was clean. Signed off in order,
  it passes.

With the repair, ``--only electrical,slack`` passed on both tops.

The first release run
---------------------

In a fresh clone of 282332c, ``make signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` took 36 minutes. Both slices ended SIGNOFF PASS and
every own check of both tops passed. Both tops ended SIGNOFF FAIL on
``record`` alone (31 passed): the new layouts moved their figures beyond 2% of
``runs/signoff.csv``::

   fail excepted_endpoints: 1986, recorded as 1966 (within 0.02)
   fail wire_length_um: 3.808e+06, recorded as 3.7304e+06 (within 7.46e+04)

(``pcr_top``; the derivative read 3.678e+06 against 3.5926e+06). Twenty more
endpoints fall under the existing exceptions; we did not trace which. The
record was written again by ``signoff run ... --record`` on the working
tree's layouts, whose GDS equal the clone's (``pcr_top`` 5b3a50c5...,
``pcr_top_square`` 76e1cf08...).

Release run
-----------

In a fresh clone of 18df80b with an empty build folder, ``make signoff
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` built the four levels from
synthesis to GDS and views, signed each off whole in turn and ran the own
checks of both tops, in 39 min 49 s. Its summary::

   pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
   pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
   pcr_slice_square: SIGNOFF PASS pcr_slice_square: 31 passed; not applicable: frozen, levels, faults
   pcr_top_square: SIGNOFF PASS pcr_top_square: 32 passed; not applicable: frozen, faults

and each of the eleven own checks (alarm count, scan, X propagation, clocks,
utilization, power, trunk report, flat timing, RTL equivalence of the slice,
abstract, edge metal) ``PASS`` for both tops. The GDS equal the working
tree's and the first release run's: ``pcr_slice`` 7b172560...,
``pcr_top`` 5b3a50c5..., ``pcr_slice_square`` 773ce011...,
``pcr_top_square`` 76e1cf08.... The manifest is ``runs/r20_manifest.txt``,
the trunk reports ``runs/trunk_report.txt`` (first chip) and
``runs/r20_trunk_report_square.txt``.

Release 1.4 beside release 1.5
------------------------------

All release 1.5 figures are from the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcr_top`` 1.4
     - ``pcr_top`` 1.5
     - ``pcr_top_square`` 1.4
     - ``pcr_top_square`` 1.5
   * - Setup and hold at sign-off
     - +0.064, +0.046 ns
     - +0.159, +0.044 ns
     - +0.144, +0.047 ns
     - +0.073, +0.048 ns
   * - Setup and hold flat, core
     - +0.015, +0.073 ns
     - +0.015, +0.077 ns
     - +0.096, +0.012 ns
     - +0.054, +0.076 ns
   * - Core insertion and skew, all core sinks
     - 4.604, 0.660 ns
     - 4.665, 0.688 ns
     - 4.064, 0.636 ns
     - 4.055, 0.623 ns
   * - Tap A and tap B insertion
     - 2.637, 1.884 ns
     - 2.390, 2.273 ns
     - 1.614, 2.353 ns
     - 1.584, 1.539 ns
   * - SRAM clock pins against the register target, slow
     - 0.080 ns
     - 0.095 ns
     - 0.093 ns
     - 0.078 ns
   * - Full-load power, idle over full
     - 55.401 mW, 5.7%
     - 55.501 mW, 5.9%
     - 54.993 mW, 5.9%
     - 54.671 mW, 4.7%
   * - Sign-off power
     - 72.591 mW
     - 72.740 mW
     - 72.251 mW
     - 71.984 mW
   * - IR drop, VDD and VSS
     - 0.162%
     - 0.173%, 0.113%
     - 0.125%, 0.112%
     - 0.129%, 0.132%
   * - Wire length
     - 3,730,358 um
     - 3,807,970 um
     - 3,592,573 um
     - 3,677,980 um
   * - Die
     - 4,524.96 x 1,973.16 um
     - the same
     - 3,024.48 x 3,008.88 um
     - 3,024.48 x 3,012.66 um
   * - Synthesized cells of its own
     - 26,494
     - 26,896
     - 26,504
     - 26,963
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 16 of 20

The derivative's spine is sized from the synthesized cells at release 1.3.1's
spine density (691.7 um used, 689.0 um needed for placement room), so the
larger front end makes its die 3.78 um taller than release 1.4's, within the
9.2 mm2 goal and at 1.004:1.

The derivative's flat hold at ``rec_tdata`` (+0.012 ns in release 1.4) reads
+0.076 ns worst over all paths. The first chip's core skew (0.688 ns against
0.7 ns) is the thinnest margin of the release. The surviving mutants are the
kinds that run r04 argued (``res_bearer`` never reset, the register block's
busy stuck at 0, APB wait states, statistics-gate edges, ``bucket_q``
reloaded), now numbered 14, 29, 98, 100, 107 and 108 at both tops, and 4, 5,
10 and 101 at both slices. The derivative's mutant 14, set aside in release
1.4, is drawn and survives now.

Full DRC deck
-------------

After the release run, ``signoff run signoff/pcr_top_full_deck.toml --only
drc -j 6`` and the same with ``signoff/pcr_top_square_full_deck.toml`` ran
side by side on the working tree's GDS, which equal the release clone's::

   PASS  drc          3 of 3 items passed, 3445 s      (pcr_top)
   PASS  drc          3 of 3 items passed, 2573 s      (pcr_top_square)

Each took its slice as a black box on the slice's own sign-off, which runs the
deck without the extra rules, as in runs r17 and r19. The longest job was
``extra0`` on each. Density was not checked.

Not run: density and fill, ATPG capture.
