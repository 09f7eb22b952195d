Azores-PCR design review
========================

The plan was worked through against the requirements before the RTL was
written, with the aim of breaking it. Each concern was taken through a
concrete case step by step: area and pin counts against the floorplan, timing
budgets across the level boundary and the corners, the clock and power plans,
and the design's own hazards, with every budget computed again from the kit's
views. A finding was kept only when a failing case showed it. The first pass
gave DR-1 to DR-12, and a second pass over the fixed plan gave R2-1 to R2-6.
Every finding led to a fix in the plan, and the fixes are written into the
specification and the interface specification. The release 1.1 change (the
delay alarm, made as an ECO on the routed top) was reviewed in the same way
before the ECO was written, and gave ECO-1 to ECO-4. The power plan of release
1.2 was reviewed before its flow changes landed, and gave PWR-1 to PWR-5.

The last column names the testbench run (``+test=NAME`` of the top-level
testbench) or the physical run or check that covers the finding, and its
result at the commit given. Testbench runs are judged by the sign-off
command's bench and gatesim checks, on the RTL and on the synthesized and
routed netlists of both levels. Run records are in ``runs/``.

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - DR-1 A request to an idle slice is stranded
     - Slice 2 idle with its gate closed. Edge 2 loads the request and enable
       registers, edge 3 passes and the slice captures the request, but the
       enable reloads 0 because busy is not yet registered. Edge 4 is blocked
       and the lookup waits up to a bucket period instead of 16 cycles
     - serious
     - The slice enable is the OR of dispatch, credits outstanding, busy
       (raised no later than the credit return) and an unacknowledged bucket
       change
     - latency: single lookups to each slice after idle gaps, each record's
       first beat checked at the exact cycle of the egress pipeline.
       Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04). The planned assertion that a slice holding work has its
       gate open was not written, because the testbench does not reach inside
       the design and the RTL was frozen without it
   * - DR-2 Credit and counter pulses are lost at a stopped gate
     - An isolated insert and lookup to slice 1. The front-end gate stops by
       edge 4 and the credit returns at edge 5 into a stopped counter. Each
       pair loses two credits, and after 8 pairs the slice gets no more
       requests
     - serious
     - The front-end and stats gates stay open while any slice gate is open
       and for 4 cycles after it closes
     - credits (52 isolated pairs into slice 1 with idle gaps, a credit
       starvation burst and later headers that must match, event counters
       after sweeps in an idle chip). Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-3 A part-dropped header misframes every later header
     - With 14 beats in the FIFO, header H gets two beats in and six dropped.
       The signature unit reads H0, H1 and J0 to J5 as one header and stays two
       beats off, so nothing matches and every insert becomes a false loss. A
       core reset that clears only the read pointer does the same
     - serious
     - A header is written whole (8 entries free at its first beat) or refused
       whole, each entry carries a first-beat flag for resynchronization, and a
       core reset empties both FIFOs from both sides
     - credits (starvation that overflows both FIFOs), reset_core.
       Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-4 Duplicates and collisions give false losses and wrong delays
     - A1 and A2, 100 ns apart, share a row. A2 replaced A1, A1 was counted
       lost, B1 reported 900 ns instead of 1,000 ns and B2 missed. Random
       collisions at full rate added about 14% false loss at a 20 us delay
     - serious
     - An equal tag keeps the older entry and counts a duplicate, another tag
       replaces it and counts a collision per slice, and neither is a bearer
       loss
     - duplicates. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-5 Match window and bucket period unbounded
     - At 12,000-cycle periods an insert at cycle 11,990 is swept at about
       36,400 and its twin at 36,990 misses. A 400-cycle period makes a bank
       current before its sweep ends, and a period over about 128.8 million
       cycles wraps the 32-bit delay
     - serious
     - The window is stated (under 2P always matches, over 4P never),
       ``BUCKET_PERIOD`` is held between 2,048 and 128,849,018 with both
       limits derived, and the timer waits for every sweep
     - window, apb (register limits). Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-6 Statistics saturate field by field
     - With the shift set so that the 16-bit maximum fits, the delay sum
       saturates after about 131,000 matches while the count runs on, and the
       mean reads 0.87% of its value after a second
     - serious
     - Any saturated field freezes every field of the bearer until it is
       cleared, and the shift changes only with a clear
     - saturation. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-7 Inner fields lie past the 64-byte window
     - With Ethernet, outer IPv4, UDP and GTP-U the inner IP header starts at
       byte 50, so most fields fall past byte 63
     - serious
     - The taps carry the inner packet, with the outer headers removed and the
       TEID mapped to the bearer upstream (an interface assumption), and field
       bytes past 63 are left out
     - signature. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-8 Results on registered valid/ready are lost or doubled
     - With ready registered at both ends, a one-cycle drop of ready for an
       APB access makes the slice drop X0 and send X1 twice
     - serious
     - Results travel on credits (4 per slice, ``res_credit`` pulses) into a
       buffer per slice in the merge
     - apb (snapshot and clear bursts during traffic), workload.
       Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - DR-9 Idle power dominated by free-running tap and APB registers
     - About 2,400 tap FIFO sinks at 156.25 MHz and 700 APB registers at 50
       MHz against about 1,340,000 sink-MHz at full load give about 31% idle
       over full
     - serious
     - Every FIFO entry and every enabled register sits behind a gate of its
       domain, and the idle budget counts all four clocks
     - ``make check-power`` on the routed netlists: idle over full 4.4% of standard-cell power (2.97 mW against 67.77 mW) against 15%, at 2a646a6 (run r04)
   * - DR-10 An early macro clock overspends the skew budget
     - 0.4 ns of macro offset, 0.05 between macro pins, 0.18 of register
       spread and 0.10 between branches make 0.73 ns, over 0.7, while the read
       paths keep only about 0.8 ns with no offset
     - serious
     - Macro clock pins sit at the register target within 0.1 ns, SRAM input
       hold is met with delay cells, and the skew is divided as 0.35 slice,
       0.2 top branches, 0.1 macros and 0.05 left over
     - ``make check-clocks`` over all core sinks with the slices' registers,
       the trunk report's SRAM pins, and hold at slow and fast in sign-off:
       core insertion at most 4.407 ns and skew 0.599 ns with derates, against 5.1 ns and 0.7 ns. The stats SRAM pins lie within 0.03 ns of the top's register target, and each slice's banks within 0.086 ns of its own registers, but measured against the top's registers the banks of ``u_slice_0`` come 0.19 ns late, because slice 0's branch adds 0.11 ns. Hold meets +0.123 ns in the slice and +0.057 ns in the top at fast. At 2a646a6 (run r04)
   * - DR-11 A registered tvalid opens the tap gate one beat late
     - The tvalid register loads at edge k+1 and the gate passes edge k+2, so
       beat 0 and its ``tuser`` are never captured
     - serious
     - ``tvalid`` drives the capture gate directly (about 1.9 ns of slack at
       slow), the one stated exception to the port-register rule
     - latency (headers after idle gaps with their times and bearers
       checked), the tap input budgets in sign-off's timing checks.
       Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04), the tap input budgets pass in sign-off's slack check at 2a646a6
   * - DR-12 All APB pins through one channel
     - 86 APB signals against about 82 pins at a 40 um channel head, and 87
       nets on about 99 usable tracks over 1.65 mm
     - minor
     - The APB pins are split between the two channels beside ``u_slice_1``,
       requests in one and read data with the response in the other
     - the floorplan check of pin sides in CI, and the top's global route
       congestion map (``runs/pcr_top_congestion.png``): the pin sides pass, and the global route ends with no overflow. The foot of the channel west of ``u_slice_1`` is among the five densest spots, the densest lies under ``u_slice_2``. At 2a646a6 (run r04)

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R2-1 Short headers have no end and unequal signatures
     - The beat FIFO kept neither ``tlast`` nor ``tkeep``. A 40-byte TCP ACK
       of 5 beats waits for a payload word that never comes, and a UDP header
       with a 1-byte payload hashes bytes with ``tkeep`` 0 that may differ
       between the taps
     - serious
     - Each FIFO entry carries last and keep, a header ends on ``tlast``, and
       absent bytes are zero in the CRC image
     - signature. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - R2-2 Reading then clearing a bearer loses updates
     - The three words were read one at a time across two clock domains while
       matches landed, so fields came from different times, and the clear that
       followed erased matches never reported
     - serious
     - Snapshot and snapshot-and-clear commands copy all three words into
       holding registers in one pipeline pass
     - apb. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - R2-3 Requests to one row are served too slowly
     - Identical packets put every request on one row. With the interlock each
       takes about 5 cycles, so a pair takes 10 against 8, the credits run out
       after about 320 cycles and the FIFOs drop about 20%
     - serious
     - Row values still in flight are forwarded into the compare stage, and no
       operation waits
     - same_row. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - R2-4 A tap reset in mid-header makes a false header
     - After a tap reset in mid-header the rest of that header was taken as a
       new one, giving a false signature and later a false loss
     - serious
     - After a tap reset, beats are discarded through the first ``tlast`` and
       one refused header is counted, also when a whole header starts in the
       first cycle after the reset
     - reset_taps. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - R2-5 A pclk reset answers a new access with an old one
     - With ``presetn`` alone the core finished the old read and acknowledged
       it as the new access
     - serious
     - ``presetn`` also resets the core side of the handshake through a
       synchronizer, and ``apb_pready`` stays low after the reset until the
       core side is seen idle. ``presetn`` resets only the pclk-side bridge
       registers, and core registers keep their values
     - reset_pclk. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)
   * - R2-6 A new delay shift corrupts uncleared sums
     - Changing the shift left bearers that were not cleared with sums in two
       units
     - serious
     - A new shift applies only through a clear-all command, which reuses the
       512-cycle clear with updates held until it ends. A single-bearer clear
       keeps the shift
     - saturation. Passes at 2a646a6 in the sign-off bench and gate-level simulation checks of both levels (run r04)


