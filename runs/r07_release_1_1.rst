Release 1.1
===========

Release 1.1 is commit cd7d7a2 (tag ``release-1.1``). It was built and signed
off from a fresh clone of that commit with an empty build folder, with the
sign-off command's release bars::

  make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

The run rebuilt the slice and the top of release 1.0 from their sources, then
the release 1.1 ECO on that routed top, and took 42 minutes 22 seconds on 6
cores, while the full DRC deck ran beside it on one core. Its summary::

  pcr_slice: SIGNOFF PASS pcr_slice: 31 passed; not applicable: frozen, levels, faults
  pcr_top: SIGNOFF PASS pcr_top: 32 passed; not applicable: frozen, faults
  pcr_top_eco: SIGNOFF PASS pcr_top_eco: 33 passed; not applicable: faults
  check-scan: PASS
  check-xprop: PASS
  check-clocks: PASS
  check-utilization: PASS
  check-power: PASS
  trunk-report: PASS
  check-flat-timing: PASS
  check-abstract: PASS
  checks-eco: PASS

``checks-eco`` ran every check of the line above it on the ECO layout. The
three configurations pass with nothing pending under a sign-off key. The
``record`` check found every main figure within 2% of ``signoff.csv``, as
recorded for the ECO in run r06, and the ``rebuilt`` check found the committed
views equal to the ones just built at both releases (``views/`` and
``views/release_1_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - pcr_slice
     - pcr_top (1.0)
     - pcr_top_eco (1.1)
   * - setup WNS, both modes, slow
     - +0.198 ns
     - +0.534 ns
     - +0.348 ns
   * - hold WNS, both modes, fast
     - +0.123 ns
     - +0.057 ns
     - +0.057 ns
   * - power, workload
     - 11.62 mW
     - 92.68 mW
     - 93.68 mW
   * - synthesized cells
     - 12,926
     - 26,053
     - 26,531
   * - ECO: cells added, removed, moved, resized; nets routed again
     -
     -
     - 855, 106, 0, 0; 1,622

These equal run r06 and release 1.0's run r05. The GDS of both tops built here
equals, byte for byte, the one built in the working tree, now that streams
carry no time stamp (SHA-256 ``fe0df8b5c7e0...`` for release 1.0 and
``fc2f71abd51d...`` for release 1.1). ``make manifest`` wrote
``r07_manifest.txt``: 36 hand-off files of both releases with size and
SHA-256. The trunk report of the ECO layout from this run is
``r07_trunk_report_eco.txt``. ``.ci/run`` then passed from another fresh
clone of cd7d7a2 with an empty home folder in 1,050 s (mutants of the three
configurations 832 s of it).

Full DRC deck on the top
------------------------

Sign-off's DRC leaves out the deck's extra rules on a design of over 10,000
cells. The full deck (``signoff/pcr_top_full_deck.toml``, ``--only drc`` on one
core) was started on the release 1.0 GDS at 00:58, from a checkout of 7790b87
whose top DEF equals the release's, at the start of this session, with the
other runs kept to about 10 GB. Its extra-rules part grew to at least 36.5 GB
resident and ended at 06:02, after 5 hours 1 minute, without writing its
report file, which matches the run's time-out of 5 hours for a tool. So the
extra rules are again unchecked on release 1.0. Its main-deck parts then ran: the well rules found no marker,
and the front-end and back-end rules were still running when this record was
written (06:20).

The same deck on the release 1.1 GDS (``signoff/pcr_top_eco_full_deck.toml``)
was not started while the first run held up to 36 GB of the machine's 47 GB,
since two such runs do not fit side by side. It was started at 06:04, once
the first had left its extra rules, and was 12 minutes into its extra rules
(3 GB) when this record was written. It cannot end before the session does,
so the extra rules are unchecked on release 1.1 as well. Any marker that a
later run finds outside the ECO's cells and rerouted nets
(``r06_eco_changes.txt``) belongs to release 1.0 too.

What was not checked
--------------------

- The extra rules of the DRC deck, as above.
- Density and fill, which sign-off does not check and the flow does not draw.
- The ``rtl`` check proves 25,245 of 25,362 compare points of the ECO top; 117
  CRC registers rest on 20,000 random cycles, as in release 1.0.
