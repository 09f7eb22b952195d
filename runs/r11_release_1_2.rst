Release 1.2
===========

Release 1.2 is commit ea80fe4 (tag ``release-1.2``). This record covers the last two changes to
the layouts after run r10, the release run from a fresh clone of that commit,
the full DRC deck on the release top, and the landing checks.

Timing views on sign-off's parasitics
-------------------------------------

The hand-off timing views were written one corner a session, but every
corner read the nominal extraction. Sign-off times the top's slices by those
views, and times its own cells on the extraction scaled by 1.12 at slow and
0.88 at fast. A fast view on the nominal values gives the slice a later clock
to output than sign-off's corner would, which can hide a hold miss at the top.
``flow/views.tcl`` now reads, for each corner, the extraction scaled as
sign-off scales it, and writes that copy as the corner's hand-off SPEF. The
slice's layout did not change (its typical view and LEF came out equal); its
slow and fast views did, and the top was rebuilt on them (commit a899989).

Sign-off of that top passed with setup +0.089 ns (was +0.248 ns), on a read
data path of the register block that the rebuilt top repaired less well::

     1  142.0760    1.8334    1.5807    8.6358 ^ _20651_/Y (sg13g2_a22oi_1)
     1   67.8363    1.3481    1.6771   10.3129 v remap15535/Y (sg13g2_nand4_1)
                                        0.0894   slack (MET)

Its trunk report showed one SRAM clock pin outside the plan's 0.1 ns share::

  sram u_slice_1/u_bank_2.u_macro/A_CLK  early 4.022 late 4.445 mid 4.234 off target -0.123  over budget

Slice SRAM clock pins
---------------------

Inside the slice the bank clock pins arrive between 0.001 and 0.099 ns
before the mean of its registers at slow (the slice's clock record). The top
brought each slice's registers to the target of its own registers, within
its 0.03 ns tolerance, but the smallest pad cell (0.08 ns) could not close a
gap of 0.035 ns on slice 1, so that slice's earliest bank came 0.123 ns early.
Both errors lie on the same side, so the top now aims each slice above its own
registers by half the spread of the slice's banks (0.050 ns from the slow
clock record), which centres the banks on the target (commit ab80165). The
top's registers set the target. A slice that is already latest stays where it
is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10 (e1f1c8e)
     - Scaled views (a899989)
     - Slice lift (ab80165)
   * - Top setup, sign-off, slow
     - +0.248 ns
     - +0.089 ns
     - +0.430 ns
   * - Top hold, sign-off, fast
     - +0.052 ns
     - +0.052 ns
     - +0.060 ns
   * - Flat setup between core registers, slow
     - not recorded
     - +0.055 ns
     - +0.211 ns
   * - SRAM clock pins against the register target, slow
     - 0.097 ns
     - 0.123 ns
     - 0.075 ns
   * - Core insertion and skew over all core sinks, slow
     - 4.867 ns, 0.575 ns
     - 4.655 ns, 0.600 ns
     - 4.618 ns, 0.578 ns
   * - Standard-cell power at full load
     - 49.940 mW
     - 50.113 mW
     - 49.950 mW
   * - Idle over full
     - 6.2%
     - 6.1%
     - 6.2%
   * - Sign-off ``power_mw`` of the top
     - 65.914 mW
     - 66.086 mW
     - 65.921 mW

Both levels were then run whole with ``--record``, which wrote their figures
to ``runs/signoff.csv`` (slice at a899989, top at ab80165, both SIGNOFF
PASS).

Release run
-----------

From a fresh clone of ea80fe4 with an empty build folder::

  make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

rebuilt both levels from the RTL and took 34 minutes 7 seconds on 8 cores,
with a 4-thread power split of the working tree beside it for a few minutes.
Its summary::

  pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
  pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
  check-alarm-count: PASS
  check-scan: PASS
  check-xprop: PASS
  check-clocks: PASS
  check-utilization: PASS
  check-power: PASS
  trunk-report: PASS
  check-flat-timing: PASS
  check-abstract: PASS

The ``record`` check found every main figure within 2% of ``signoff.csv``,
and the ``rebuilt`` check found the committed views equal to the ones just
built. The GDS of both levels equals the working tree's byte for byte
(SHA-256 ``893bb3adc16b...`` for the slice and ``3a93f61ebf88...`` for the
top). ``make manifest`` wrote ``r11_manifest.txt`` (24 hand-off files with
size and SHA-256), ``make trunk-report`` wrote ``trunk_report.txt``, and
``make power-groups`` on the same layouts wrote ``r11_power_groups.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - pcr_slice
     - pcr_top
   * - setup WNS, both modes, slow with OCV
     - +0.246 ns
     - +0.430 ns
   * - hold WNS, both modes, fast
     - +0.113 ns
     - +0.060 ns
   * - power, workload (sign-off)
     - 5.074 mW (goal 7.1)
     - 65.921 mW (goal 75.6)
   * - static IR drop, worst rail
     - 0.026%
     - 0.157%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.1%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - synthesized cells
     - 7,596
     - 26,514
   * - die
     - 1,098.72 x 1,508.22 um
     - 4,528.8 x 1,969.38 um

