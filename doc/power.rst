Azores-PCR power plan
=====================

Release 1.2 lowers the standard-cell power of the chip at the sustained
workload by at least 20%, from 68.510 mW in release 1.1 (run r06, ``make
checks``) to at most 54.8 mW, at the same scope and corner: the routed
netlists of the top and all four slice copies, with extracted parasitics, at
the typical corner, over the load window of the testbench's ``workload`` run.
The function stays that of release 1.1, every target of the specification
stays as it is, and the locked testbench holds the function.

We measured where the power goes before any change, chose the methods that
the figures support, and estimated each one from the baseline. This note is
the plan as it stood before the RTL and the flow changed, with the results
added at the end.

Baseline
--------

The baseline is the release 1.1 layout (the routed slice of release 1.0 and
the ECO top of commit cd7d7a2) under its own testbench's ``workload`` run,
load window 17,268 to 50,850 ns (4,030 core cycles), as ``make check-power``
measures it. ``scripts/power_groups.py`` then splits the power of every leaf
cell by kind, by unit, by regional gate and by register group, and reads the
clock and data activity of every register from the same simulation dump.

The router's own groups, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Sequential
     - 31.939
     - 1.276
     - 0.014
     - 33.229
   * - Combinational
     - 1.570
     - 5.516
     - 0.011
     - 7.098
   * - Clock
     - 14.178
     - 14.004
     - 0.002
     - 28.184
   * - Memories (not counted)
     - 0.935
     - 0.007
     - 0.007
     - 0.950
   * - Standard cells
     - 47.687
     - 20.796
     - 0.028
     - 68.510

Sign-off's own power figures of the release 1.1 runs (run r07, slow corner,
its own activity), in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcr_slice``
     - ``pcr_top`` (ECO layout)
   * - ``power_mw``
     - 11.616
     - 93.680
   * - internal
     - 9.408
     - 36.170
   * - switching
     - 2.202
     - 11.035
   * - leakage
     - 0.006
     - 0.012
   * - clock
     - 3.222
     - 14.178
   * - sequential
     - 7.864
     - 27.301
   * - combinational
     - 0.437
     - 5.215
   * - macro
     - 0.094
     - 46.986 (the four slices and the stats SRAMs)

By level and kind, from ``scripts/power_groups.py`` (load window, mW; idle in
the last column). The clock tree is every buffer, inverter and delay cell on a
clock net, traced from the four clock ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Sequential
     - Clock gates
     - Clock tree
     - Combinational
     - Total
     - Idle
   * - Top
     - 15.352
     - 0.156
     - 14.205
     - 5.229
     - 34.943
     - 2.828
   * - Slices (4)
     - 17.877
     - 0
     - 13.822
     - 1.868
     - 33.567
     - 0.186
   * - Chip
     - 33.229
     - 0.156
     - 28.028
     - 7.098
     - 68.510
     - 3.014

By regional gate. Open duty is the gated clock's rising edges per core clock
edge in the window. A slice region holds its slice copy and the top's clock
buffers between the gate and the slice's clock port.

.. list-table::
   :header-rows: 1

   * - Region
     - Open duty
     - Registers
     - mW
   * - stats (statistics, record, registers)
     - 1.00
     - 2,875
     - 16.161
   * - slice 3
     - 0.54
     - 3,215
     - 9.261
   * - slice 2
     - 0.54
     - 3,215
     - 9.092
   * - slice 0
     - 0.48
     - 3,215
     - 7.997
   * - slice 1
     - 0.47
     - 3,215
     - 7.808
   * - front end
     - 1.00
     - 742
     - 7.565
   * - tap_b (own clock)
     - 
     - 2,090
     - 4.923
   * - tap_a (own clock)
     - 
     - 2,090
     - 4.546
   * - ungated core (clock control, trunk)
     - 
     - 107
     - 1.079
   * - pclk (own clock)
     - 
     - 94
     - 0.076

