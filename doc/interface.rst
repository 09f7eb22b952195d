Azores-PCR interface
====================

This is what is seen at the ports and registers of ``pcr_top`` and
``pcr_slice``. The testbench and the reference model are checked against it.
The architecture, the pipeline, the match window and the derivations of the
limits are in the specification.

The delay alarm (record bit 43, the threshold register ``DELAY_ALARM`` and the
counter ``ALARMS``) came with release 1.1. Release 1.0 differs only there: its
record bit 43 is always 0, and offsets 0x034 and 0x0C0 are unmapped, so an
access to either completes with ``apb_pslverr``. Release 1.2 changes nothing
that is seen at the ports or registers.

A transfer is one of: a tap beat, a record beat, an APB access, and on the
slice a request, a result or a credit. No port accepts a transfer while the
logic behind it is in reset.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     - 
     - core clock, 133 MHz (7.5 ns); 120 MHz (8.333 ns) in release 1.2
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low, released in core
   * - ``tap_a_clk``
     - 1
     - in
     - 
     - ingress tap clock, 156.25 MHz
   * - ``tap_a_rst_n``
     - 1
     - in
     - async
     - tap A reset, active low, released in tap_a
   * - ``tap_a_tvalid``
     - 1
     - in
     - tap_a
     - beat valid (no tready). Also opens the capture clock gate directly
   * - ``tap_a_tdata``
     - 64
     - in
     - tap_a
     - beat data, byte k on ``[8k+7:8k]``
   * - ``tap_a_tkeep``
     - 8
     - in
     - tap_a
     - byte k present when bit k is 1
   * - ``tap_a_tlast``
     - 1
     - in
     - tap_a
     - last beat of the header
   * - ``tap_a_tuser``
     - 57
     - in
     - tap_a
     - ``[47:0]`` PTP time in ns (``[31:0]`` used), ``[56:48]`` bearer.
       Taken from the first beat
   * - ``tap_b_*``
     - 
     - in
     - tap_b
     - egress tap, the same seven ports as tap A
   * - ``rec_tvalid``
     - 1
     - out
     - core
     - record beat valid, one cycle per record (no tready)
   * - ``rec_tdata``
     - 64
     - out
     - core
     - record, format below
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 50 MHz
   * - ``presetn``
     - 1
     - in
     - async
     - APB reset, active low, released in pclk
   * - ``apb_paddr``
     - 16
     - in
     - pclk
     - byte address, ``[1:0]`` must be 0
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - select, also enables the pclk register gate
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - 1 for a write
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - read data, valid with ``apb_pready``, 0 with ``apb_pslverr``
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - access complete
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - all
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - all
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - 13
     - in
     - per chain
     - ``[2s+c]`` slice s chain c, ``[8]`` and ``[9]`` top core, ``[10]``
       tap_a, ``[11]`` tap_b, ``[12]`` pclk
   * - ``scan_out``
     - 13
     - out
     - per chain
     - as ``scan_in``

In the RTL ``scan_in[7:0]`` and ``scan_out[7:0]`` pass straight to the slice
ports, and ``scan_out[12:8]`` is tied to 0 until the chains are stitched after
placement. ``scan_en`` and ``scan_mode`` are 0 in functional operation.


Slice ports
-----------

