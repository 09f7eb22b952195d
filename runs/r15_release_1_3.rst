r15: release 1.3
================

Release 1.3 is commit 08bcfea, the 133 MHz speed grade: the core clock at
7.5 ns with the locked limits of that grade, the function of release 1.2.

Record runs
-----------

The layouts of commit b77041c (the same files as the release's) were signed
off with ``--record`` at both levels, which wrote ``runs/signoff.csv``. Both
ended SIGNOFF PASS: the slice with 30 checks passed (frozen, levels, faults
and record not applicable) in about 20 minutes, its DRC with the deck's extra
rules in 1,123 s; the top with 31 passed. A first top run on the same layout
failed ``sdc`` because the top's configuration still gave the core chains'
scan ports 2.08 ns outside the block where the constraints give 1.875 ns; the
configuration was corrected (review finding SP-6). Every own check passed in
that tree (``make checks``).

Release run
-----------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran from a fresh
clone of 08bcfea with an empty build folder and took 2,738 s; ``.ci/run`` ran
beside it for its first 20 minutes. ``pcr_slice`` ended SIGNOFF PASS (31
passed; frozen, levels and faults not applicable) and ``pcr_top`` SIGNOFF
PASS (32 passed; frozen and faults not applicable). Every own check passed:
check-alarm-count, check-scan, check-xprop, check-clocks, check-utilization,
check-power, trunk-report, check-flat-timing, check-rtl-equivalence and
check-abstract. Both GDS files equal the working tree's byte for byte. The
manifest is ``r15_manifest.txt`` and the trunk report ``trunk_report.txt``.

``.ci/run`` passed from a fresh clone of 08bcfea with an empty home folder and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, in 1,186 s::

  model tests: 34 s
  benches: 69 s
  coverage: 83 s
  slice placement: 25 s
  slice equivalence: 4 s
  top placement: 151 s
  early sign-off: 115 s
  placement checks: 0 s
  floorplan checks: 2 s
  mutants: 692 s
  ci: every step passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at slow, worst path
     - +0.029 ns, bank 2 read into ``read_data_q[171]``
     - +0.110 ns
   * - Hold at fast
     - +0.131 ns
     - +0.067 ns
   * - Recovery at slow, removal at fast
     - +0.296 ns, +0.136 ns
     - passed
   * - Sign-off power (goal)
     - 5.670 mW (5.9)
     - 73.867 mW (76.0)
   * - IR drop, worst rail
     - 0.030%
     - 0.166%
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.0%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - Synthesized and placed cells
     - 7,460 and 14,707
     - 26,521 and 44,118

The mutant survivors are release 1.2's under numbers that moved by one with
the compare's new RTL: slice 4, 5, 10 and 101 (release 1.2: 4, 5, 9, 101) and
top 14, 29, 99, 101, 108 and 109 (14, 28, 99, 101, 108, 109), each with the
same mutated line as before and argued in run r04.

Own checks: full-load standard-cell power 56.633 mW at 7.5 ns (bound
58.3 mW) and idle 3.380 mW (6.0%); core insertion at most 4.698 ns with
0.676 ns of skew over all core sinks; tap trees 2.455 ns / 0.366 ns and
2.258 ns / 0.391 ns; the slice's tree 1.273 to 1.589 ns with 0.316 ns of skew;
all 22 SRAM clock pins within 0.083 ns of the register target at slow and
0.040 ns at fast (the statistics read ports lead by 0.074 to 0.083 ns on
purpose); flat timing of register and port paths passes in both modes at
slow and fast; the slice's synthesized RTL equals release 1.2's RTL.

At 120 MHz
----------

The same layouts with the core clock at 8.333 ns (``make paths-120mhz``, the
flow's extraction scaled as sign-off scales it): slice setup +0.834 ns and
hold +0.105 ns; top setup +0.285 ns on a tap A crossing bounded at 6.399 ns,
hold +0.073 ns. ``make check-power`` with the 8.333 ns workload reads
51.002 mW at full load and 3.358 mW idle (6.6%), against release 1.2's
49.950 mW.

Full deck
---------

The slice's extra rules passed in its ``--record`` run (DRC 1,123 s in all).
The full-deck configuration on the release 1.3 top's GDS was started alone
after the release run, from the release clone::

  signoff run signoff/pcr_top_full_deck.toml --only drc -j 12 --out DIR

with each job's memory sampled every 10 s. Its outcome is added below when it
ends.

The cause of release 1.2's three M3.d markers is not fixed. We measured the
slice's GDS with KLayout's Python module: at the south edge the router leaves
14 Metal3 stubs of 0.124 um2 (0.2 x 0.62 um, upright) and 0.133 um2
(0.665 x 0.2 um) that meet the minimum area of 0.144 um2 only with the metal
of the vias on them (0.1449 to 0.1569 um2 with it). The black box that
sign-off builds for a slice lacks those vias.

What was not checked
--------------------

- Density and fill, which sign-off does not check and the flow does not draw.
- Capture through the local gates with test patterns; the scan check covers
  shift only.
- The timing at 120 MHz was read by the project's own report on the flow's
  extraction, not by a sign-off run at 8.333 ns.
- The slice's routed picture in ``runs/`` is release 1.2's; the top's is
  release 1.3's.
