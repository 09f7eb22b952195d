Azores-PCR specification
========================

Azores-PCR correlates the packets seen at the two 10GbE taps of a cell-site
router in our backhaul latency probe. Every packet at the ingress tap (tap A)
leaves a signature and a timestamp in one of four slices. Every packet at the
egress tap (tap B) looks its signature up. A hit gives a delay record on the
record stream and updates the statistics of the bearer. An ingress entry that no
egress packet claims within the match window is swept out and counted as a loss
of its bearer.

The block is hardened in IHP SG13G2 at a 133 MHz core clock (7.5 ns, release
1.3; release 1.2 ran at 120 MHz) as one top level,
``pcr_top``, that holds four copies of one slice partition, ``pcr_slice``. We
plan about 78,000 cells and 19 SRAMs. The chip has one correlator.

Ports, registers, stream formats and the outcome of every collision are in the
interface specification. The review findings and their fixes are in the design
review record. This document does not repeat them.

Figures here are calculated from the requirements, the kit's LEF and Liberty
views and the plan, and stay estimates. Measured figures are in the run records
and the README, each with the run and commit that made it. Timing figures of the SRAMs rest on the
macros' own Liberty views and LEF abstracts and remain estimates after that.


Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 20 40

   * - Level
     - Module
     - Copies
     - Planned cells
     - SRAMs
   * - top
     - ``pcr_top``
     - 1
     - 14,000 of its own in the requirements, about 26,000 corrected
     - 3 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (statistics)
   * - slice partition
     - ``pcr_slice``
     - 4 (``u_slice_0`` to ``u_slice_3``)
     - 16,000 each in the requirements, about 12,900 corrected
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (banks)

Sign-off runs at two levels, ``pcr_slice`` and ``pcr_top``. The top uses the
slice's abstract and timing views.

Top units:

- ``pcr_tap_rx`` (two, tap clock on the write side). Captures the beats of each
  header and writes them into a 16-entry asynchronous FIFO. An entry holds
  first, last, keep, data, time and bearer (115 bits). A header is admitted
  whole or refused whole, and refused headers are counted in the tap domain.
- ``pcr_signature`` (two, core). Reads one FIFO entry per cycle and forms the
  CRC-32C signature of the selected fields of a header, one cycle per beat.
- ``pcr_dispatch`` (core). Sends inserts from tap A and lookups from tap B to
  the owning slice on credits, and drops inserts of disabled bearers.
- ``pcr_clkctl`` (core, ungated). The six regional clock gates and their enable
  registers, the bucket timer, the core reset synchronizer, the tap FIFO reset
  synchronizers and the wake-up synchronizers. It is the only core logic that is
  not behind a regional gate.
- ``pcr_stats`` (core). Merges the results of the four slices on credits and
  runs the read-modify-write pipeline on the three statistics SRAMs, with
  forwarding. APB statistics commands use the same pipeline.
- ``pcr_record`` (core). One 64-bit record beat per match, with no
  backpressure.
- ``pcr_apb`` (pclk) and ``pcr_regs`` (core). The two sides of the APB bridge,
  joined by a four-phase request/acknowledge handshake, and the core registers
  and counters.

Slice units: request queue (``QUEUE_DEPTH`` entries in arrival order), bank
scheduler, four bank wrappers, match pipeline with forwarding, aging sweep,
result buffer. Every slice input and output is registered at the boundary with
no logic between the port and its flop.


Data path
---------

Data flows west to east. The tap receivers capture headers at the west edge and
pass them through their FIFOs into the core clock domain. Each signature unit
reads one beat per core cycle and produces one signature per header, which
selects the slice and the row and gives the tag that is stored and compared.

The dispatcher keeps one credit counter per slice, set to ``QUEUE_DEPTH`` at
reset. A request spends a credit and the slice returns it with a
``req_credit`` pulse when the request leaves its queue. A request with no
credit waits in its tap path, the signature unit stops reading, and headers
queue in the tap FIFO. The tap FIFOs are therefore the only place where headers
are dropped. When an insert and a lookup for the same slice are ready in the
same cycle, the insert goes first.

A request that waits is held in the dispatcher. The dispatcher's ready to a
signature unit means that nothing will be pending at the next edge, so it is
low already in the cycle in which a request is blocked, and a header's last
beat waits for it. A one-beat header, which starts and ends in one cycle,
therefore never finishes over a blocked result. The enable bit of an insert's
bearer is looked up a cycle ahead, for the header whose last beat is read at
that edge (its bearer taken from the FIFO head for a one-beat header) or else
for the insert still pending, and decides the drop in the next cycle.

Slices send results (matches and losses) to the statistics merge on credits as
well. Each slice holds ``RESULT_CREDITS`` = 4 credits, one per entry of its
buffer in the merge. The merge serves one result per cycle, round robin over the
slices, and returns a ``res_credit`` pulse when an entry leaves its buffer. A
match goes to ``pcr_record`` in the cycle after the merge picks it and does not
wait for the read-modify-write pipeline.


Pipeline and egress latency
---------------------------

