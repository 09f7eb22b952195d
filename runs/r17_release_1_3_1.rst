r17: release 1.3.1
===================

Release 1.3.1 is commit 512657b: release 1.3's 133 MHz grade with the slice's
edge metal fixed and the top's tap gates balanced to one target on the routed
trunk (run r16).

Release run
-----------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of 512657b with an empty build folder and took 3,114 s; ``.ci/run`` ran
beside it for its first 18 minutes. ``pcr_slice`` ended SIGNOFF PASS (31
passed; frozen, levels and faults not applicable) and ``pcr_top`` SIGNOFF
PASS (32 passed; frozen and faults not applicable). Every own check passed:
check-alarm-count, check-scan, check-xprop, check-clocks, check-utilization,
check-power, trunk-report, check-flat-timing, check-rtl-equivalence,
check-abstract and check-edge-metal. Both GDS files equal those of the
working tree that the record runs of r16 read, byte for byte. The manifest is
``r17_manifest.txt`` and the trunk report ``trunk_report.txt``. The routed
pictures are release 1.3.1's: the top's from ``make final-top``, the slice's
from ``make final-slice IMAGE_WIDTH=640``.

``.ci/run`` passed from a fresh clone of 512657b with an empty home folder and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, in 1,107 s::

  model tests: 29 s
  benches: 62 s
  coverage: 66 s
  slice placement: 20 s
  slice equivalence: 3 s
  top placement: 151 s
  early sign-off: 109 s
  placement checks: 1 s
  floorplan checks: 1 s
  mutants: 653 s
  ci: every step passed

The run's summary (``build/signoff/summary.txt``) and some of sign-off's
lines::

  pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
  pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
  check-alarm-count: PASS    check-scan: PASS           check-xprop: PASS
  check-clocks: PASS         check-utilization: PASS    check-power: PASS
  trunk-report: PASS         check-flat-timing: PASS    check-rtl-equivalence: PASS
  check-abstract: PASS       check-edge-metal: PASS

  pcr_slice  PASS  slack   36 of 36 items passed    setup_slack_ns=0.017783 hold_slack_ns=0.12432
  pcr_top    PASS  slack   42 of 42 items passed    setup_slack_ns=0.064455 hold_slack_ns=0.046351
  pcr_top    PASS  drc     3 of 3 items passed, 1600 s (without the extra rules)
  pcr_top    PASS  lvs     11 of 11 items passed, 1484 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at slow, worst path
     - +0.018 ns, bank 2 read into ``read_data_q[171]``
     - +0.064 ns, statistics memory 0 read into ``p2_read_q[23]``
   * - Hold at fast
     - +0.124 ns
     - +0.046 ns, a scan hop between tap A FIFO entries
   * - Sign-off power (goal)
     - 5.661 mW (5.9)
     - 72.591 mW (76.0)
   * - IR drop, worst rail
     - 0.029%
     - 0.162%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.0%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - Synthesized and placed cells
     - 7,460 and 14,722
     - 26,494 and 42,719

The mutant survivors are release 1.3's: slice 4, 5, 10 and 101, top 14, 29,
99, 101, 108 and 109, each argued in run r04.

Own checks: full-load standard-cell power 55.401 mW at 7.5 ns (bound
58.3 mW) and idle 3.151 mW (5.7%); core insertion at most 4.604 ns with
0.660 ns of skew over all core sinks; tap trees 2.637 ns / 0.362 ns and
1.884 ns / 0.320 ns; the slice's tree 1.274 to 1.575 ns with 0.301 ns of skew;
all 22 SRAM clock pins within 0.080 ns of the register target at slow and
0.048 ns at fast (the statistics read ports lead by 0.039 to 0.080 ns);
utilization 52.92% and 51.61% at the floorplans. Flat timing of register and
port paths passes in both modes: the worst setup is +0.015 ns on the core
clock at slow, and the worst hold +0.073 ns (core), +0.077 ns (tap A) and
+0.079 ns (tap B) at fast.

At 120 MHz
----------

The same layouts with the core clock at 8.333 ns (``make paths-120mhz`` in
the working tree of r16, on the same GDS): slice setup +0.823 ns and hold
+0.103 ns; top setup +0.178 ns on a tap A crossing bounded at 6.399 ns, hold
+0.073 ns. ``make check-power`` with the 8.333 ns workload reads 49.861 mW at
full load and 3.128 mW idle (6.3%), against release 1.2's 49.950 mW and
release 1.3's 51.002 mW.

Outlines
--------

The outlines of release 1.3 were 4,524.96 x 1,973.16 um for the top and
1,097.76 x 1,508.22 um for the slice, derived again from the synthesized
areas, as sign-off's record of that release gives (``die_area_um2``). The
README, the integration notes and the index rows of runs r14 and r15 had kept
release 1.2's (4,528.8 x 1,969.38 and 1,098.72 x 1,508.22 um); they are
corrected. Release 1.3.1 keeps release 1.3's outlines.

Full deck
---------

The full-deck configuration on the top's GDS was started alone after the
release run, from the release clone::

  signoff run signoff/pcr_top_full_deck.toml --only drc -j 12 --out DIR

with each job's memory sampled every 10 s, and nothing else running. It
passed in 7,602 s, with no marker in any job::

  PASS  drc          3 of 3 items passed, 7602 s
          note: black boxes, not checked inside: pcr_slice (passed in build/signoff/pcr_slice/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Each job's time is the span of its samples, so within 10 s:

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Time
     - Peak memory
     - Markers
   * - extra0
     - front end
     - 6,957 s
     - 3.61 GB
     - 0
   * - extra1
     - LU.a
     - 838 s
     - 1.74 GB
     - 0
   * - extra2
     - LU.d
     - 1,313 s
     - 2.03 GB
     - 0
   * - extra3
     - LU.d1
     - 1,314 s
     - 2.25 GB
     - 0
   * - extra4
     - LU.c, LU.c1
     - 2,476 s
     - 1.92 GB
     - 0
   * - extra5
     - metal and via rules, M3.d among them
     - 970 s
     - 2.29 GB
     - 0
   * - wells, front, back (main deck)
     -
     - 374, 546, 544 s
     - 1.25, 2.62, 1.93 GB
     - 0

The tiled part of the main deck left no sample (under 10 s a process, or run
inside the command itself). The KLayout processes together held at most
8.2 GB. The run took 28 minutes longer than release 1.2's (run r11, 99
minutes), nearly all in extra0 (5,385 s then).

In the GDS that the check read, the Metal3 shapes in the lowest 7.56 um of
each slice's footprint, merged with the top's metal that touches them,
measure at least 0.1809 um2 (17, 9, 81 and 5 shapes in the four slices),
against 0.1439 um2 at the three markers of release 1.2. We measured this with
KLayout's Python module after the run.

What was not checked
--------------------

- Density and fill, which sign-off does not check and the flow does not draw.
- Capture through the local gates with test patterns; the scan check covers
  shift only.
- The timing at 120 MHz was read by the project's own report on the flow's
  extraction, not by a sign-off run at 8.333 ns.
