Full-deck DRC, third attempt
============================

The first two attempts ran the deck's extra rules on the top's GDS on one
core, as one KLayout job (run r07): on release 1.0's GDS the job ended after
5 hours 1 minute at 36.5 GB without a report, the run's time-out, and the run
on release 1.1's GDS could not end within its session. This attempt gave
sign-off more than two cores (``-j 12``), so that it cuts the extra rules into
six jobs by rule, with the latch-up rules apart, and runs up to four at a time
on a die over 1 mm2.

Slice first
-----------

At the start of the session, with nothing else running but the check of the
lock (two cores, in its last three minutes), we ran the full deck on the
slice's GDS of release 1.1 (the routed slice of release 1.0, unchanged since)::

  signoff run signoff/pcr_slice.toml --only drc -j 12 --out ...
  PASS  drc          3 of 3 items passed, 499 s

Each job's time is from its KLayout log and its peak resident memory from a
sample every 10 s:

.. list-table::
   :header-rows: 1

   * - Job
     - Rules
     - Time
     - Peak memory
   * - extra0
     - 194 (wells, active, poly, contacts and the rest of the front end)
     - 390 s
     - 1.46 GB
   * - extra1
     - LU.a
     - 111 s
     - 0.71 GB
   * - extra2
     - LU.d
     - 162 s
     - 0.96 GB
   * - extra3
     - LU.d1
     - 175 s
     - 1.05 GB
   * - extra4
     - LU.c, LU.c1
     - 237 s
     - 1.08 GB
   * - extra5
     - 93 (metal and via rules)
     - 110 s
     - 1.20 GB
   * - wells, front, back (main deck)
     - 
     - 62, 91, 91 s
     - 0.71, 1.57, 1.09 GB

The whole machine used at most 5.7 GB. The top's die (9.2 mm2 for release
1.1) is 5.3 times the slice's (1.73 mm2). Scaled by area, the largest job
would take about 35 minutes and 8 GB; scaled as the single job had grown
between the two levels, about 100 minutes and 20 GB. Both fit the machine
(47 GB) and a session, so we ran the top.

Top, release 1.1
----------------

The release 1.2 top did not exist yet, so the top's run went on release
1.1's GDS, the same die, with ``signoff/pcr_top_eco_full_deck.toml`` of that
release (from a work tree of commit cd7d7a2)::

  PASS  drc          3 of 3 items passed, 2967 s
          note: black boxes, not checked inside: pcr_slice (passed in build/signoff/pcr_slice/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Peak memory
   * - extra0
     - 2,707 s
     - 3.58 GB
   * - extra1 (LU.a)
     - 341 s
     - 1.64 GB
   * - extra2 (LU.d)
     - 506 s
     - 1.96 GB
   * - extra3 (LU.d1)
     - 487 s
     - 2.18 GB
   * - extra4 (LU.c, LU.c1)
     - 957 s
     - 1.91 GB
   * - extra5
     - 351 s
     - 2.27 GB
   * - wells, front, back
     - 191, 236, 226 s
     - 1.22, 2.61, 1.94 GB

Every rule of the full deck found no marker. The run was not alone: flow
runs of the release 1.2 slice and top (8 threads) and own checks ran beside
it, and the machine used at most 11.2 GB. The slices are black boxes in the
top's run, judged by the slice's own full-deck run (release 1.0's slice,
the same GDS as release 1.1's), as in every top-level DRC of this project.

So release 1.1's extra rules are checked and clean. Split into jobs the deck
takes 50 minutes and under 4 GB a job on the top, where one job had not
ended in five hours. The release 1.2 top's run is recorded in the release
record.