The requirement is at most 16 core cycles from the egress header's last beat
leaving its FIFO to its delay record leaving the chip, with no contention. With
contention the latency is free, and a clear-all command adds up to about 530
cycles.
Cycle n below is the core edge n counted from the edge that pops the last beat
(cycle 0). The signature unit finishes a header in the cycle that pops its
last beat, so the table holds for headers of any length.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register loaded at this edge
   * - 0
     - last beat read from the FIFO, signature register loaded at the same edge
   * - 1
     - dispatcher request register and slice enable register
   * - 2
     - slice input register, on the first edge that the regional gate passes
   * - 3
     - queue bypass and scheduler, bank address registers
   * - 4
     - banks read
   * - 5
     - read data registered at the macro pins
   * - 6
     - tag compare, parity, forwarding and oldest-hit select
   * - 7
     - delay subtract, slice result register (``res_*`` out)
   * - 8
     - merge pick register (an arriving result goes straight in when its
       buffer is empty)
   * - 9
     - record register, ``rec_tvalid`` and ``rec_tdata``

The path uses 9 of the 16 cycles. The testbench derives the FIFO read from the
tap's write and measures 10, because after an idle gap the front-end gate
passes its first edge one cycle after the beat becomes readable. We allow up to
five pipeline registers along the spine if the long wires need them, and keep
the last cycle in reserve.

The figure is exact for every uncontended lookup. It is 9 when the front-end
gate passes the edge at which the header's first beat becomes readable (the
third core edge after the FIFO write), and 10 when it does not. Which edges the
gate passes in an otherwise idle chip is given under the regional gates below.
An insert runs through the same cycles up to its compare at cycle 6. Its write
is in the bank pins at cycle 7 and reaches the bank at cycle 8.

The result credit loop must close within 8 cycles. That is the time from a
result leaving the slice (cycle 7) until an operation started on its returned
credit leaves the slice in turn. Four credits then carry four results every 8
cycles, which is the rate the sweep needs at full load (see the bucket period
derivation below).


Memories
--------

Bank row (64 bits, bank b holds time bucket b):

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [63]
     - valid
     - row holds an entry
   * - [62:42]
     - tag
     - signature bits [20:0]
   * - [41:10]
     - time
     - ingress timestamp bits [31:0], ns
   * - [9:1]
     - bearer
     - ingress bearer from tap A ``tuser[56:48]``
   * - [0]
     - parity
     - even parity, so the XOR of all 64 bits is 0

An all-zero row is empty and has good parity. A row with bad parity is reported
once per read with an ``evt_parity`` pulse and is treated as empty: an insert
overwrites it, a lookup ignores it and the sweep clears it without a loss.

Statistics words, addressed by the ingress bearer, one word per SRAM:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - SRAM
     - Bits
     - Field
   * - word 0
     - [31:0]
     - matched count
   * - word 1
     - [31:0]
     - delay sum, in units of 2^shift ns
   * - word 2
     - [31:16]
     - loss count
   * - word 2
     - [15:0]
     - delay maximum, in units of 2^shift ns

Port A of each two-port SRAM reads and port B writes. The macros have no
collision logic, so the pipeline never reads an address in the cycle that
writes it. The value is forwarded instead, and forwarding covers every update
still in flight.

SRAM contents are unknown at power-up. After core reset each slice clears its
four banks in parallel and the statistics clear their three SRAMs, 512 cycles
each, before any request, update or APB statistics command is served. Requests
that arrive meanwhile wait in the slice queue.


Slice operations
----------------

The current bank of a slice is its ``bucket_seen``. The retiring bank is the
next one, ``(bucket_seen + 1) mod 4``, which becomes current at the next bucket
change.

Insert
  Read the row of the current bank. A valid row with good parity and an equal
  tag is a duplicate: the older entry is kept, nothing is written and
  ``evt_duplicate`` pulses. A valid row with good parity and another tag is a
  collision: the new entry is written and ``evt_collision`` pulses. Otherwise
  the new entry is written. Neither case is a loss of a bearer, because the fate
  of the packet is unknown.

Lookup
  Read the row of all four banks in one cycle, register the read data at the
  macro pins and compare in the next cycle. A hit is valid, good parity and an
  equal tag. The oldest hit wins, in the order current+1, current+2, current+3,
  current. The hit row is cleared by a write of zero, and the result is a match
  with the row's bearer and the delay ``req_time - row time`` modulo 2^32 ns.
  No hit gives an ``evt_miss`` pulse.

Aging sweep
  At a bucket change the slice takes up ``ctl_bucket`` into ``bucket_seen``,
  clears ``sweep_done`` and walks the retiring bank from row 0 to row 511 with a
  9-bit counter. A valid row with good parity gives a loss result with its
  bearer and is cleared. The sweep yields the bank to any insert or lookup that
  needs it and resumes from its count, in the way the background scan of
  memory frames stops on demand and resumes in the reference thesis on
  single-event upset detection (Chapter 4, error detection control). An
  occupancy counter per bank (+1 when a write sets the valid bit of a row, -1
  when a write clears a valid row) ends the sweep at once on an empty bank
  (``sweep_done`` is 1 again at the edge after the take-up). ``sweep_done`` is
  set when the walk has finished.