``pcr_slice`` has one parameter, ``QUEUE_DEPTH`` (24, from the accepted 8 to 24). All
ports are on its south edge and every one is registered at the boundary. The
clock of every signal port is ``core_clk`` of the slice, which is the slice's
regional gated clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Width
     - Dir
     - Description
   * - ``core_clk``
     - 1
     - in
     - gated core clock from the slice's regional gate
   * - ``core_rst_n``
     - 1
     - in
     - core reset, already synchronized at the top
   * - ``req_valid``
     - 1
     - in
     - request valid for one cycle. The sender spends one credit per request
   * - ``req_lookup``
     - 1
     - in
     - 1 lookup, 0 insert
   * - ``req_row``
     - 9
     - in
     - signature ``[29:21]``
   * - ``req_tag``
     - 21
     - in
     - signature ``[20:0]``
   * - ``req_time``
     - 32
     - in
     - tap time ``[31:0]`` in ns
   * - ``req_bearer``
     - 9
     - in
     - tap bearer (stored by an insert, unused by a lookup)
   * - ``req_credit``
     - 1
     - out
     - one-cycle pulse, one queue entry freed (a request has left the queue)
   * - ``ctl_bucket``
     - 2
     - in
     - current bucket from the top's timer. It advances by one, only while
       ``bucket_seen`` equals it and ``sweep_done`` is 1, and at most once in
       2,048 cycles
   * - ``bucket_seen``
     - 2
     - out
     - the bucket this slice has taken up, which started its sweep
   * - ``sweep_done``
     - 1
     - out
     - the sweep for ``bucket_seen`` has finished
   * - ``res_valid``
     - 1
     - out
     - result valid for one cycle, at most one per cycle. Spends one of the
       slice's 4 result credits
   * - ``res_loss``
     - 1
     - out
     - 1 loss (from the sweep), 0 match (from a lookup)
   * - ``res_bearer``
     - 9
     - out
     - bearer stored in the row
   * - ``res_delay``
     - 32
     - out
     - match delay in ns, ``req_time`` minus the stored time modulo 2^32. 0 for
       a loss
   * - ``res_credit``
     - 1
     - in
     - one-cycle pulse, the merge has freed one buffer entry of this slice
   * - ``evt_duplicate``
     - 1
     - out
     - one-cycle pulse per insert that found its own tag
   * - ``evt_collision``
     - 1
     - out
     - one-cycle pulse per insert that replaced another tag
   * - ``evt_miss``
     - 1
     - out
     - one-cycle pulse per lookup with no hit. It does not wait for a result
       credit, so it can come before the results of earlier lookups
   * - ``evt_parity``
     - 1
     - out
     - one-cycle pulse per row read with bad parity
   * - ``busy``
     - 1
     - out
     - anything pending in the slice. Rises no later than the ``req_credit``
       pulse of a request
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - two chains, ``scan_out`` tied to 0 in the RTL

After reset the slice clears its banks for 512 cycles with ``busy`` high,
``bucket_seen`` = 0 and ``sweep_done`` = 1. Requests are queued meanwhile, and
their credits return only when they leave the queue.


Tap streams
-----------

Each tap delivers the first 64 bytes of every packet as a header of up to 8
beats of 64 bits. A beat is transferred at every tap clock edge with
``tvalid`` = 1. There is no tready, and ``tvalid`` may be low between any two
beats. A tap clock may stop only while its tap reset is held low.

- Byte k of a beat is ``tdata[8k+7:8k]``, and byte 0 is first on the wire.
  Header byte 8j+k is byte k of beat j.
- ``tkeep[k]`` = 1 marks byte k present. Any pattern is accepted.
- ``tlast`` marks the last beat of a header, at beat 7 at the latest. Headers
  longer than 8 beats are outside this interface and their outcome is not
  specified.
- ``tuser`` is taken from the first beat of a header and ignored on the others.
- A header runs from the first beat after a ``tlast`` to the next ``tlast``.

Interface assumption. The router's classifier upstream strips the outer
Ethernet, IP, UDP and GTP-U headers and maps the TEID to the bearer index in
``tuser[56:48]``. The inner IP packet therefore starts at byte 0 of the header.

Admission. The first beat of a header is written into the FIFO only if at least
8 entries are free by the synchronized read pointer. Otherwise the whole header
is refused, up to its ``tlast``, and counted once at that ``tlast`` in
``TAP_A_DROP`` or ``TAP_B_DROP``. The FIFO holds two 8-beat headers. The
sustained rate is one header every 8 core cycles per tap, 16.7 Mpps at 133 MHz
(15 Mpps at 120 MHz). Apart from a clear all and the resets, no header is
refused while the first beats of a tap's headers are at least 8 core cycles
apart, and two headers can follow back to back once the tap has been idle for
24 core cycles.

