Release 1.0
===========

Release 1.0 is commit e0899d5. It was built and signed off from a fresh clone
of that commit with an empty build folder, with the sign-off command's release
bars::

  make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

The run took 20 minutes 46 seconds on 8 cores, while the landing checks ran
beside it. Its summary::

  pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
  pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
  check-scan: PASS
  check-xprop: PASS
  check-clocks: PASS
  check-utilization: PASS
  check-power: PASS
  trunk-report: PASS
  check-flat-timing: PASS
  check-abstract: PASS

Both levels pass with nothing open, and ``signoff/pending`` is empty. The
``record`` check found every main figure within 2% of ``signoff.csv`` as
recorded in run r04, and the ``rebuilt`` check found the committed LEF and
Liberty views under ``views/`` equal to those just built (4 of 4 at each
level). The routed DEF and database of both levels are the same, byte for
byte, as those of run r04. The GDS files differ in their bytes only, since a
stream carries the time it was written. ``.ci/run`` passed from another fresh
clone of the same commit with an empty home folder in 8 minutes 33 seconds.

Figures
-------

.. image:: pcr_top_routed.png
   :width: 640

.. image:: pcr_slice_routed.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - pcr_slice
     - pcr_top
   * - Setup slack, slow, both modes
     - +0.198 ns
     - +0.534 ns
   * - Hold slack, fast (slow)
     - +0.123 ns (+0.351 ns)
     - +0.057 ns (+0.198 ns)
   * - Electrical, routing, antennas
     - clean
     - clean
   * - DRC
     - 0, full deck
     - 0, without the extra rules (see below)
   * - LVS
     - pass
     - pass, slices and SRAMs as black boxes
   * - Static IR drop, worst rail (budget 1.5%)
     - 0.034% (VDD)
     - 0.124% (VDD)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.0%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 16 of 20
   * - Power, workload at typical
     - 11.62 mW
     - 92.68 mW, slices included
   * - Synthesized cells
     - 12,926
     - 26,053 of its own
   * - Die
     - 1,121.76 x 1,538.46 um (1.726 mm2, goal at most 1.73)
     - 4,620.96 x 1,988.28 um (9.188 mm2, goal at most 9.20)

From the project's own checks in the same run: 13 scan chains of the top
shift 20,756 flops at their recorded lengths; no control output is unknown
after reset; core insertion 3.808 to 4.407 ns and skew 0.599 ns over all core
sinks with derates (limits 5.1 and 0.7 ns); tap_a 2.185 ns and skew 0.347 ns,
tap_b 2.076 ns and 0.342 ns (limits 2.7 and 0.5 ns); starting utilization
52.98% and 51.70%; idle over full standard-cell power 4.4% (2.965 mW against
67.768 mW, limit 15%); flat timing of the top with its four slices meets
setup and hold in both modes at slow and fast; the slice abstract has its
pins on the south edge, obstructions on Metal1 to Metal5 and supply straps on
TopMetal1. For that check ``make check-abstract`` read the slice's LEF, the
port list of its netlist, the placement of the four copies in the top's final
DEF (all at y = 442.26 um, north orientation, above the spine) and the top's
floorplan, placement, clock tree, routing and finishing logs. The only
warning there about the slice is that its unused ``scan_mode`` pin has no
gate behind it for the antenna check, which the check allows with that
reason. The slice's supply pins are on TopMetal1 only. Its Metal5 straps are
inside the abstract's obstruction, as the floorplan section of the
specification has it. The trunk report is ``trunk_report.txt``.

Manifest
--------

``make manifest`` wrote ``r05_manifest.txt``: the size and SHA-256 of each
hand-off file of the release build (GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC of both levels). The GDS hashes belong to this build
alone, as explained above.

Full DRC deck on the top
------------------------

Sign-off's DRC of the top leaves out the deck's extra rules, as its release
bars do for a design of over 10,000 cells. A run of the full deck with them
(``signoff/pcr_top_full_deck.toml``, ``--only drc`` on one core, with a time-out
of about five hours per tool) was started at 18:50 on the r03 layout, and a
second at 20:53 on the release layout, whose DEF equals the one built here.
The first run ended in ERROR after 3 hours 47 minutes::

  ERROR drc  2 of 3 items passed, 13593 s
        error run: klayout exited with -9: no output

The kernel's out-of-memory handler had stopped its extra-rules part at
32.6 GB resident, after about 2 hours 20 minutes, while other runs shared the
machine. That part gave no result. The parts of the main deck ended, with no
marker in the well and front-end rules, and 16,384 ``metal1_pin_Offgrid``
markers in the back-end rules. These lie over all four slices, between y = 890
and 1,814 um, on the superseded r03 build, whose merged GDS differs from the
release's. The same back-end part, run again by hand with one thread on the
release run's merged GDS, ended with no marker in 5 minutes. The release run
itself, with two threads, also had none. Why the r03 build showed the markers
was not found.

The second run, on the release layout, was still in its extra-rules part
after 3 hours 9 minutes (30 GB resident) when this record was last amended. So the extra rules have not
been checked on the release layout, and the record is to be amended when the
run ends.

What was not checked
--------------------

Sign-off's own notes name what its checks left out, and the project's checks
do not cover them either:

- The top is timed by the slice's Liberty views, not flat. The project's
  ``check-flat-timing`` times the top and its slices flat and passes.
- The equivalence of the top's RTL with its netlist rests for 118 of 25,056
  compare points (the CRC registers of the signature units) on 20,000 random
  cycles, not on a proof.
- Density rules were not checked, and the layout has no metal fill.
- Power activity comes from simulation without cell delays, so glitch power is
  left out.
- The SRAMs are black boxes in LVS, and their timing rests on the kit's
  Liberty views.