Lookups and sweep steps can give a result, so they are started only with a result
slot guaranteed. Slots count the result buffer space and the credits, with the
operations in flight. ``busy`` is registered and covers everything pending:
queue not empty, operation in flight, sweep running, result buffered, a result
credit not yet back, initial clear. It rises no later than the ``req_credit``
pulse of a request.


Hazards
-------

Operations on one row never wait for an earlier read-modify-write on that row.
Every write still in flight to a bank is forwarded into the compare stage, so an
operation sees the row exactly as the earlier operations left it. The row
address matches for forwarding are computed a cycle early from the scheduler
registers, which keeps them off the compare path. With this a slice sustains one
insert and one lookup per 8 cycles on a single row (identical packets), where an
interlock of about 5 cycles per operation would not.

Which operation takes an entry:

- Requests to one slice are served in the order the dispatcher sent them, and
  each sees the effect of all earlier ones.
- A lookup and the sweep on one row: the one whose read is started first takes
  the entry, and the other sees the row already cleared. In the same cycle the
  lookup is started first (queue over sweep). Exactly one of a match and a loss
  is reported.
- An insert and the sweep never meet. An insert writes the current bank and the
  sweep walks the retiring bank, and an insert in flight across a bucket change
  writes the bank that has just stopped being current.


Bucket timer and match window
-----------------------------

``pcr_clkctl`` counts core cycles since the last bucket change. The bucket
``ctl_bucket`` advances (modulo 4) when at least ``BUCKET_PERIOD`` cycles have
passed and every slice reports ``bucket_seen`` equal to ``ctl_bucket`` and
``sweep_done``. A bank is therefore never reused with rows still valid. Write
P for ``BUCKET_PERIOD`` and T\ :sub:`s` for the sweep time.

The first period starts with the core reset. Counting the first core edge after
``core_rst_n`` rises as edge 1, ``ctl_bucket`` first advances at edge P + 2,
and then every P edges while the sweeps finish in time.

An entry inserted during period p sits in bank p mod 4. That bank is swept
during period p+3, when it is the retiring bank. The age of the entry when the sweep
reaches its row is therefore:

- at least (p+3)P - (p+1)P = 2P, for an entry inserted at the very end of
  period p and a row swept at the very start of period p+3,
- at most (p+3)P + T\ :sub:`s` - pP = 3P + T\ :sub:`s`, which is under 4P
  because T\ :sub:`s` < P by the minimum below.

The match window follows, measured between the two bank operations:

- a delay under 2P always matches, unless the row was taken by a collision,
- a delay over 4P never matches,
- between the two the outcome depends on how far the sweep has got.

The header path from the tap to the bank adds a variable lag (tens of cycles
uncontended, up to about 100 with full queues). Tests therefore expect a match
only for delays from 256 core cycles to 2P - 256, and a loss only for delays
above 4P + 256. The interface specification states how tests treat delays in
between.

The window holds with at most one clear-all command per period. Clear-all
commands sent back to back stall the sweep repeatedly and can stretch a
period beyond P.


Bucket period limits
--------------------

``BUCKET_PERIOD`` is accepted from 2,048 to 128,849,018 cycles.

The minimum is the longest sweep the design can meet, rounded up to a power of
two. The worst case has every header of both taps going to one slice at the full
rate (one insert and one lookup every 8 cycles), a full retiring bank, and a
clear-all command holding the statistics during the sweep:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Bank time needed: 512 reads and 512 clearing writes
     - 1,024 bank cycles
   * - Requests take the retiring bank at most 2 cycles in 8 (the lookup's
       read of all four banks, and its clearing write when it hits there).
       Inserts use only the current bank. The sweep gets 6 in 8
     - 1,024 x 8/6 = 1,366
   * - Result slots: a valid row holds a slot for the 8-cycle credit loop, the
       lookup's match takes one slot-cycle per cycle, 4 slots leave 3
     - 512 x 8/3 = 1,366 (the same limit)
   * - Clear-all holds every result for 512 cycles plus the pipeline drain,
       so the sweep stands still
     - 528
   * - Requests held back meanwhile (``QUEUE_DEPTH`` up to 24 plus two
       headers in each tap FIFO, 30 requests) take 2 bank cycles each
     - 60
   * - Take-up of the new bucket (spine flight and gate wake-up)
     - 8
   * - Total
     - 1,962

2,048 = 2^11 leaves about 4% over this total. The bound is conservative,
because one insert every 8 cycles cannot fill all 512 rows of a bank in a
2,048-cycle period. When the load is spread over the four slices the merge
is not the limit either, because at most P/8 inserts and P/8 lookups arrive per
period, which is a quarter of its capacity.

The maximum keeps four periods under 2^32 ns, so the 32-bit delay never wraps
for an entry that can still match:

  4 x P x 8.333 ns < 2^32 ns = 4,294,967,296 ns, so P < 128,849,018.9