The survivors are those of run r04: slice 4, 5, 9 and 101, top 14, 28, 99,
101, 108 and 109. The slice's DRC ran the full deck with its extra rules;
the top's ran without them, as the release bars do above 10,000 cells. The
own checks gave 49.950 mW of standard-cell power at full load and 3.083 mW
in idle (6.2%), core insertion at most 4.618 ns with 0.578 ns of skew over all
core sinks, tap_a 2.534 ns and 0.376 ns, tap_b 1.994 ns and 0.330 ns, and all
22 SRAM clock pins within 0.075 ns of the register target at slow.

Flat timing of the top with its slices passes between registers (core setup
+0.211 ns at slow, hold +0.085 ns at fast). Paths from and to ports, listed
apart and not judged, read -0.003 ns of hold at fast in the core domain,
because flat the port budgets count from the mean over all registers, slice
registers included. The top's sign-off judges them against its own
registers, and passed.

Full DRC deck on the top
------------------------

Sign-off's release run leaves the deck's extra rules out above 10,000 cells,
at the slice (15,063 placed cells) as at the top. At the slice they ran in
the ``--record`` run of its layout at a899989, whose GDS equals the release's
byte for byte: PASS in 982 s, no marker in any job. Run r09 had shown the split
jobs of release 1.1's top at under 4 GB each and 49 minutes in all, so the
release 1.2 top's run fits the machine, and it was run alone once the release
run had ended, from the release clone::

  signoff run signoff/pcr_top_full_deck.toml --only drc -j 12 --out ...
  PASS  drc          3 of 3 items passed, 5937 s

It took 99 minutes, twice release 1.1's, nearly all of it in the job of the
general extra rules. Times are from each job's KLayout log, peak memory from
its log and a sample every 10 s:

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Peak memory
     - Markers
   * - extra0 (general rules)
     - 5,385 s
     - 3.6 GB
     - 0
   * - extra1 (LU.a)
     - 684 s
     - 1.7 GB
     - 0
   * - extra2 (LU.d)
     - 1,178 s
     - 2.0 GB
     - 0
   * - extra3 (LU.d1)
     - 1,095 s
     - 2.2 GB
     - 0
   * - extra4 (LU.c, LU.c1)
     - 2,274 s
     - 1.9 GB
     - 0
   * - extra5
     - 742 s
     - 2.3 GB
     - 3 (M3.d)
   * - wells, front, back (main deck)
     - 294, 360, 363 s
     - up to 2.6 GB
     - 0

The three M3.d markers (minimum Metal3 area, 0.144 um2) lie inside the
footprint of ``u_slice_1``, 0.3 to 0.9 um above its south edge, on the
Metal3 of its input pins ``req_time[16]``, ``req_tag[20]`` and
``req_bearer[1]``. Each marked shape measures 0.1439 um2::

  'M3.d'  polygon: (2095.055,453.915;2095.055,454.125;2095.1,454.125;2095.1,454.54;...)

Sign-off counts no violation, because in the top's check the slice is a black
box judged by its own run, and the slice's own full deck, on the same GDS,
found no marker. We then measured the merged Metal3 around each marker with
KLayout's Python module, within 1 um, in the top's final GDS and in the GDS
that sign-off checked (``checked.gds`` of the run):

.. list-table::
   :header-rows: 1

   * - Pin of ``u_slice_1``
     - Final GDS
     - Checked GDS
   * - ``req_bearer[1]``
     - 0.1619 um2
     - 0.1439 um2
   * - ``req_time[16]``
     - 0.1619 um2
     - 0.1439 um2
   * - ``req_tag[20]``
     - 0.1619 um2
     - 0.1439 um2

The slice's GDS alone gives 0.1619 um2 as well. In the checked GDS the
slice's Via2 and Via3 and part of their Metal3 enclosure are missing at these
pins, so the markers come from the black box that sign-off builds, and the
layout itself meets M3.d there. No M3.d check was run on the final GDS as a
whole.

Landing checks
--------------

``.ci/run`` passed from a fresh clone of 73502b8 (the release commit with the
pending list emptied) with an empty home folder and a bare environment (only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set) in 12 minutes
9 seconds, alone on the machine::

  model tests: 10 s
  benches: 41 s
  coverage: 44 s
  slice placement: 11 s
  slice equivalence: 2 s
  top placement: 80 s
  early sign-off: 75 s
  placement checks: 0 s
  floorplan checks: 1 s
  mutants: 457 s
  ci: every step passed

What was not checked
--------------------

- Density and fill, which sign-off does not check and the flow does not draw.
- The M3.d rule on the final top GDS as a whole (see above).
- Capture through the local gates with test patterns; the scan check covers
  shift only.
- The ``rtl`` check of the top proves all but 118 of 25,362 compare points;
  the CRC registers rest on 20,000 random cycles, as in earlier releases.