Release 1.1 ECO
---------------

The review took the requirements, the specification, the ECO plan and the
RTL change, and worked through the write's path from the handshake to the
compare, the threshold's crossing of the die, the compare's place in the
record stage, resets, the counter's settle against a read, scan and the
statistics gate. It read the routed release 1.0 layout for the clock tree and
wire lengths, and ran a unit simulation of the patched register and record
units with the unchanged clock control. These areas gave no fault: a write
reaches every record from the next core edge on at any pclk phase, the record
latency stays 9 and 10 cycles, both registers read their reset values after a
core reset and keep their values over ``presetn``, the counter and the record
count read alike, the gate loses no edge of an alarm event or a write, and the
new flops belong in a core chain.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - ECO-1 The new registers find no free clock leaf
     - 346 of the statistics gate's 350 leaves drive 8 loads, the kit's fanout
       limit. That leaves 19 free loads against 66 new registers, and only one
       on a register leaf, 2 mm from the register block
     - serious
     - New registers join a free leaf within 40 um where there is one, else
       they hang eight at a time on new leaf buffers (``eco_clock_*``) of the
       neighbours' cell under the nearest upper net with a free load. The
       added buffers and sinks are ``[frozen]`` exceptions
     - Sign-off on the ECO layout: ``frozen`` (clock tree, with 19 leaf
       buffers and 102 sinks listed), ``clocks`` and ``electrical`` pass
       (run r06). The first grouping put eight registers on one leaf over
       900 um and failed ``clocks`` with a 213 ps slew, so a new leaf now takes
       registers within 80 um of its first one
   * - ECO-2 Record bit 43 has no port buffer
     - In release 1.0 a tie cell drives ``rec_tdata[43]``. The synthesized
       change drives the pin from ``alarm_q`` with no buffer, and every other
       record output has one
     - minor
     - The layout stage puts a ``sg13g2_buf_1`` in front of each output port
       that the change drives, and the ECO's configuration no longer lists bit
       43 as a constant output
     - Sign-off ``electrical`` (a buffer at every digital port) and
       ``structure`` pass on the ECO layout (run r06)
   * - ECO-3 The threshold's long nets are never repaired
     - 32 nets of 2.3 to 2.8 mm from ``u_regs`` to ``u_record`` load a flop
       with 0.40 to 0.55 pF against its 0.3 pF limit. Setup still passes, so
       setup repair leaves them alone, and the plan had no slew or load repair
     - minor
     - The layout stage repairs slew and load at global route and again on
       the extracted routes, before setup and hold
     - Sign-off ``electrical`` passes on the ECO layout; before the repair on
       extracted routes one threshold net read 0.31 pF against 0.30 (run r06)
   * - ECO-4 ``presetn`` alone can leave a register part written
     - The core side of the bridge is reset asynchronously, so the write strobe
       can fall just before the edge that writes ``DELAY_ALARM`` and some bits
       keep the old value (all ones and a write of 0x000186A0 give
       0xFFFF86A0). Release 1.0 has the same race for ``BUCKET_PERIOD``
     - minor
     - ``presetn`` reaches the reset of the bridge's core side through a
       two-flop synchronizer, bypassed in scan mode, so that reset starts
       just after a core edge and the path from it to every register write
       enable is timed. Release 1.0 keeps the race
     - Sign-off ``slack`` and ``crossings`` pass on the ECO layout, with the
       synchronizer inside the ``presetn`` reset crossing; the apb_alarm run
       (``presetn`` alone between alarm accesses) and reset_pclk pass in the ECO's
       bench and gate-level simulation (run r06). No simulation reaches the
       race itself, since the benches have no cell delays