and the largest accepted value is 128,849,018 (four periods are 4,294,967,267
ns). The limit was derived at 8.333 ns and stays at 7.5 ns, where four periods
of that length are 3,865,470,540 ns. The oldest entry ever compared is 3P + T\ :sub:`s` old, nearly a whole
period under this bound, which covers the clock tolerances.

The reset value is 120,000 cycles, 0.9 ms at 133 MHz (1 ms at 120 MHz). The
match window moves with it: at the reset value a delay under 1.8 ms always
matches at 133 MHz, against 2.0 ms at 120 MHz.


Statistics
----------

An update is one result from the merge:

- match: matched + 1, sum + (delay >> shift), max = the larger of max and
  (delay >> shift),
- loss: loss + 1, other fields unchanged.

Saturation. A bearer is frozen when any of its stored fields is all ones
(matched or sum 0xFFFFFFFF, loss or max 0xFFFF). An update to a frozen bearer is
ignored. Otherwise every field is computed with saturation at its all-ones
value, and a delay >> shift above 0xFFFF sets max to 0xFFFF. A bearer frozen this
way stays frozen until it is cleared, so its ratios (mean delay, loss rate)
stay true.

Delay shift. The sum and the maximum hold the delay shifted right by the shift
in force (0 to 15, 0 after reset). A new shift takes effect only through the
clear-all command, so all bearers always share one unit. The command waits for
the pipeline to empty, clears the 512 rows with the initial-clear sequence
(512 cycles) while updates are held, and then sets the shift. Held results wait
in the merge buffers and back-pressure the slices through their credits. A
single-bearer clear never changes the shift.

Commands. Snapshot and snapshot-and-clear copy all three words of one bearer
into holding registers in one pipeline pass, and the second also writes zeros in
that pass. A command takes the next pipeline slot ahead of buffered results.
The pipeline applies updates in merge order, and each update sees the effect of
all earlier ones through forwarding.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Clock
     - Port
     - Period (func)
     - Source and relation
   * - ``core``
     - ``core_clk``
     - 7.5 ns (8.333 ns in release 1.2)
     - PLL neighbour, southwest corner, main clock
   * - ``tap_a``
     - ``tap_a_clk``
     - 6.399 ns (156.25 MHz + 100 ppm)
     - ingress MAC receive, asynchronous
   * - ``tap_b``
     - ``tap_b_clk``
     - 6.399 ns
     - egress MAC receive, asynchronous
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - system APB, asynchronous

There are two modes. In ``func`` the four clocks are mutually asynchronous. In
``shift`` every clock runs at 40 ns, ``scan_en`` and ``scan_mode`` are held at
1, every clock gate is forced open through its test enable and the reset
synchronizers are bypassed. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

The crossings are the two beat FIFOs (Gray pointers, two-flop synchronizers),
the Gray-coded tap drop counters, the APB handshake with its data held stable
under it, and the reset states carried between domains. Gray-coded buses are
constrained with a maximum delay of one period of the faster clock (6.4 ns), so
that all bits of one code word arrive within one capture period. The handshake
data is constrained the same way. No other path between the four clocks is
timed.


Resets
------

``core_rst_n``, ``tap_a_rst_n``, ``tap_b_rst_n`` and ``presetn`` are active
low, asserted asynchronously and released through a two-flop synchronizer in
their own domain. Each can be asserted alone. The slices receive the core reset
already synchronized by ``pcr_clkctl``.

- The core reset also reaches each tap side through a synchronizer, where it
  holds the write pointer at 0 and makes the receiver refuse and count headers.
- Each tap FIFO's read side is reset by the core reset and by its own tap reset
  (``tap_a_fifo_rst_n``, ``tap_b_fifo_rst_n``). The tap reset is caught by a
  reset synchronizer and then passes a two-flop synchronizer, so it asserts
  just after a core edge, like ``presetn`` at the bridge. It also clears the
  tap's signature unit and the core side of its drop count. Registers that
  only the core reset clears (the dispatcher's credits and holding registers,
  the enable registers) therefore see the reset's effects only at core edges.
  A reset of either side empties the FIFO from both sides. The FIFO entries
  have no reset, because the core side reads the head entry unsynchronized
  until it sees the tap reset.
- ``presetn`` resets the pclk side of the bridge and, through a synchronizer in
  ``pcr_clkctl``, the core side of the handshake. Core registers keep their
  values.

What is seen at the ports during and after each reset is specified in the
interface specification.


Core clock trunk and regional gates
-----------------------------------

The trunk enters at ``core_clk`` in the southwest corner. Six regional gates
(``sg13g2_slgcp_1`` behind ``pcr_clock_gate``) sit within about 200 um of the
root: one per slice (``core_slice_clk[3:0]``), one for the statistics, record
and registers (``core_stats_clk``), and one for the front end, meaning the core
side of the tap FIFOs, the signature units and the dispatcher
(``core_fe_clk``). Every core sink except ``pcr_clkctl`` sits behind exactly
one of them, so in idle only the root and ``pcr_clkctl`` toggle.