Inserts come only from tap A and lookups only from tap B. An insert whose bearer
is disabled in ``BEARER_EN`` is dropped at dispatch and counted in
``DISABLED_DROP``. Lookups always go.


Signature
---------

The signature is CRC-32C (reflected polynomial 0x82F63B78, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, byte 0 first, least significant bit first)
over the image of the header's beats, 8 bytes for each beat from the first
beat to the one with ``tlast`` (at most 8 beats, 64 bytes). Byte i of the image
is header byte i when that byte is present and belongs to a selected field, and
0x00 otherwise. Bytes with ``tkeep`` 0 are absent. Both taps see the same inner
packet, so both images have the same number of beats. The fields are found from
the header bytes, an absent byte reading as 0. The selection of a byte depends
only on earlier bytes, so the signature unit finishes a header in the cycle that
reads its last beat.

Signature bits ``[31:30]`` are the slice, ``[29:21]`` the row and ``[20:0]``
the tag. The time and bearer are not part of the signature.

Offsets count from byte 0 of the inner IP header. L4 is the start of the
transport header and P the start of the payload word.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Header
     - Field
     - Bytes
     - Notes
   * - IPv4
     - version 4 in byte 0 ``[7:4]``
     - 
     - IHL = byte 0 ``[3:0]``, a value under 5 is taken as 5. L4 = 4 x IHL
   * - IPv4
     - identification
     - 4, 5
     - 
   * - IPv4
     - protocol
     - 9
     - 6 TCP, 17 UDP, any other value is "other"
   * - IPv4
     - source, destination
     - 12 to 15, 16 to 19
     - 
   * - IPv6
     - version 6 in byte 0 ``[7:4]``
     - 
     - L4 = 40. Extension headers are not parsed
   * - IPv6
     - flow label
     - 1 (mask 0x0F), 2, 3
     - 
   * - IPv6
     - next header
     - 6
     - 6 TCP, 17 UDP, any other value is "other"
   * - IPv6
     - source, destination
     - 8 to 23, 24 to 39
     - 
   * - TCP
     - ports
     - L4 to L4+3
     - 
   * - TCP
     - sequence number
     - L4+4 to L4+7
     - 
   * - TCP
     - payload word
     - P to P+3
     - P = L4 + 4 x DOFF, DOFF = byte L4+12 ``[7:4]``, under 5 taken as 5
   * - UDP
     - ports
     - L4 to L4+3
     - 
   * - UDP
     - payload word
     - L4+8 to L4+11
     - 
   * - other
     - payload word
     - L4 to L4+3
     - 
   * - other version
     - whole window
     - 0 to 63
     - every present byte

A field byte past 63 is not selected, and the rest of the field still is.
These cases fall out of the window:

- IPv4 with TCP: the payload word when IHL x 4 + DOFF x 4 exceeds 60 (with no
  IP options, DOFF 11 or more), the sequence number when IHL is 15 (bytes 64
  to 67), and the payload word whenever the DOFF byte is past 63 (IHL 13 or
  more), since P is then past 63 as well.
- IPv4 with UDP: the payload word when IHL is 14 or 15.
- IPv6 with TCP: the payload word for DOFF 6 or more (TCP options such as
  timestamps).

The TTL, hop limit, checksums, lengths and traffic class are never selected,
because tunnel rewriting can change them.

Example. A 29-byte IPv4 UDP packet with a 1-byte payload ``41``:
``45 00 00 1d 12 34 00 00 40 11 ab cd c0 a8 01 01 0a 00 00 02``, then
``04 d2 16 2e 00 09 be ef 41``, sent as 4 beats with ``tkeep`` = 0x1F and
``tlast`` on beat 3. The image holds ``12 34`` at bytes 4 and 5, ``11`` at 9,
``c0 a8 01 01 0a 00 00 02`` at 12 to 19, ``04 d2 16 2e`` at 20 to 23 and
``41`` at 28, and zeros elsewhere (32 bytes). The signature is 0xCC6F63AD:
slice 3, row 99, tag 0x0F63AD. (The CRC check value of the ASCII string ``123456789`` is
0xE3069283.)