Release 1.2 power plan
----------------------

The review took the requirements, the specification and the power plan, and
worked through the local gates' latches while the slice clock is stopped, at
power-up and across resets, the test enables in shift and capture, the
gating checks, the trunk and the slice's insertion and skew, hold behind the
gates and the plan's own figures. It read the RTL, the flow scripts and the
synthesized and routed netlists and reports of the gated slice as they stood
then. A unit testbench of its own ran the slice's RTL and its synthesized and
routed netlists side by side behind a regional gate (18,000 cycles a run at
3%, 30% and 90% load, resets in mid-traffic, bucket changes and 10,590
cycles with the slice clock stopped) and found no difference; with one gate's
enable forced to 1 it found 17,839. It found no lost or extra edge, no gate
closed in shift, and no gating check missed. It did not cover the top's flat
timing with the gated slice, shift-mode timing reports, the rebuilt top's
trunk, ATPG capture or timed simulation.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - PWR-1 The bank clock pins drift late after routing
     - In the routed gated slice the registers' mean is 1.391 ns at slow and
       banks 0 and 1 arrive at 1.504 and 1.503 ns (+0.113 and +0.111), over
       the 0.1 ns macro share. The tree stage checks them only with placement
       parasitics (+0.04 to +0.056), routing moves the registers 0.07 ns
       earlier, and the stage could only delay an early bank
     - serious
     - The tree stage aims the banks at the registers' mean less 0.07 ns and
       moves a late bank one tree level up; the finish stage fails when a
       routed bank lies more than 0.1 ns from the registers' mean
     - The finish stage of the rebuilt slice: banks within 0.099 ns of the
       routed registers' mean at slow. The trunk report of the rebuilt top:
       all 22 SRAM clock pins within 0.075 ns of the register target at
       sign-off's slow corner, the top aiming each slice 0.050 ns above its
       own registers (run r11)
   * - PWR-2 The gating check costs more than the plan says
     - The tree builder puts a buffer under almost every local gate (2,353 of
       the 2,364 gated flops), so a gate's clock pin is about 0.78 ns ahead
       of its registers, not 0.1 ns. On the plan's 0.17 ns of synthesis slack
       that would miss by about 0.5 ns
     - minor
     - The plan budgets the check as gate plus leaf buffer and quotes the
       routed slack
     - Sign-off ``slack`` at slow includes the gating checks; the worst gating
       slack of the slice was +0.87 ns at slow when reviewed. In the rebuilt slice the worst gating check has +1.05 ns of setup at slow and +0.34 ns of hold at fast (run r10)
   * - PWR-3 The estimate does not reach the target
     - 68.510 mW less the estimated 13 mW is 55.5 mW, over 54.8 mW, so the
       plan's "just inside" and its reason for leaving the top ungated did
       not follow from its own figures
     - minor
     - The plan's arithmetic is corrected, and the decision on the top rests
       on the measured figure
     - ``make check-power``: 50.079 mW at full load with the gated slice
       in the first trial, 49.940 mW with both levels rebuilt (run r10)
   * - PWR-4 The plan's counts do not add up
     - The gated groups listed sum to 2,354 bits against 2,364 (the queue's
       indices were left out), ungated registers are 851 not 855, the queue
       entries are a third of the flops not a quarter, the dispatcher's
       request registers are given as 430 and 284 bits, and the result port
       registers are gated though the plan says the ports stay ungated
     - minor
     - The figures are corrected, and the plan says that the result port
       registers are gated (their clock to output is unchanged)
     - Document only. Sign-off's port budgets time the gated port registers
   * - PWR-5 A local gate on ``scan_mode`` passes the clocks check
     - The plan says the regional gates take ``scan_mode`` (they take
       ``scan_en``), and the clocks check accepted either port. A local gate
       on ``scan_mode`` shifts correctly but is forced open in capture, where
       its registers would load every cycle
     - minor
     - The clocks check requires ``scan_en`` for every gate, and the plan is
       corrected
     - ``check-clocks``, which fails on the fault case
       ``clocks/local_gate_on_scan_mode.tcl``. Passes on both rebuilt layouts (run r10)