Each gate drives one buffered branch along the spine. Near branches are padded
so that every sink lands at one target latency, slice registers and all 19 SRAM
clock pins included. The trunk and branches are placed by script, and the tree
builder works only below the branch ends. The slice's own insertion, from its
clock port to its sinks, is read from its timing view and subtracted from its
branch.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - ns
   * - Insertion, pin to every flop and SRAM clock pin (limit)
     - 5.1
   * - Planned common target latency (estimate)
     - about 4.2
   * - Slice insertion from its clock port (budget for the slice tree, local
       gates included)
     - 1.7
   * - Skew inside a slice
     - 0.35
   * - Skew between the top's branch ends and top registers
     - 0.2
   * - SRAM clock pins against the register target
     - 0.1
   * - Left over
     - 0.05
   * - Skew over all core sinks, partitions included (limit)
     - 0.7

The SRAM clock pins sit at the register target rather than early, because the
read paths have no room for an early clock (see the timing budgets) and the
input hold is met by delay cells.

Enables. The enable registers are clocked by the ungated trunk at the common
target latency and placed beside their gates. An enable register loads at the
same edge as the first request register of its slice, the gate passes the next
edge, and that edge captures the request in the slice. The gates are
precontrol latches, so an edge passes only if the enable was 1 before it. The
path from an enable register to its gate is a short wire that loses the
gate-to-sink latency (about 3.6 ns, estimate) of its period. The paths into the
enable registers are ordinary single-cycle paths of up to 4.5 mm along the
spine. All enables reset to 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Enable is the OR of
   * - slice s
     - ``dispatch_now[s]`` (a request is being loaded for the slice this
       cycle), ``credits_out[s]`` (credit count below ``QUEUE_DEPTH``), the
       slice's ``busy``, and ``bucket_seen[s]`` differing from ``ctl_bucket``
   * - front end
     - a tap FIFO not empty by the always-on pointer synchronizers, signature
       or dispatcher busy, any slice enable or fewer than ``SPINE_HOLD`` = 4
       cycles since the last one fell, initial clear
   * - stats
     - statistics pipeline busy, an APB request pending (``apb_req_sync``),
       registers busy, any slice enable with the same hold, initial clear

A registered ``busy`` from the slice arrives two or more edges after the
request, so it cannot hold the gate open alone. The dispatch and credit terms
bridge that gap. ``SPINE_HOLD`` is 4 because a slice clears its output pulses
on its last gated edge, the receiving register needs the next edge to see them
low, and the counters behind it take up to two more edges. One cycle is spare.

Enable timing. Cycles are counted as in the pipeline table, from the edge that
reads the operation's last beat. The slice's ``busy`` is loaded with 1 from
cycle 3 through cycle 8 for an insert, whose write reaches the bank at cycle 8,
and through cycle 10 for a lookup that hits, whose result credit is back at
cycle 10. The slice enable register falls one edge after ``busy``, at cycle 10
or 12, and the front-end enable register falls ``SPINE_HOLD`` + 1 edges later,
at cycle 15 or 17. In an otherwise idle chip the front-end gate therefore passes
every edge from the first read through cycle 15 of an insert and through cycle
17 of a lookup that hits. A bucket advance at edge C raises every slice enable
at C + 1, and the front-end gate passes edges C + 3 to C + 11 when every
retiring bank is empty.

Tap clocks serve small trees at the west edge: insertion at most 2.7 ns and skew
at most 0.5 ns. The capture registers and every FIFO entry sit behind tap clock
gates. ``tvalid`` drives the capture gate directly, because a registered
``tvalid`` would open the gate one beat late and lose the first beat with its
``tuser``. This is the one exception to the port-register rule. The pclk
registers sit behind a pclk gate enabled by ``apb_psel``.


Floorplan
---------

Data flows west to east: taps, front end, dispatcher, slices, statistics,
records. The macro sizes are taken from the kit's LEF views:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48
     - 191.34
     - 0.1501
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49
     - 219.77
     - 0.1507

Both have all signal pins on one long edge (the south edge in R0) on Metal2,
and supply pins on Metal4.

Area. We assume an average placed cell area of 26 um2 in the slice and 35 um2 in
the top. Scan flops take 63.5 to 68.9 um2. About one cell in six in the slice
is a flop (2,600), and about half the top's cells are flops (the tap FIFOs alone
hold 3,700). The allowance covers placement buffers and the hold delay cells.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Slice
     - Top
   * - SRAMs
     - 4 x 0.1501 = 0.600 mm2
     - 3 x 0.1507 = 0.452 mm2
   * - Cells
     - 16,000 x 26 um2 = 0.416 mm2
     - 14,000 x 35 um2 = 0.490 mm2
   * - Target utilization
     - 53%
     - 52%
   * - Area needed
     - 1.92 mm2
     - 1.81 mm2
   * - Area given
     - 1.20 x 1.65 = 1.98 mm2
     - 9.72 - 4 x 1.98 = 1.80 mm2