By unit, the largest (mW; slice units for all four copies):

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - mW
   * - slice
     - clock tree
     - 
     - 13.822
   * - slice
     - ``u_queue``
     - 6,972
     - 9.196
   * - top
     - clock tree, stats branch
     - 
     - 8.043
   * - slice
     - ``u_match``
     - 3,196
     - 5.615
   * - top
     - ``u_stats``
     - 1,409
     - 4.204
   * - top
     - ``u_regs``
     - 1,405
     - 3.710
   * - top
     - ``u_tap_rx_b``, ``u_tap_rx_a``
     - 4,200
     - 6.652
   * - top
     - clock trees of tap_a, tap_b, front-end branch
     - 
     - 4.894
   * - slice
     - ``u_scheduler``
     - 1,240
     - 2.204
   * - top
     - ``u_dispatch``
     - 468
     - 1.879
   * - top
     - ``u_signature_a``, ``u_signature_b``
     - 254
     - 3.609
   * - slice
     - ``u_results``
     - 896
     - 1.721

Register groups, the largest by power. Clock run is the rising edges at the
flops' clock pins per cycle of their clock, and change the share of those
cycles in which Q changed. The change is a lower bound of the load duty: in
these netlists an enable is folded into each register's data logic and is no
net of its own, so the load duty of a gated group is read at its gate once the
gates exist (results below).

.. list-table::
   :header-rows: 1

   * - Group
     - Bits (copies)
     - mW
     - Clock run
     - Change
   * - slice ``u_queue.entry_q``
     - 1,728 (4)
     - 8.983
     - 0.51
     - 0.0001
   * - top ``u_stats.u_merge.entry_q``
     - 672
     - 1.732
     - 1.00
     - 0.0000
   * - slice ``u_match.read_data_q``
     - 256 (4)
     - 1.449
     - 0.51
     - 0.013
   * - slice ``u_scheduler.bank_wdata``
     - 256 (4)
     - 1.386
     - 0.51
     - 0.012
   * - top ``u_tap_rx_a.g_entry.data_q`` (entry gates)
     - 1,024
     - 1.385
     - 0.042 (tap_a)
     - 0.47
   * - top ``u_regs.bearer_enable_q``
     - 512
     - 1.354
     - 1.00
     - 0.0000
   * - slice ``u_results.entry_q``
     - 168 (4)
     - 0.876
     - 0.51
     - 0.0000
   * - top ``u_dispatch.req_q``
     - 284
     - 0.861
     - 1.00
     - 0.021
   * - slice ``u_match`` operation registers (``d_op_q``, ``r_op_q``, ``p_op_q``)
     - 225 (4)
     - 1.356
     - 0.51
     - 0.040
   * - slice ``u_match`` write data (three stages)
     - 192 (4)
     - 1.268
     - 0.51
     - 0.079
   * - top ``u_stats`` write data and read pipeline (``w*_data_q``, ``p2_read_q``)
     - 384
     - 1.105
     - 1.00
     - 0.011 to 0.041
   * - slice ``u_scheduler.bank_addr``
     - 36 (4)
     - 0.258
     - 0.51
     - 0.041
   * - slice ``u_sweep.occupancy_q``
     - 40 (4)
     - 0.219
     - 0.51
     - 0.006
   * - all other groups (296)
     - 
     - 9.218
     - 
     - 

Two things stand out. The slice's clock runs in about half the core cycles
at full load, and in those cycles almost none of its enable registers load:
the request queue is bypassed whenever the scheduler is free, so its 1,728
entry bits per slice, a third of the chip's flops, change once in ten
thousand cycles while drawing 13% of the power. And the clock tree below the
gates is the largest single item, because every register clock pin hangs on
a leaf of it whether or not the register loads.

Methods
-------