Release 1.3 speed plan
----------------------

The review took the requirements, the specification, the interface
specification and the speed plan, and worked the plan through concrete cases:
the oldest-hit select against release 1.2's loop for all 16 hit patterns at
each of the four current banks (an exhaustive check in Python, with and
without a lookup), bad-parity rows among hits, forwarding across the three
write stages, same-row inserts and lookups, a lookup in the cycle after the
sweep reads its row, a bucket change between launch and compare, each reset
alone, the first cycle after a regional gate opens, scan shift, hold at fast
on the new short paths, the budget sums at 7.5 ns and the power bound. It
recomputed every class from the terms of the baseline's class reports and read
the kit's SRAM views for the memory figures. It ran no flow, sign-off or
simulation. Cases that showed no fault: hits in several banks, bad parity,
forwarding, the same-row and sweep races, the resets, the gate opening, scan
shift, hold at fast, the skew shares and the crossings' bounds.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - SP-1 The memory reads do not close with the planned clock offsets
     - The statistics read has no cell or wire left: memory 6.930 + setup
       0.326 + uncertainty 0.225 + clock derate 0.092 = 7.573 ns, so the
       planned 0.05 ns early memory clock leaves -0.023 ns on all 96
       endpoints, and 0.073 ns of lead would only break even. The bank read
       closes only because the bank clocks already arrive 0.055 ns early. The
       plan's floor of 7.25 ns for a one-cycle read is in fact 7.52 to 7.57 ns
     - serious
     - The 96 statistics read registers are clocked after the register
       target by a buffer on each leaf net (+0.131 ns), and the read port
       clock pins, which the flow had padded to the target, are left up to
       0.09 ns early (-0.078 to -0.086 ns), inside the 0.1 ns share. Two
       buffer levels alone (+0.226 ns) met timing but took the skew over all
       core sinks to 0.755 ns. The floor in the plan is corrected
     - Top sign-off setup at slow: the memory read class is empty, worst
       path +0.110 ns; ``check-clocks`` core skew 0.676 ns against 0.7;
       trunk report SRAM offsets (run r15)
   * - SP-2 The one-hot select is defined only for a lookup that hits
     - Taken literally, a sweep of a live row in the retiring bank would
       report its loss with the bearer of another bank and clear nothing,
       and an insert of a new tag would write nothing. A lookup that misses
       would load ``result_bearer_q`` and ``row_timestamp_q`` with zero where
       release 1.2 loads the target row's fields
     - minor (the RTL falls back to the target)
     - The current bank is chosen whenever no older bank hits, hit or not,
       and every insert, sweep and missing lookup takes the target, so the
       choice also never waits for the OR of the hits
     - ``make check-rtl-equivalence``: the synthesized slice equals release
       1.2's RTL from reset (passes; reports not equivalent with the age
       order reversed). Bench runs window, duplicates, same_row and
       reset_core pass at 7.5 ns (run r13)
   * - SP-3 An early memory clock eases SRAM input hold
     - The plan said input hold grows where the memory clock moves early. At
       an SRAM input the hold slack is launch plus data less memory clock
       and hold, so an earlier memory clock raises it; acting on the sentence
       would add delay cells for nothing
     - minor
     - The sentence is removed and the SRAM hold margin stays. The memory
       clocks no longer move
     - Sign-off hold at fast in both modes: top +0.067 ns, slice +0.131 ns
       (run r15)
   * - SP-4 The reset budget and two class rows leave out terms
     - The slice's reset tree takes 3.332 ns with wires, recovery, skew and
       derate, not 2.94 ns, against 3.275 ns. The delay subtract row left out
       0.067 ns of wire and the slice output row 0.024 ns
     - minor
     - The budget and rows are corrected in the plan
     - Sign-off recovery at slow and removal at fast in the slice: +0.296
       and +0.136 ns after the repair at 7.5 ns, with no reset spine (run
       r15)
   * - SP-5 Three logic classes fall outside the resynthesis rule
     - The statistics update (30 cells, -0.048 ns), the tap A FIFO read
       (27 cells, -0.062 ns) and the flat FIFO class (0.393 ns of room at
       8.333 ns) meet neither condition of the plan's rule and had no
       estimate; the requirements name the forwarding loop as a critical
       path
     - minor
     - They were left to the same run at 7.5 ns, with a registered
       saturation flag beside ``w_data_q`` as the next fix for the update
       loop if it failed
     - Top and flat setup at slow: both classes empty, top worst path
       +0.110 ns, ``check-flat-timing`` passes (run r15)
   * - SP-6 The scan port budget and the slice's comments keep 8.333 ns
     - The top's constraints kept 2.08 ns (a quarter of 8.333 ns) on the
       core chains' scan ports, where the plan says 1.875 ns, and the slice's
       constraints derived their split from 8.08 ns
     - minor
     - 1.875 ns, and the written reasons derived from 7.275 ns
     - Sign-off ``sdc``: it failed on the top while the configuration kept
       2.08 ns against the constraints' 1.875 ns, and passes with both at
       1.875 ns (run r15)
   * - SP-7 Documents keep 8.333 ns figures that the grade changes
     - The interface specification divided the header interval by
       8.333 ns, gave ``core_clk`` as 120 MHz and 15 Mpps, and the reset
       bucket period as 1 ms: at 7.5 ns it is 0.9 ms, and a 1.9 ms delay that
       always matched at 120 MHz may be reported as a loss
     - minor
     - The interface specification, the specification and the integration
       notes give both grades, and the integration notes state the window in
       time at both
     - Document only. The bench's ``header_interval_cycles`` at 7.5 ns is
       8.00 (run r13)