The top's area is its core (die less a 20 um margin, 4.96 x 1.96 mm = 9.72
mm2) less the four slice footprints. This gives:

- die 5.00 x 2.00 mm (2.5:1),
- four slices of 1.20 x 1.65 mm (1.4:1) in a row along the north edge, lower
  left corners at x = 40, 1,280, 2,520 and 3,760 um and y = 320 um, with plain
  40 um channels between them (routing only, no cells),
- a spine 0.30 mm high along the south edge (y = 20 to 320 um) under the slices.

The outline is checked against the first synthesis and frozen at RTL freeze.
The floorplan scripts size it from the synthesized netlist with its scan flops,
so the frozen outline differs from the estimate above:

- slice die 1,121.76 x 1,538.46 um (1.726 mm2, 1.37:1),
- top die 4,620.96 x 1,988.28 um (9.188 mm2, 2.32:1), slices at y = 442.26 um
  with 40 um channels, the three statistics SRAMs at the south edge from
  x = 2,317 um.

Spine. Its west end holds the tap receivers, signature units, dispatcher and
``pcr_clkctl``, with the core clock pin at the southwest corner. ``pcr_apb`` and
``pcr_regs`` sit in the middle, at the feet of the two channels beside
``u_slice_1``. The three statistics SRAMs stand side by side in the east half
(about x = 2,700 to 4,800 um), orientation MX so that their pins face north,
with the statistics logic and ``pcr_record`` in the band above them and at the
east end.

Slice. The four banks stand in one column in two facing pairs, with the request
queue, scheduler, sweep, boundary flops and result buffer in a strip along the
south edge. In each pair the lower bank is MX (pins north) and the upper bank
R0 (pins south), and the common logic band between them holds the address
registers and the read data registers. Banks 0 and 1 form the lower pair and
banks 2 and 3 the upper pair. Read data is registered within about 100 um of
the pins. Every macro has a 10 um placement halo.

Pins:

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Pins
     - Count
   * - top west (spine)
     - ``tap_a_*`` (upper half), ``tap_b_*`` (lower half), ``core_clk`` and
       ``core_rst_n`` at the south end
     - 268
   * - top north, west channel of ``u_slice_1``
     - ``pclk``, ``presetn``, ``apb_paddr``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata``
     - 53
   * - top north, east channel of ``u_slice_1``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 34
   * - top east (spine)
     - ``rec_tvalid``, ``rec_tdata``
     - 65
   * - top south (spine, west half)
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 28
   * - slice south
     - every slice port, requests toward the west end, results and events
       toward the east end
     - 136

The APB pins are split because one 40 um channel head holds about 82 pins. The
268 west pins fit on the spine's 300 um edge with two horizontal layers
(Metal3 and Metal5) at about 2 um pin pitch on each. The 1.65 mm channel runs
need no repeaters (about 0.6 kohm and 0.33 pF, estimate).

Routing layers. The slice routes Metal1 to Metal5, with its power grid on
Metal5 and TopMetal1 and its supply pins on TopMetal1. The top routes signals
up to TopMetal1, and TopMetal2 carries power only. The SRAMs' Metal4 supply pins
are crossed by Metal5 straps.


Power
-----

Idle standard-cell power must stay at or under 15% of the sustained workload's,
with all four clocks running, no traffic and buckets rotating, tap and pclk
domains included. Ungated, the tap FIFOs and APB registers alone would give
about 31%. Every register with a load enable therefore sits behind a clock gate
of its domain, the FIFO entries and capture registers behind tap gates and the
APB registers behind the pclk gate.

In idle the clocked sinks are ``pcr_clkctl`` (about 80 flops and the six gates
at 120 MHz), the always-on tap flops and gates (about 47 per tap at 156.25 MHz)
and a few pclk synchronizer flops. That is about 25,000 sink-MHz against about
1,340,000 at full load, or about 2% (estimate). A bucket change opens the slice
gates for a few cycles per period and adds well under 1%. The figure is
measured from the routed netlists with the activity of the workload run
(sustained window for full load, idle phase for idle).

Static IR drop is divided between the levels, since their drops add: at most
1.5% of the supply inside the slice from its pins, and 1.5% in the top.


Timing budgets
--------------

These budgets were derived for the 8.333 ns clock of release 1.2. The speed
plan derives them again for 7.5 ns, class by class, with the layouts' figures.

