Azores-PCR design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it (area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans and the design's own hazards)
and reported only faults they could show, each with its failing case. That
review gave DR-1 to DR-12. A second review of the same kind gave R2-1 to R2-6.
Every finding was held, and the plan was fixed before the RTL. The fixes are
written into the specification and the interface specification.

No run has been made yet. The last row of each table names the testbench run
(``+test=NAME`` of the top-level testbench) or the physical run that will
cover the finding. Later work that changes the architecture gets the same
review, and its findings are added here.


First review
------------

DR-1 A request to an idle slice is stranded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - Slice 2 idle with its gate closed. Edge 2 loads the request and enable
       registers, edge 3 passes and the slice captures the request, but the
       enable reloads 0 because busy is not yet registered. Edge 4 is blocked
       and the lookup waits up to a bucket period instead of 16 cycles
   * - Severity
     - serious
   * - Fix
     - The slice enable is the OR of dispatch, credits outstanding, busy
       (raised no later than the credit return) and an unacknowledged bucket
       change
   * - Covered by
     - latency, with an assertion that a slice holding work has its gate open

DR-2 Credit and counter pulses are lost at a stopped gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - An isolated insert and lookup to slice 1. The front-end gate stops by
       edge 4 and the credit returns at edge 5 into a stopped counter. Each
       pair loses two credits, and after 8 pairs the slice gets no more
       requests
   * - Severity
     - serious
   * - Fix
     - The front-end and stats gates stay open while any slice gate is open and
       for 4 cycles after it closes
   * - Covered by
     - credits (every credit count back at ``QUEUE_DEPTH`` after isolated
       pairs, event counters after sweeps in an idle chip)

DR-3 A part-dropped header misframes every later header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - With 14 beats in the FIFO, header H gets two beats in and six dropped.
       The signature unit reads H0, H1 and J0 to J5 as one header and stays two
       beats off, so nothing matches and every insert becomes a false loss. A
       core reset that clears only the read pointer does the same
   * - Severity
     - serious
   * - Fix
     - A header is written whole (8 entries free at its first beat) or refused
       whole, each entry carries a first-beat flag for resynchronization, and a
       core reset empties both FIFOs from both sides
   * - Covered by
     - credits (starvation that overflows both FIFOs), reset_core

DR-4 Duplicates and collisions give false losses and wrong delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - A1 and A2, 100 ns apart, share a row. A2 replaced A1, A1 was counted
       lost, B1 reported 900 ns instead of 1,000 ns and B2 missed. Random
       collisions at full rate added about 14% false loss at a 20 us delay
   * - Severity
     - serious
   * - Fix
     - An equal tag keeps the older entry and counts a duplicate, another tag
       replaces it and counts a collision per slice, and neither is a bearer
       loss
   * - Covered by
     - duplicates

DR-5 Match window and bucket period unbounded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - At 12,000-cycle periods an insert at cycle 11,990 is swept at about
       36,400 and its twin at 36,990 misses. A 400-cycle period makes a bank
       current before its sweep ends, and a period over about 128.8 million
       cycles wraps the 32-bit delay
   * - Severity
     - serious
   * - Fix
     - The window is stated (under 2P always matches, over 4P never),
       ``BUCKET_PERIOD`` is held between 2,048 and 128,849,018 with both
       limits derived, and the timer waits for every sweep
   * - Covered by
     - window, apb (register limits)

DR-6 Statistics saturate field by field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - With the shift set so that the 16-bit maximum fits, the delay sum
       saturates after about 131,000 matches while the count runs on, and the
       mean reads 0.87% of its value after a second
   * - Severity
     - serious
   * - Fix
     - Any saturated field freezes every field of the bearer until it is
       cleared, and the shift changes only with a clear
   * - Covered by
     - saturation

DR-7 Inner fields lie past the 64-byte window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - With Ethernet, outer IPv4, UDP and GTP-U the inner IP header starts at
       byte 50, so most fields fall past byte 63
   * - Severity
     - serious
   * - Fix
     - The taps carry the inner packet, with the outer headers removed and the
       TEID mapped to the bearer upstream (an interface assumption), and field
       bytes past 63 are left out
   * - Covered by
     - signature

DR-8 Results on registered valid/ready are lost or doubled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - With ready registered at both ends, a one-cycle drop of ready for an
       APB access makes the slice drop X0 and send X1 twice
   * - Severity
     - serious
   * - Fix
     - Results travel on credits (4 per slice, ``res_credit`` pulses) into a
       buffer per slice in the merge
   * - Covered by
     - apb (snapshot and clear bursts during traffic), workload

DR-9 Idle power dominated by free-running tap and APB registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - About 2,400 tap FIFO sinks at 156.25 MHz and 700 APB registers at 50
       MHz against about 1,340,000 sink-MHz at full load give about 31% idle
       over full
   * - Severity
     - serious
   * - Fix
     - Every FIFO entry and every enabled register sits behind a gate of its
       domain, and the idle budget counts all four clocks
   * - Covered by
     - idle-over-full power run on the routed netlists

DR-10 An early macro clock overspends the skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - 0.4 ns of macro offset, 0.05 between macro pins, 0.18 of register spread
       and 0.10 between branches make 0.73 ns, over 0.7, while the read paths
       keep only about 0.8 ns with no offset
   * - Severity
     - serious
   * - Fix
     - Macro clock pins sit at the register target within 0.1 ns, SRAM input
       hold is met with delay cells, and the skew is divided as 0.35 slice,
       0.2 top branches, 0.1 macros and 0.05 left over
   * - Covered by
     - flat skew run over all core sinks and hold at slow and fast

DR-11 A registered tvalid opens the tap gate one beat late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - The tvalid register loads at edge k+1 and the gate passes edge k+2, so
       beat 0 and its ``tuser`` are never captured
   * - Severity
     - serious
   * - Fix
     - ``tvalid`` drives the capture gate directly (about 1.9 ns of slack at
       slow), the one stated exception to the port-register rule
   * - Covered by
     - latency (headers after idle gaps with their times and bearers
       checked), tap input budgets at sign-off

DR-12 All APB pins through one channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - 86 APB signals against about 82 pins at a 40 um channel head, and 87
       nets on about 99 usable tracks over 1.65 mm
   * - Severity
     - minor
   * - Fix
     - The APB pins are split between the two channels beside ``u_slice_1``,
       requests in one and read data with the response in the other
   * - Covered by
     - pin placement check and global route congestion map


Second review
-------------

R2-1 Short headers have no end and unequal signatures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - The beat FIFO kept neither ``tlast`` nor ``tkeep``. A 40-byte TCP ACK
       of 5 beats waits for a payload word that never comes, and a UDP header
       with a 1-byte payload hashes bytes with ``tkeep`` 0 that may differ
       between the taps
   * - Severity
     - serious
   * - Fix
     - Each FIFO entry carries last and keep, a header ends on ``tlast``, and
       absent bytes are zero in the CRC image
   * - Covered by
     - signature

R2-2 Reading then clearing a bearer loses updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - The three words were read one at a time across two clock domains while
       matches landed, so fields came from different times, and the clear that
       followed erased matches never reported
   * - Severity
     - serious
   * - Fix
     - Snapshot and snapshot-and-clear commands copy all three words into
       holding registers in one pipeline pass
   * - Covered by
     - apb

R2-3 Requests to one row are served too slowly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - Identical packets put every request on one row. With the interlock each
       takes about 5 cycles, so a pair takes 10 against 8, the credits run out
       after about 320 cycles and the FIFOs drop about 20%
   * - Severity
     - serious
   * - Fix
     - Row values still in flight are forwarded into the compare stage, and no
       operation waits
   * - Covered by
     - same_row

R2-4 A tap reset in mid-header makes a false header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - After a tap reset in mid-header the rest of that header was taken as a
       new one, giving a false signature and later a false loss
   * - Severity
     - serious
   * - Fix
     - After a tap reset, beats are discarded through the first ``tlast`` and
       one refused header is counted, also when a whole header starts in the
       first cycle after the reset
   * - Covered by
     - reset_taps

R2-5 A pclk reset answers a new access with an old one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - With ``presetn`` alone the core finished the old read and acknowledged
       it as the new access
   * - Severity
     - serious
   * - Fix
     - ``presetn`` also resets the core side of the handshake through a
       synchronizer, and ``apb_pready`` stays low after the reset until the
       core side is seen idle. ``presetn`` resets only the pclk-side bridge
       registers, and core registers keep their values
   * - Covered by
     - reset_pclk

R2-6 A new delay shift corrupts uncleared sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 18 82

   * - Case
     - Changing the shift left bearers that were not cleared with sums in two
       units
   * - Severity
     - serious
   * - Fix
     - A new shift applies only through a clear-all command, which reuses the
       512-cycle clear with updates held until it ends. A single-bearer clear
       keeps the shift
   * - Covered by
     - saturation