Local clock gates on register enables (taken)
    Every register of the slice that loads under an enable gets its clock
    from a scan-enabled latch gate (``sg13g2_slgcp_1``), which synthesis
    infers from the RTL's enables, at most eight registers a gate, the cell's
    fanout limit. No RTL changes, so the function is the RTL's by
    construction, and the equivalence check proves each netlist against the
    RTL from reset. A trial synthesis of the release 1.1 slice gates 2,364 of
    its 3,215 register bits with 308 gates: the queue entries (1,728 bits,
    216 gates, one enable per entry) and the queue's indices (10 bits), the
    bank write data and addresses of the scheduler (292 bits), the result
    buffer entries and the result port registers (210 bits), the match
    pipeline's operation register (75 bits) and the sweep's occupancy
    counters and row count (49 bits). The other 851 registers load on every
    cycle that the slice clock runs: the bank read data at the macro pins,
    the compare pipeline, the request port registers and the scheduler's
    state. The result port registers load only on a send, and their clock to
    output is that of the other port registers.

    Estimate. The gated groups' flops draw 12.4 mW in the baseline (the
    queue entries 8.98, the scheduler's write data and addresses 1.64, the
    result buffer 1.05, the operation register 0.44, the sweep 0.26), and
    change in at most 4% of the cycles in which their clock runs. With their
    clock pins idle except on a load, we expect about 85% of that, 10.5 mW,
    to go. The slice tree then reaches about 1,160 clock pins (855 ungated
    registers, 308 gates, 4 banks) in place of 3,219, so its lowest level
    shrinks by about two thirds: about 5 mW of its 13.8 mW. The 1,232 gates
    add their own clock pin power, about 2.5 mW. Net saving about 13 mW, to
    about 55.5 mW: 0.7 mW over the target on the estimate alone, so the
    decision on the other methods waits for the measured figure.

    Test enable. Synthesis ties the test enable of the gates that it infers
    low. The scan swap after the floorplan connects every gate whose test
    enable sits on a tie cell to ``scan_en``, so in shift every gate is open
    and every flop of a chain is clocked. The RTL's own gates keep their test
    enables (``scan_en`` for the regional gates too). The scan shift
    simulation through every chain runs on the routed netlists, and the
    clocks check fails where a gate's test enable does not come from
    ``scan_en``; ``scan_mode`` would also force a gate open in capture.

    Clock-gating check. The gate's enable is the register's own load
    condition, launched in the slice by registers that sit beside the gate's
    registers (the queue's write pointer and request registers for the
    entries). The latch gate is timed as a clock-gating check against the
    gate's own clock pin, at the slow corner with the 5% derates and the
    setup uncertainty, by the flow and by sign-off. The tree builder puts a
    buffer under almost every gate, so a gate's clock arrives a leaf buffer
    and the gate's own delay ahead of its registers, 0.6 to 0.8 ns at slow,
    and the check loses that much of the enable's period. Synthesis
    estimated every enable with 0.17 ns to spare against a clock at the
    registers, which is not enough on its own; the routed slice is the
    figure that counts (results below).

    Trunk balance. The local gates are inside the slice and take the place of
    a leaf buffer: the tree builder of the slice reaches their clock pins and
    the ungated registers, and balances the branches behind the gates against
    the rest, so every register of the slice lands at one target inside the
    slice's 0.35 ns share. That target moves later by about a gate's delay,
    0.2 to 0.3 ns at slow, so the slice's insertion budget goes from 1.5 to
    1.7 ns. The slice's timing view gives its insertion to the top, and the
    top's trunk subtracts it from the slice branches as it does now. With
    release 1.1's latest core sink at 4.41 ns, the chip's insertion should
    come to about 4.7 ns, under the 5.1 ns limit, and the skew over all core
    sinks stays within its 0.7 ns if the slice keeps its share. The bank
    clock pins stay at the slice's register target (within 0.1 ns), which the
    slice's tree stage checks.

Gates on the top's enable registers (not taken)
    Synthesis infers no gate at the top, since every core register there is
    already behind one of the RTL's regional gates, which it does not gate
    behind (it counts 836 enable bits as late or untimed and gates none).
    Gates there would be wrapper instances in the RTL, with the statistics
    merge entries (672 bits), the bearer enables (512) and the dispatcher's
    request registers (284) as the largest groups. These three draw 3.95 mW
    in the baseline, so gating them could save about 3 mW, with new RTL, new
    enables across the spine and new review items. Measured, the slice's
    gates alone reach the target with 4.9 mW to spare (results below), so
    these stay for a later release.