Figures are at the slow corner (1.08 V, 125 C) with the 5% derate. We take a
scan flop setup of about 0.4 ns, clock to output about 0.45 ns and the setup
uncertainty of 0.25 ns, which leaves about 7.2 ns of logic and wire in a core
cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Path
     - Budget
     - Estimate
   * - Bank read data to register
     - clock to read data 6.50 ns (1-port) at 0.2 ns clock slew and light
       load, 6.82 ns derated, against 7.68 ns
     - about 0.86 ns for wire and clock offset
   * - Statistics read data to register
     - 6.63 ns (2-port), 6.97 ns derated, against 7.68 ns
     - about 0.71 ns, so registers within 100 um and the macro clock at the
       register target
   * - SRAM input hold
     - the slow views ask about 0.85 to 1.05 ns on address and data at
       expected slews (up to 1.38 ns at the table corner)
     - one ``sg13g2_dlygate4sd3_1`` (0.58 to 0.71 ns) on each of 1,372 inputs,
       two where needed, about 0.025 mm2
   * - Statistics forwarding loop
     - result register, forward select, frozen test, 32-bit add or compare
       with saturation, result register, one cycle
     - about 4.5 ns
   * - Four-bank compare
     - read data registers, four 21-bit compares, 64-bit parity, oldest-hit
       select, 64-bit row select with forwarded values, about 400 um between
       the pair bands
     - about 4.4 ns
   * - Enable register to regional gate
     - 8.333 less the gate-to-sink latency (3.6), uncertainty and gate setup
     - about 3.4 ns of slack on a short wire
   * - Spine paths (requests, credits, results, events, busy, bucket)
     - single cycle, up to 4.5 mm of buffered wire at about 0.4 ns/mm
     - about 1.8 ns of wire in 7.2 ns
   * - Dispatcher credit check
     - credit counter, compare, choice and ``dispatch_now`` into the enable
       register, one cycle
     - short
   * - Tap inputs
     - 0.4 to 2.9 ns input delay at 6.399 ns, 0.192 ns uncertainty
     - 2.9 ns to a capture flop beside the pin
   * - ``tvalid`` to capture gate
     - as above, less about 1.0 ns from the gate to the capture registers
     - about 1.9 ns of slack
   * - Record outputs
     - 4.2 ns output delay
     - about 3.2 ns of slack from registers at the east end
   * - APB
     - 8 ns each way at 20 ns, 0.6 ns uncertainty
     - about 10 ns of slack with 1.65 mm of channel wire

The 1,372 SRAM inputs are 16 banks with 9 address, 64 data and 3 control inputs
each, and 3 statistics SRAMs with 9 read address, 1 read enable, 9 write
address, 32 data and 1 write enable each. Byte masks are tied off and need no
delay.

Port budgets count from the mean clock arrival at the port registers. Every
port path has a register at the port and no logic between, except ``tvalid``.

We expect placed timing at the slow corner, with scan flops, gates, derates and
uncertainty, to come within 0.42 ns of the period (worst slack no worse than
-0.42 ns) before the clock tree is built.


Scan
----

Mux-D scan flops replace all flops after the floorplan. Chains are stitched by
location after a first global placement, with one clock domain per chain. No
chain ends on the first stage of a synchronizer, so that no scan output is
driven from a flop that samples another domain. In shift mode the regional, tap
and pclk gates are forced open by ``scan_en`` and the reset synchronizers are
bypassed by ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chain
     - Domain
     - Where
     - Length (estimate)
   * - 0 to 7
     - core, slice s chain c at index 2s+c
     - slices
     - about 1,300
   * - 8, 9
     - core, top
     - spine
     - about 1,400
   * - 10
     - tap_a
     - west end
     - about 2,000
   * - 11
     - tap_b
     - west end
     - about 2,000
   * - 12
     - pclk
     - spine middle
     - about 120

The slice has two chains of its own and its own scan ports. The top passes
chains 0 to 7 straight to the slice ports. Chains 8 to 12 are stitched after
placement. The longest chain takes about 80 us to load at 25 MHz.


Size estimates
--------------

The requirements plan a slice of 16,000 cells and a top of 14,000 of its own,
78,000 cells in all. The request queue depth moves the slice's size most. One
entry is 72 bits (lookup flag, row, tag, time, bearer), about 160 cells with its
read multiplexer, so the accepted range of 8 to 24 moves the slice by about
1,300 cells each way from 16. A slice absorbs ``QUEUE_DEPTH`` back-to-back
requests. ``QUEUE_DEPTH`` is set once, after the first synthesis, to bring the
slice nearest 16,000 cells. The top instantiates the slice with no override.

The first synthesis corrected the plan. The slice comes to about 12,900 cells
even at ``QUEUE_DEPTH`` 24, the largest accepted depth, so 24 is the setting.
The top comes to about 26,000 cells of its own, because the tap FIFOs and the
bearer table are larger than the plan assumed. Four slices and the top give
about 77,700 cells against the planned 78,000. Neither level is padded or cut
to meet its planned share. The outline in the floorplan section was derived
from these corrected sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Corrected plan
     - At RTL freeze (05c3428)
   * - ``pcr_slice``, each of four
     - 16,000
     - about 12,900
     - 12,926
   * - ``pcr_top``, own cells
     - 14,000
     - about 26,000
     - 26,032
   * - All
     - 78,000
     - about 77,700
     - 77,736


Delay alarm
-----------

