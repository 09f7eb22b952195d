Test cases for the 7.5 ns grade
===============================

The bench drives tap traffic at times in nanoseconds and places some lookups
at numbered core edges, so a set of cases belongs to one core period. The
committed set in ``tests/cases`` was written for 8.333 ns. Run at 7.5 ns it
fails latency, credits and window, and its workload gives 8.89 cycles a
header. We added a second set for 7.5 ns in ``tests/cases/133mhz``, written
by the same generator, and left the 8.333 ns set as it was.

Generator
---------

The core period is now a setting of the model and of the generator::

  python3 model/gen_cases.py                                          # 8.333 ns into tests/cases
  python3 model/gen_cases.py --period-ns 7.5 --out tests/cases/133mhz

The correlator model takes the period for its bucket length, and each case
carries it for its header spacing (8 core cycles) and core edge numbers. With
only the period changed, the generator looped in the credits case and wrote a
workload that was too short for the bench. We changed the following:

* ``safe_start`` fails with the span, margins and bucket length when a span
  and its two margins of 1,900 ns cannot fit one bucket, instead of
  searching without end.
* The credit starvation span in the credits case is derived from its parts
  (40 inserts every 16 cycles, the clear, and a burst of 60 headers of 8 tap
  cycles). It is 10,705 ns at 8.333 ns and 10,172 ns at 7.5 ns, where the
  fixed 12,000 ns with its margins was longer than the 15,360 ns bucket.
* The workload's length is derived from the bench's steady window of 4,000
  core cycles: the first lookup slot (5,000 ns after the first insert), 501
  lookup slots for 4,000 cycles, and 3 more for the tap clock's rounding at
  the window's ends. This gives the old 580 slots at 8.333 ns and 588 at
  7.5 ns. With 580 slots at 7.5 ns the lookups start at slot 84, which leaves
  495 intervals of 8 cycles (3,960 cycles) in the window.
* The parity prologue of the duplicates case is moved past a bucket boundary
  when it does not fit before it (it starts at 17,261 ns at 7.5 ns).
* The reset_core case places its held entries from the first bucket that
  starts after its first register reads, buckets 3 to 6 at 7.5 ns instead of
  2 to 5, so no insert falls inside those reads.
* The window case inserts the entries for the idle sweep walks half a bucket
  in, or after the sweep check of that advance where half a bucket is
  shorter (8,000 ns in at 7.5 ns).
* The latency case checks in each bucket that the insert of the lookup at the
  bucket advance leaves the gate of the hit step alone, and that this step
  ends before the advance opens the gate. At 7.5 ns that insert comes before
  the hit step, about 124 core edges clear of it.

At 8.333 ns every one of these gives the former times, so the generator
writes all 65 committed files byte for byte. ``make cases`` now writes both
sets into ``build/cases`` and compares them with ``tests/cases`` and
``tests/cases/133mhz``. It fails on a differing file, on a committed file that
was not written, on an empty set, or when the generator stops. At 6 ns the
generator stops on the latency check.

Case counts
-----------

Records and checks are the entries of each ``*_records.hex`` and
``*_checks.hex`` file, without the end marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Records, 8.333 ns
     - Records, 7.5 ns
     - Checks, 8.333 ns
     - Checks, 7.5 ns
   * - workload
     - 504
     - 504
     - 66
     - 66
   * - latency
     - 96
     - 96
     - 56
     - 56
   * - reset_core
     - 102
     - 102
     - 117
     - 117
   * - reset_taps
     - 149
     - 149
     - 46
     - 46
   * - reset_pclk
     - 80
     - 80
     - 61
     - 61
   * - credits
     - 112
     - 112
     - 109
     - 109
   * - duplicates
     - 221
     - 221
     - 147
     - 147
   * - window
     - 1281
     - 1272
     - 192
     - 192
   * - saturation
     - 34
     - 34
     - 69
     - 69
   * - signature
     - 18
     - 18
     - 59
     - 59
   * - same_row
     - 400
     - 400
     - 39
     - 39
   * - apb
     - 201
     - 195
     - 231
     - 231
   * - apb_alarm
     - 1441
     - 1555
     - 364
     - 364

Every check count is the same. The record counts differ for these reasons:

* Loads at the full rate take their lookups 2,000 to 5,000 ns after the
  inserts, which is 8 slots more at 7.5 ns. The window case's load of 384
  slots has 300 lookup slots instead of 308 (10% of them left unmatched at
  random), and the apb load of 300 slots has 216 instead of 224. The workload
  keeps its 504 lookups because its length is derived from the window, and
  its tap A file has 588 inserts instead of 580.
* The threshold writes of apb_alarm put a lookup every 2 core cycles over
  2,400 ns, 160 a write at 7.5 ns against 145 at 8.333 ns. Eight writes add
  120 records, less the 6 of its apb load.

The reset_core filler around the reset also runs every 16 core cycles, so
its tap A file has 219 headers instead of 210. These are not in the model and
leave no record.

Bench
-----

At 7.5 ns the design files list the twelve ``+test=133mhz/...`` runs, and
the power workload is ``test=133mhz/workload``::

  signoff run signoff/pcr_top.toml --only lock,design,bench -j 4 --out build/cases_work/top_bench
  signoff run signoff/pcr_slice.toml --only lock,design,bench -j 4 --out build/cases_work/slice_bench

For 8.333 ns we used copies of both sign-off settings and of the previous
design files (period 8.333 ns, the old run list) in ``build/cases_work``,
with the same command. All four runs compiled the same RTL, the working tree
at the time, which held an uncommitted change to ``rtl/pcr_slice_match.sv``.

.. list-table::
   :header-rows: 1

   * - Run
     - pcr_top, 8.333 ns
     - pcr_top, 7.5 ns
     - pcr_slice, 8.333 ns
     - pcr_slice, 7.5 ns
   * - workload, latency, reset_core, reset_taps, reset_pclk, credits,
       duplicates, window, saturation, signature, same_row, apb_alarm
     - 12 PASS
     - 12 PASS
     - 12 PASS
     - 12 PASS
   * - Header interval (workload)
     - 8.00 cycles
     - 8.00 cycles
     - 8.00 cycles
     - 8.00 cycles
   * - Steady window on tap B (workload)
     - 4,024 cycles
     - 4,024 cycles
     - 4,024 cycles
     - 4,024 cycles
   * - Record latency (latency)
     - 10 cycles
     - 10 cycles
     - 10 cycles
     - 10 cycles

The steady window is taken from the FIGURE lines of the workload run
(``load_start_ns`` 17268 and ``load_end_ns`` 50850 at 8.333 ns, 17243 and
47478 at 7.5 ns, at both levels, less the 8 tap cycles that ``load_end_ns``
adds).

Every run passes. The bench check then failed on the pending row that had
listed the bench at 7.5 ns (``nothing fails under the pending row
pcr_*:bench``), and that row was removed with these cases.

The apb run, which is in neither run list, was started by hand from the
built bench at both periods. It fails at both with the same 3 errors
(``pslverr`` 0 at 0x034 and 0x0C0, where it expects 1), because it predates
the delay alarm registers at those addresses. Its successor apb_alarm passes.

Not run
-------

Only the lock, design and bench checks were run. Gate-level simulation,
coverage, mutants and power were not run on the 7.5 ns cases, and the power
check was not run with its new workload.