SRAM enables held off (not taken)
    The memories draw 0.95 mW at full load, and none of it counts in the
    standard-cell figure. The banks are already enabled only for an access.

Operand isolation (not taken)
    All combinational logic draws 7.1 mW, most of it in the switching of
    nets that carry data the registers then take. No single compare or adder
    stands out in the baseline.

Downsizing at positive slack (not taken)
    Leakage is 0.028 mW of 68.5 mW at the typical corner. Smaller drivers
    would save little internal power, at a cost in slew and hold margin.

Idle over full
    Gating lowers the full-load power more than the idle power, which is
    mostly the trunk and the always-on clock control. The ratio rises from
    4.4% to about 6%, under the 15% limit.

Review
------

The plan was reviewed before the flow changes landed. The review found five
faults (PWR-1 to PWR-5, the fourth table of ``doc/design_review.rst``): the
bank clock pins drifting late after routing, the gating check's cost, the
estimate's arithmetic, several counts, and a test enable on ``scan_mode``
that the clocks check let pass. The figures above are corrected, and each
finding has its fix and its check.

Results
-------

Both levels were rebuilt from the RTL with the local gates (runs r10 and r11,
``make check-power`` and ``make power-groups`` on the routed layouts). The
standard-cell power at full load fell from 68.510 mW to 49.950 mW, 27.1%
below release 1.1 and 4.8 mW inside the target (release layouts, run r11).
Idle power rose from 3.014 to 3.083 mW, because the rebuilt top's trunk and tap trees draw a little more,
so idle over full is 6.2% (limit 15%).

.. list-table::
   :header-rows: 1

   * - Figure (mW, full load)
     - Release 1.1
     - Release 1.2
   * - Sequential
     - 33.229
     - 21.480
   * - Clock gates
     - 0.156
     - 1.329
   * - Clock tree
     - 28.028
     - 19.721
   * - Combinational
     - 7.098
     - 7.421
   * - Standard cells, top
     - 34.943
     - 33.387
   * - Standard cells, four slices
     - 33.567
     - 16.564
   * - Standard cells, chip
     - 68.510
     - 49.950
   * - Sign-off's ``power_mw``, ``pcr_slice``
     - 11.616
     - 5.074 (goal 7.1)
   * - Sign-off's ``power_mw``, ``pcr_top``
     - 93.680
     - 65.921 (goal 75.6)

The saving came where the plan put it, and more of it. The gated groups, with
the load duty that their gates show (open edges per slice clock edge):

.. list-table::
   :header-rows: 1

   * - Group (four slices)
     - Gates
     - Open duty
     - Release 1.1 mW
     - Release 1.2 mW
   * - ``u_queue.entry_q``
     - 216 a slice
     - 0.0001
     - 8.983
     - 0.370
   * - ``u_scheduler.bank_wdata``
     - 32
     - 0.031
     - 1.386
     - 0.178
   * - ``u_results.entry_q``
     - 24
     - 0.0000
     - 0.876
     - 0.168

The slice's clock tree fell from 13.82 to 6.98 mW, more than the 5 mW
estimated, because the tree builder put most gates on leaves of their own
and the buffers below the gates run only when the gates open. The 1,232
gates draw 1.17 mW, under the 2.5 mW estimated. The top's own figures moved
by the rebuilt trunk alone.

Timing and clocks of the rebuilt layouts (flow and own checks at sign-off's
corners; sign-off's figures are in the release record):

- Slice: insertion 1.304 to 1.633 ns at slow (budget 1.7 ns), skew 0.329 ns
  (share 0.35 ns); the bank clock pins within 0.099 ns of the routed
  registers' mean.
- Chip: core insertion at most 4.618 ns (limit 5.1 ns), skew 0.578 ns over
  all core sinks (limit 0.7 ns). All 22 SRAM clock pins lie within 0.075 ns
  of the top's register target (share 0.1 ns), so the SRAM share that release
  1.0 and 1.1 missed is met.
- The clock-gating checks of the slice's 308 gates have at least +1.05 ns of
  setup at slow and +0.34 ns of hold at fast.