Near-square derivative plan
---------------------------

The review took the requirements, the specification and the derivative's
floorplan plan, and worked the plan through concrete cases: the slice and top
outlines from the synthesized areas, the free height that the slice's
floorplan script leaves between the bank pairs at the new aspect, the place
of release 1.3.1's compare cells in its routed slice, the spine's rows against
the placed cells, the fence areas of the tap receivers, the power grid
script's channel straps with slices in two rows, the trunk script's lanes, the
channel width after snapping, the pin positions of ``busy`` and the pin room
on every edge. It read release 1.3.1's build and the flow scripts and ran no
flow, sign-off or simulation. Cases that showed no fault: the outlines and die
goals, branch latencies and skew with each lane at its own slice, pin room,
the mirrored copies' pins and bank orientations, the spine runs, the
statistics loop and read, the record port, scan hops, power and IR drop.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SQ-1 The four-bank compare loses its band
     - In release 1.3.1's routed slice 606 of the 1,055 compare cells sit in
       the band between the bank pairs. At the plan's aspect of 0.80 the
       floorplan script splits 92 um of free height into a 53 um south band
       and a 34 um middle band, less than the two 20 um halos, so the
       compare moves east of the banks and its longest input grows to at
       least 1,080 um against 871 um
     - serious
     - The derivative's slice gives all its free height to the middle band
       (``south_share`` 0), since its pins run only along the logic column
     - The slice's sign-off setup at slow and the compare's inputs in the
       routed slice (run r18)
   * - SQ-2 The spine is fuller than 52% shows, and the receiver fences do
       not fit
     - The 52% counts the west strip and the channel, which hold almost no
       cells, and rows stop 20 um from both slice rows. On the spine's free
       rows the placed cells come to 64% against release 1.3.1's 56%. Each
       receiver fence in the plan's 620 um west part would be 72 to 81% full
     - serious
     - The spine is sized for the placed cells at release 1.3.1's spine
       density as well as for the utilization target: 688 um, die 9.10 mm2.
       The fences were built at 0.65 and overflowed global routing east of
       them (526%), so the receivers are left free and the west strip is
       closed to the global placer
     - Global routing without overflow and the tap insertion in the trunk
       report (run r18)
   * - SQ-3 The grid script takes two slices of one column for a channel
     - Sorted by their west edge, the four slices give two pairs with equal
       edges, and the channel straps land in mid-column at about 822 and
       2,298 um, stubs across the spine
     - minor
     - Each column counts once. The first chip's top is unchanged by it (its
       GDS is equal to release 1.3.1's)
     - One strap pair in the channel in the derivative's DEF, and sign-off's
       DRC and IR drop (run r18)
   * - SQ-4 Every slice lane runs under the north row
     - The trunk script took the lane from the first slice, so the south
       row's branches would end 616 um from their clock pins and set the
       target near 4.47 ns
     - minor
     - A lane runs 12 um outside its own slice's pin edge, below an R0 slice
       and above a mirrored one
     - Branch lengths in the tree log and insertion in the trunk report
       (run r18)
   * - SQ-5 The plan's channel is 40.32 um
     - 40.32 um breaks the 40 um rule. The script snaps the channel down to
       39.84 um, as in release 1.3.1
     - minor
     - The plan gives 39.84 um
     - The floorplan check of the derivative top (channels 39.8 um)
   * - SQ-6 ``busy`` can stand 0.6 mm farther than counted
     - Left to the pin placer, ``busy`` landed at 66% of the pin edge in
       release 1.3.1. On ``u_slice_1`` the path to its enable register
       would then be 4.5 to 4.7 mm, not 4.1 mm
     - minor
     - ``busy``, ``req_credit`` and ``core_rst_n`` stand beside the clock pin
       at the west end of the slice's pin stretch
     - Pin positions in the slice's DEF and top sign-off setup at slow
       (run r18)