The delay alarm of the interface specification (record bit 43,
``DELAY_ALARM`` and ``ALARMS``) compares each record's delay with a threshold.
In the pipeline the compare joins the record stage (cycle 10), between the
statistics pipeline's delay register and the record register, so the record
latency stays 9 and 10 cycles. The threshold register sits in ``pcr_regs`` and
is read by the compare directly, so a write applies from the record loaded at
the next core edge. ``ALARMS`` counts in a 16-bit lower half and an upper half
that takes a registered carry, which keeps the increment inside one cycle at
the record stage. ``presetn`` reaches the bridge's core side through a
two-flop synchronizer in ``pcr_clkctl``, so that ``presetn`` alone cannot leave
a core register part written. Release 1.0 had neither the alarm nor that
synchronizer. Release 1.1 added both as an ECO on the routed top of release
1.0, and release 1.2 builds them from the RTL.

Local clock gates
-----------------

Since release 1.2 every register of the slice that loads under an enable gets
its clock from a local gate (``sg13g2_slgcp_1``), which synthesis infers from
the RTL's enables, at most eight registers a gate: 2,364 of the slice's 3,215
register bits behind 308 gates. A local gate sits behind the slice's regional
gate and is not one of the six. Its test enable is ``scan_en``, so every gate is
open in shift. The enable multiplexers go into the gates, so the slice
synthesizes to 7,596 cells where it took 12,926 at the RTL freeze, and its
outline is derived again from that area at the same starting utilization. The
power plan ("Azores-PCR power plan") gives the baseline, the estimate and the
results.


RTL freeze
----------

The RTL was frozen at commit 05c3428. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and names it in its
commit and run record. Since then ``rtl/`` changed twice: the release 1.1
function was applied to the sources for release 1.2 (df551ac), and a
declaration in ``pcr_regs`` was moved before its first use, which one
simulator requires (bedcbbd). At freeze the slice
synthesizes to 12,926 cells with ``QUEUE_DEPTH`` 24, the largest accepted
depth, against the 16,000 planned, and the top to 26,032 of its own
against 14,000. The tap FIFOs and the bearer table make the difference at the
top.


Verification plan
-----------------

A reference model in Python, written from this specification and the interface
specification, gives the expected records, counters and statistics. The
self-checking top-level testbench is written from the same documents,
separately from the RTL, and selects a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Content
   * - workload
     - both taps at one header per 8 core cycles, mixed protocols and
       bearers, matches and losses, then an idle phase that opens after four
       bucket changes have emptied the banks. Prints
       ``FIGURE header_interval_cycles`` and gives the activity for power
   * - latency
     - isolated lookups to each slice and bank after long idle gaps, and
       lookups placed on either side of the edges where the front-end gate
       opens at a bucket advance or closes after an insert or a hit. Every
       record must leave at exactly its cycle. Prints
       ``FIGURE record_latency_cycles``
   * - reset_core
     - core reset alone in mid-traffic with entries in every bank of slice 0,
       and an access in the first cycle after it ends. Every old entry misses
       afterwards with no record or loss, and requests that arrive during the
       initial clear wait for its end
   * - reset_taps
     - each tap reset alone in mid-header, and a header starting in the first
       cycle after it ends
   * - reset_pclk
     - ``presetn`` alone during core register accesses, and an access in the
       first cycle after it ends
   * - credits
     - isolated request pairs with idle gaps, and credit starvation that
       overflows both FIFOs, with later headers checked
   * - duplicates
     - duplicate pairs and forced collisions, and two rows with one stored
       bit flipped through the fault hook of the testbench's bank model. Such
       a row misses, is overwritten by an insert or swept without a loss, and
       counts in ``PARITY_ERRORS`` at every read
   * - window
     - delays just under 2P and just over 4P, the minimum period at full load
       on one slice, sweep walks of nearly a whole bank in an idle chip timed
       across four bucket changes, and a whole period of live entries in every
       bank of one slice with losses left to the sweep
   * - saturation
     - a bearer frozen by its maximum at shift 0, clear-all with a new shift
       under traffic
   * - signature
     - IPv4 and IPv6 with TCP, UDP and other protocols, options that push
       fields past byte 63, short headers with absent bytes that differ
       between the taps
   * - same_row
     - identical packets at the full rate on both taps
   * - apb
     - release 1.0's register run (every register, error responses, limits,
       snapshot and snapshot-and-clear during traffic), with 0x034 and 0x0C0
       unmapped. It stays in the testbench and is not in the run list
   * - apb_alarm
     - every step of apb with the answers at 0x034 and 0x0C0, then ``DELAY_ALARM`` and ``ALARMS``. Delays
       one below, at and one above several thresholds, the reset value with
       large delays, eight threshold writes in mid-traffic with records
       before, during and after each access, ``ALARMS`` against the flagged
       records, bit 43 held between records, and both registers read after
       ``presetn`` alone and in the first access after a core reset in
       mid-traffic

The testbench also asserts that a slice holding work has its gate open. Sign-off
runs at the ``pcr_slice`` and ``pcr_top`` levels. Beyond the sign-off
command's own checks, the project's scripts cover the scan shift simulation
through every chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across the hierarchy, the trunk report and
the idle-over-full power figure. A bench of its own counts ``ALARMS`` on the
register block alone past 65,535 and through its wrap at 2^32, which no run
of the top-level testbench reaches.