Records
-------

One record beat leaves for each match, in the cycle that ``rec_tvalid`` is 1.
Records can follow each other in consecutive cycles. Losses give no record.
While ``rec_tvalid`` is 0, ``rec_tdata`` holds the last record beat, alarm flag
included. From core reset until the first record it reads 0xFFFF000000000000,
which is sequence number 0xFFFF with every other field 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[31:0]``
     - delay in ns (egress time minus ingress time, modulo 2^32)
   * - ``[40:32]``
     - ingress bearer (from the matched row)
   * - ``[42:41]``
     - slice
   * - ``[43]``
     - alarm: 1 when the delay is greater than the ``DELAY_ALARM`` threshold
       in force for this record (unsigned compare)
   * - ``[47:44]``
     - 0
   * - ``[63:48]``
     - record sequence number, 0 after core reset, +1 per record, wraps at 2^16

Records from different slices can leave in an order that differs from the
egress header order. The testbench matches records to expectations by content
and checks that the sequence numbers run without a gap.

The threshold in force for a record is the value of ``DELAY_ALARM`` at the core
edge that loads the record into ``rec_tdata``. A write therefore applies to
every record that leaves at the first core edge after the edge that writes the
register, and to every later one. As seen at the ports, that edge lies inside
the APB access: after the setup phase starts and at least two pclk edges before
``apb_pready``. So every record that leaves before the access starts is
compared with the old threshold, every record that leaves after ``apb_pready``
with the new one, and during the access the change happens between two
consecutive records, once.


Registers
---------

APB with 32-bit data and a 16-bit byte address. Every access completes with
``apb_pready``. Any number of wait states can occur. An access to a core
register completes within 64 pclk cycles, except a ``STATS_CMD`` write, which
completes within 1,024 pclk cycles, including a wait for the initial clear or a
running command. ``ID`` and ``STATUS`` are answered by the pclk side without the
handshake, within 5 pclk cycles, setup phase included. Every other register is
in the core domain and is reached through the handshake.

An access completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect
when:

- the address is unmapped or ``apb_paddr[1:0]`` is not 0,
- it writes a read-only register,
- it writes ``BUCKET_PERIOD`` outside 2,048 to 128,849,018,
- it writes ``STATS_CMD`` with op 3,
- it addresses a core register while the core is in reset (as seen in pclk).