Release 1.5 front end and bridge
--------------------------------

Four defects of the top's front end and register bridge were found against
the interface specification, each with a failing case, and mended in the RTL
(FE-1 to FE-4). The change was then reviewed as the plan was: the review took
the specification and the RTL change and worked through the dispatcher's
ready and enable lookup, throughput and latency, the signature unit's data
path, ``STATS_CMD`` under ``presetn``, tap resets of every width and phase on
both sides of the FIFO, X propagation and scan. It simulated a unit bench of
both signature units and the dispatcher against a FIFO model (random credit
stalls, enable changes and one-beat mixes, 800,000 cycles, with the old ready
put back as a check that it fails), a sweep of short tap resets, the twelve
bench runs and the four-state reset bench, and reasoned the rest edge by edge.
It found FE-6 and FE-7. FE-5 was found while FE-4 was mended. Areas without a
fault: throughput and latency, the enable lookup with held inserts, the
signature data path, ``STATS_CMD`` under ``presetn`` at every state of the
handshake, the core side of a tap reset at two and at three core edges, a
core reset together with a tap reset, X propagation.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 25 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FE-1 A one-beat ingress header takes the previous header's enable
     - Bearer 10 enabled, 300 disabled. An 8-beat insert of bearer 10, then a
       one-beat insert of bearer 300: the second is inserted, since its
       bearer and result load at one edge and the enable registered a cycle
       ahead is still the first header's. The other way round a one-beat
       insert of an enabled bearer is dropped
     - serious
     - The enable is looked up a cycle ahead for the header whose last beat
       is read at that edge, its bearer taken from the FIFO head for a
       one-beat header, or else for the pending insert
     - ``signature`` (one-beat inserts after 8-beat inserts of the other
       state, both ways): fails on 949c7f8 with wrong records and bearer
       statistics, passes from b7299ac (run r20)
   * - FE-2 A one-beat header behind a blocked result is lost
     - An insert and an 8-beat lookup for one slice are presented together,
       so the lookup is held. Ready was still high in that cycle, so a
       one-beat lookup finished at the same edge, was neither taken nor held,
       and vanished: no count, no record, its entry later swept as a loss
     - serious
     - Ready means that nothing is pending at the next edge, so it is low in
       the cycle in which a result is blocked. The image and CRC input are
       selected by the head's first flag, so the ready only enables registers
     - ``credits`` (four one-beat lookups behind held lookups, one per
       slice): fails on 949c7f8, passes from b7299ac (run r20)
   * - FE-3 A cut ``STATS_CMD`` write reads as done without running
     - A clear all with shift 1 written during the initial clear, or a
       snapshot written behind a snapshot of another bearer, cut by
       ``presetn`` before the pipeline takes it: ``STATS_CMD`` reads the new
       command, ``STATS_SHIFT`` stays 0 or the holding registers keep the
       other bearer's words
     - serious
     - The command runs from the held write data, and ``STATS_CMD`` loads at
       the edge where the pipeline takes it
     - ``reset_pclk`` (cuts every 20 pclk cycles during the clear, and every
       1 ns over the snapshot's window, judged by the read-back): fails on
       949c7f8, passes from ffb0d81 (run r20)
   * - FE-4 A tap reset clears core registers between core edges
     - At full load a tap reset falls just before a core edge in a cycle in
       which the dispatcher takes that tap's request. It clears the signature
       unit and FIFO read side at once, so the dispatcher's credit count and
       request register, cleared only by the core reset, can disagree on
       whether the request was taken: a credit is lost for good, or the count
       mixes the bits of 24 and 23
     - serious
     - The tap reset is caught by a reset synchronizer and then passes a
       two-flop synchronizer, so the core side is cleared just after a core
       edge. The FIFO entries lose their reset, so that no entry changes
       under the core side before it is reset
     - ``reset_taps`` (a reset in the dispatch cycle of each tap, then every
       slice's credits measured): passes from 6f9e3ab. A zero-delay
       simulation cannot show the race, and this run passes on 949c7f8 too.
       Sign-off's crossings check with the reset entry's reason (run r20)
   * - FE-5 A tap reset steps its Gray drop count straight to 0
     - The core's synchronizer can sample a mix of the old count and 0, so a
       ``TAP_x_DROP`` read in that cycle returns neither
     - minor
     - The core side of the count is cleared with the tap's FIFO read side,
       so a read returns the count before the reset or 0
     - None in simulation, for the reason of FE-4. The reset entry's reason
       at sign-off (run r20)
   * - FE-6 A short tap reset can refuse one more header
     - A 1 ns tap reset just after a core edge. The tap side is out of reset
       at the second tap edge and samples the core's read pointer before the
       core side has cleared it (its second core edge), reads 26 entries used
       and refuses the header after the discarded one. 5 of 63 cases of
       width and phase at each core period, widths 0.2 to 1.8 ns
     - minor
     - None. The interface specification states it (a reset under 4 tap
       cycles). Clearing the tap side's read-pointer synchronizer with the
       core side's reset removes it in simulation, but asserts a core-domain
       reset into tap registers at any instant of the tap cycle, the hazard
       that FE-4 removes, with 0.6 ns of margin at 8.333 ns
     - The review's width and phase sweep. The bench holds its added tap
       resets for at least 4 tap cycles
   * - FE-7 A cut write that repeats the last command cannot be read back
     - ``STATS_CMD`` reads 0x1005 after a snapshot and clear of bearer 5. The
       same write again, cut by ``presetn``, reads 0x1005 whether it ran or
       not, so a retry can repeat a snapshot and clear
     - minor
     - The interface specification says that software which must know writes
       a different command between two equal ones
     - Document only. ``reset_pclk`` writes a snapshot of an idle bearer
       before each cut command