``apb_pready`` is 1 for exactly one pclk cycle per access, in its access phase.
In every other cycle ``apb_pslverr`` is 0 and ``apb_prdata`` holds the value of
the last completed access, which is 0 after a write, an error or ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Content and side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x50435201
     - design identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` core in reset, ``[1]`` core side of the bridge busy (request
       outstanding or acknowledge not yet low). Other bits 0
   * - 0x010
     - ``BUCKET_PERIOD``
     - RW
     - 120000
     - bucket period in core cycles. A new value applies to the period in
       progress. A period that ends during the write's access ends at the old
       or the new value, or within 3 core edges of the write when the new
       value is below the count already reached
   * - 0x014
     - ``BUCKET_STATE``
     - RO
     - 0x000000F0
     - ``[1:0]`` ``ctl_bucket``, ``[7:4]`` ``sweep_done`` of slices 3 to 0
       (bit 4+s is slice s), ``[8]`` initial clear of the statistics done
   * - 0x020
     - ``STATS_CMD``
     - RW
     - 0
     - ``[8:0]`` bearer, ``[13:12]`` op (0 snapshot, 1 snapshot and clear,
       2 clear all), ``[19:16]`` shift (used by clear all only). A write runs
       the command and completes when the statistics pipeline has done it.
       Reads return the last command that the pipeline took, other bits 0
   * - 0x024
     - ``STATS_MATCHED``
     - RO
     - 0
     - matched count of the last snapshot
   * - 0x028
     - ``STATS_DELAY_SUM``
     - RO
     - 0
     - delay sum of the last snapshot
   * - 0x02C
     - ``STATS_LOSS_MAX``
     - RO
     - 0
     - ``[31:16]`` loss count, ``[15:0]`` delay maximum of the last snapshot
   * - 0x030
     - ``STATS_SHIFT``
     - RO
     - 0
     - ``[3:0]`` delay shift in force
   * - 0x034
     - ``DELAY_ALARM``
     - RW
     - 0xFFFFFFFF
     - alarm threshold in ns. A record whose delay is greater sets its bit 43.
       Every value is accepted. At the reset value no record is flagged
   * - 0x040 + 4w
     - ``BEARER_EN0`` to ``BEARER_EN15``
     - RW
     - 0
     - bit i of word w enables bearer 32w+i. All bearers are disabled after
       core reset
   * - 0x080
     - ``TAP_A_DROP``
     - RO
     - 0
     - headers refused at tap A
   * - 0x084
     - ``TAP_B_DROP``
     - RO
     - 0
     - headers refused at tap B
   * - 0x088
     - ``INSERTS``
     - RO
     - 0
     - inserts sent to the slices
   * - 0x08C
     - ``LOOKUPS``
     - RO
     - 0
     - lookups sent to the slices
   * - 0x090
     - ``DISABLED_DROP``
     - RO
     - 0
     - inserts dropped for a disabled bearer
   * - 0x094
     - ``LOOKUP_MISS``
     - RO
     - 0
     - lookups with no hit, all slices
   * - 0x098
     - ``PARITY_ERRORS``
     - RO
     - 0
     - rows read with bad parity, all slices
   * - 0x09C
     - ``RECORDS``
     - RO
     - 0
     - records sent
   * - 0x0A0 + 8s
     - ``SLICE_DUP[s]``
     - RO
     - 0
     - duplicates in slice s (s = 0 to 3)
   * - 0x0A4 + 8s
     - ``SLICE_COLLISION[s]``
     - RO
     - 0
     - collisions in slice s
   * - 0x0C0
     - ``ALARMS``
     - RO
     - 0
     - records sent with bit 43 set

Counters are 32 bits, wrap, and are never cleared by a read. ``RECORDS`` and
``ALARMS`` count a record at the second core edge after the one that loads it
into ``rec_tdata``. A read of a core register returns its value at one core
edge between the start of the access and ``apb_pready``. ``TAP_A_DROP`` and
``TAP_B_DROP`` are the tap-side counts brought over in Gray code, and are exact
once the tap has been idle for 16 core cycles. They belong to the tap domain, so
a core reset does not clear them and a tap reset does.

Statistics commands:

- Snapshot copies the three words of the bearer into ``STATS_MATCHED``,
  ``STATS_DELAY_SUM`` and ``STATS_LOSS_MAX`` in one pipeline pass. The three
  registers then hold values from one instant and change only at the next
  snapshot.
- Snapshot and clear does the same and writes zeros to the bearer in that pass.
  The shift is kept.
- Clear all stops taking results from the merge, waits for the updates in
  flight, clears all 512 bearers in 512 cycles and then sets the shift in force
  to ``STATS_CMD[19:16]``. The holding registers are unchanged. Results wait in
  the merge buffers meanwhile, so records and lookups are delayed by up to
  about 530 cycles, and the taps can refuse and count headers while it runs.
- Every command waits until the initial clear after core reset has ended.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - insert and insert, one row
     - Served in tap A order. The second sees the first: an equal tag is a
       duplicate (first entry kept), another tag a collision (second entry
       written)
   * - insert and lookup, one row
     - Served in the order the dispatcher sent them. In the same cycle the
       insert goes first. When the last beats of the two headers reach their
       taps within 256 core cycles of each other the order is not fixed by the
       ports, and either a match or a miss followed by a loss is correct
   * - lookup and lookup, one row
     - Served in tap B order. The first takes the entry and the second misses
       or finds an entry in another bank
   * - lookup and sweep, one row
     - Exactly one takes the entry: the one whose read starts first, and the
       lookup in the same cycle. A match record or a loss, never both and never
       neither. Which one depends on the sweep's progress inside the match
       window
   * - sweep and insert
     - Never meet: the insert writes the current bank, the sweep the retiring
       bank
   * - two slices, one merge cycle
     - Round robin. Record order across slices is free
   * - update and update, one bearer
     - Applied one by one in merge order with forwarding, none lost. Until a
       field saturates the result does not depend on the order. The freeze
       point does, so tests that saturate a bearer keep it quiet around that
       moment
   * - snapshot and clear against updates
     - Every update that entered the pipeline before the command is in the
       snapshot and every later one lands in the cleared bearer. None is lost
       or counted twice
   * - clear all against updates
     - Updates before the command are cleared with their bearer (their
       records already left). Updates after it use the new shift
   * - counter read against increments
     - The read returns the count at one edge. An increment in that cycle
       appears in this read or the next
   * - ``DELAY_ALARM`` write against records
     - The threshold changes between two consecutive records, at the first
       core edge after the write (see Records). For records that leave during
       the access the change-over point is free
   * - ``ALARMS`` read against a flagged record
     - As for any counter: a record flagged around the read appears in this
       read or the next
   * - ``BEARER_EN`` write against inserts
     - An insert is checked when dispatched. For inserts dispatched around the
       write's completion the order is free, so tests change enables with tap A
       idle
   * - delays between 2P - 256 and 4P + 256 cycles
     - Match or loss, both correct (see the match window in the specification)


Resets
------

Each reset can be asserted alone, at any time, while the other domains run.
``core_rst_n`` and ``presetn`` are held low for at least two core cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - All core logic is reset, slices included. ``rec_tvalid`` is 0 and
       ``rec_tdata`` holds its reset value. Both
       FIFOs are emptied from both sides. Each tap side holds its write
       pointer at 0 and refuses and counts every header. Core registers answer
       with ``apb_pslverr``, and an access waiting on the core completes with
       ``apb_pslverr`` once the reset is seen in pclk. ``ID`` and ``STATUS``
       answer normally
     - Registers hold their reset values: ``BUCKET_PERIOD`` 120000,
       ``DELAY_ALARM`` 0xFFFFFFFF, all bearers disabled, counters (``ALARMS``
       included) and sequence number 0, shift 0. Tap drop counts
       continue. Banks and statistics are cleared (512 cycles). A tap resumes at
       the first beat after a ``tlast`` once it sees the core out of reset, and
       a header in progress then is refused and counted. The tap side sees the
       reset up to 4 tap cycles after ``core_rst_n`` falls and its release up
       to 3 core cycles and 4 tap cycles after it rises. A header with beats in
       either window may be admitted or refused. At full load some headers are
       refused during the clear
   * - ``tap_a_rst_n`` or ``tap_b_rst_n``
     - That tap's capture state, write pointer and drop counter are reset at
       once. The read side of its FIFO, its signature unit and the core side
       of its drop count are reset at the second or third core edge after the
       reset falls, so the FIFO is emptied from both sides and ``TAP_A_DROP``
       or ``TAP_B_DROP`` reads either the count before the reset or 0. Beats
       are ignored and not counted. A header read whole from the FIFO at least
       4 core cycles before the reset is still dispatched, and for one read
       later either outcome is correct. Other headers in the FIFO or partly
       read are lost without a count, apart from the one refused header
       counted after release. No request is ever made from part of a header.
       The other tap, the slices, the statistics and APB carry on
     - Beats are ignored for the two cycles of the reset synchronizer, then
       discarded through the first ``tlast`` after that, which counts one
       refused header.
       This includes a whole header that starts in the first cycle after the
       reset. The next header is admitted normally. After a reset held low
       for less than 4 tap cycles, a header whose first beat comes within 4
       tap cycles after the ignored ones can also be refused and counted,
       because the tap side can still see the FIFO's read pointer from before
       the reset
   * - ``presetn``
     - The pclk side of the bridge is reset, and through a synchronizer the
       core side of the handshake. ``apb_pready`` is 0 and no access is
       accepted. Core registers keep their values. A write already done by the
       core stays done, and a statistics command already handed to the
       pipeline completes
     - ``apb_pready`` stays 0 for a new access until the pclk side is out of
       reset and the core side is seen idle (acknowledge low), then the access
       proceeds as any other. With no statistics command running it completes
       within 16 pclk cycles of the release

An access cut by ``presetn`` has taken effect whole or not at all, never in
part and never twice. Software reads the register back to find out. A cut
``STATS_CMD`` write that repeats the last command reads back the same either
way, so software that must know writes a different command in between (a
snapshot of an idle bearer serves). In release
1.1 ``presetn`` reaches the core side through a two-flop synchronizer, so the
core side is reset at the second core edge after ``presetn`` falls, and a write
that it takes meanwhile is done in one edge. Release 1.0 resets the core side
as soon as ``presetn`` falls, and a fall within about a gate delay of the edge
that writes a core register can leave that register part written.

First transfers after each reset:

- After ``core_rst_n``, a core register access is answered with
  ``apb_pslverr`` until ``STATUS[0]`` reads 0, then normally. A ``STATS_CMD``
  write waits for the initial clear. A tap takes the first header that starts
  after it has seen the core out of reset and has passed a ``tlast``. Its
  insert is dropped as disabled, because all bearers stay disabled until
  ``BEARER_EN`` is written.
- After a tap reset, the first header is discarded and counted as above, and
  the following one is processed, unless the reset was short (see the table).
- After ``presetn``, the first access waits as above and then completes with
  the register's current value.


Bench figures
-------------

The testbench prints each figure on a line of its own as
``FIGURE name value``.

``header_interval_cycles`` (workload run). The workload offers a header on each
tap every 8 core cycles (60 ns at 7.5 ns, 66.67 ns at 8.333 ns), with each header's first beat at the first
tap edge at or after its scheduled time, over a steady window of 504 headers per
tap (4,032 core cycles). The figure is (t\ :sub:`last` - t\ :sub:`first`) /
(T x (H - 1)), where T is the core period, t\ :sub:`first` and t\ :sub:`last` are the first
beats of the first and last header of the window on the tap with the longer
interval and H the number of headers in the window, printed with two decimals.
The run fails, whatever the figure, if a header of the window is refused or if a
record, counter or statistic differs from the model. A design that falls behind
overflows its FIFOs within a few hundred cycles, so the figure is the interval
that was sustained. The target is at most 8.00.

``record_latency_cycles`` (latency run). This is the requirement's interval
from the egress header's last beat leaving its FIFO to its record leaving the
chip, derived at the ports. The run sends isolated 8-beat headers with their
beats on consecutive tap edges, which is faster than the core reads them. Let
t\ :sub:`0` be the tap B edge that samples beat 0. The crossing is:

- the capture registers take the beat at t\ :sub:`0`,
- the entry is written and ``wr_ptr_gray`` advances at the next tap edge,
- the two-flop synchronizer in ``pcr_clkctl`` takes it at the first and second
  core edges after that,
- the signature unit pops beat 0 at the third core edge after the write.

The signature unit then pops one beat per core cycle, and beat 7 is already in
the FIFO when its turn comes, so beat 7 leaves the FIFO 7 core edges after beat
0. That edge is cycle 0. The figure is the number of core cycles from it to the
edge that loads ``rec_tvalid`` = 1 for the header's record. Each lookup is
alone in the chip with its insert well before it. The run covers every slice
and bank after idle gaps of a bucket period and prints the largest value. A
slower crossing in the implementation makes the figure larger, never smaller.
The target is at most 16. The pipeline gives 9, and the figure reads 10 because
the front-end gate, closed after an idle gap, passes its first edge one cycle
later than this derivation assumes.

Every record of the run is checked against its exact cycle, and so are the
isolated lookups of the credits run. A header used for this is placed so that
its first beat is written into the FIFO right after a chosen core edge. The
latency run also places lookups one edge inside and one edge outside each
window in which the front-end gate passes edges in an otherwise idle chip
(after a bucket advance, an insert and a lookup that hits, as the
specification gives them). Those inside read 9, the others 10.
