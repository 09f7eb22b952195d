Azores-PCR integration notes
============================

``pcr_top`` is handed to chip integration as a hard block of 4,620.96 x
1,988.28 um. It holds four copies of the ``pcr_slice`` partition and 19 SRAMs,
has 448 signal pins, and takes ``VDD`` and ``VSS`` on horizontal TopMetal2
straps across the whole block. Its own signals are routed on Metal2 to
TopMetal1, and its abstract obstructs every layer from Metal1 to TopMetal2 over
the whole outline, so no chip-level signal crosses it. Release 1.1 is the
block to integrate. It is release 1.0 with the delay alarm added by an ECO on
the routed top, and has the same outline, pins, pin order, supplies, clocks and
slices. Both releases are signed off, and the open items are listed at the end.

Pins
----

The tap pins are on the west edge, the record pins on the east edge, and the
APB pins on the north edge, in the two channels beside ``u_slice_1``. The core
clock enters at the southwest corner and should be driven from the PLL there.
The table is printed by ``scripts/pin_table.py views/pcr_top.lef pcr_top``.
Positions are the pin centres along the edge, x from the west edge on the south
and north edges and y from the south edge on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 28 20

   * - Edge
     - Pins
     - Count
     - Position (um)
     - Layers
   * - south
     - ``scan_en``
     - 1
     - 54.72
     - Metal2
   * - south
     - ``core_rst_n``
     - 1
     - 199.68
     - Metal4
   * - south
     - ``scan_mode``
     - 1
     - 199.68
     - Metal2
   * - south
     - ``scan_in[9:0]``
     - 10
     - 220.80 to 2,309.76
     - Metal2, Metal4
   * - south
     - ``scan_out[9:0]``
     - 10
     - 437.76 to 2,307.84
     - Metal2, Metal4
   * - west
     - ``core_clk``
     - 1
     - 17.64
     - Metal3
   * - west
     - ``tap_b_tuser[56:0]``
     - 57
     - 27.72 to 379.68
     - Metal3
   * - west
     - ``tap_b_tdata[63:0]``
     - 64
     - 34.44 to 335.16
     - Metal3
   * - west
     - ``tap_a_tdata[63:0]``
     - 64
     - 39.48 to 332.64
     - Metal3
   * - west
     - ``tap_a_tkeep[7:0]``
     - 8
     - 52.08 to 328.44
     - Metal3
   * - west
     - ``tap_b_tkeep[7:0]``
     - 8
     - 79.80 to 210.84
     - Metal3
   * - west
     - ``tap_b_tlast``
     - 1
     - 169.68
     - Metal3
   * - west
     - ``tap_a_rst_n``
     - 1
     - 190.68
     - Metal3
   * - west
     - ``tap_a_tlast``
     - 1
     - 197.40
     - Metal3
   * - west
     - ``tap_a_clk``
     - 1
     - 198.24
     - Metal3
   * - west
     - ``tap_a_tuser[56:0]``
     - 57
     - 204.12 to 430.08
     - Metal3
   * - west
     - ``scan_out[11:10]``
     - 2
     - 223.44 to 226.80
     - Metal3
   * - west
     - ``tap_a_tvalid``
     - 1
     - 225.12
     - Metal3
   * - west
     - ``tap_b_tvalid``
     - 1
     - 359.52
     - Metal3
   * - west
     - ``tap_b_clk``
     - 1
     - 360.36
     - Metal3
   * - west
     - ``tap_b_rst_n``
     - 1
     - 390.60
     - Metal3
   * - west
     - ``scan_in[11:10]``
     - 2
     - 430.92 to 431.76
     - Metal3
   * - north
     - ``apb_paddr[15:0]``
     - 16
     - 1,129.92 to 1,167.36
     - Metal2, Metal4
   * - north
     - ``presetn``
     - 1
     - 1,148.16
     - Metal4
   * - north
     - ``apb_pwdata[31:0]``
     - 32
     - 1,149.12 to 1,164.48
     - Metal2, Metal4
   * - north
     - ``pclk``
     - 1
     - 1,158.72
     - Metal2
   * - north
     - ``apb_pwrite``
     - 1
     - 1,167.36
     - Metal4
   * - north
     - ``apb_penable``
     - 1
     - 1,168.32
     - Metal2
   * - north
     - ``apb_psel``
     - 1
     - 1,168.32
     - Metal4
   * - north
     - ``apb_pready``
     - 1
     - 2,291.52
     - Metal4
   * - north
     - ``apb_pslverr``
     - 1
     - 2,291.52
     - Metal2
   * - north
     - ``scan_in[12]``
     - 1
     - 2,292.48
     - Metal2
   * - north
     - ``scan_out[12]``
     - 1
     - 2,292.48
     - Metal4
   * - north
     - ``apb_prdata[31:0]``
     - 32
     - 2,293.44 to 2,329.92
     - Metal2, Metal4
   * - east
     - ``rec_tdata[63:0]``
     - 64
     - 220.08 to 345.24
     - Metal3
   * - east
     - ``rec_tvalid``
     - 1
     - 340.20
     - Metal3

Every input is timed as driven by an ``sg13g2_buf_4`` and every output with
20 fF of load. The chip must meet these port budgets, counted from the mean
clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Pins
     - Clock
     - Budget outside the block
   * - ``tap_a_t*``, ``tap_b_t*``
     - its tap clock
     - inputs valid 0.4 to 2.9 ns after the clock edge
   * - ``rec_tvalid``, ``rec_tdata``
     - ``core``
     - outputs sampled 4.2 ns before the next edge
   * - APB inputs and outputs
     - ``pclk``
     - 8 ns each way
   * - ``scan_in``, ``scan_out``, functional mode
     - the chain's clock
     - a quarter period (2.08, 1.6 and 5.0 ns), since the paths exist
   * - resets
     - none
     - asynchronous, bounded by one period of the fastest clock that reads them

Clocks
------

All four clocks are unrelated. The block has no PLL or divider of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Period (ns)
     - Source
   * - ``core_clk``
     - 8.333
     - PLL beside the southwest corner
   * - ``tap_a_clk``
     - 6.399
     - ingress MAC receive clock (156.25 MHz + 100 ppm)
   * - ``tap_b_clk``
     - 6.399
     - egress MAC receive clock
   * - ``pclk``
     - 20
     - system APB clock

The insertion from each clock pin to the block's registers is given below,
earliest to latest, as each level's timing model holds it for a sharp edge at
the pin. The chip's clock tree must balance its own sinks against these
figures. Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and
-40 C.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Clock pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``pcr_top`` ``core_clk``
     - 3.95 to 4.20
     - 2.52 to 2.69
     - 1.73 to 1.86
   * - ``pcr_top`` ``tap_a_clk``
     - 1.75 to 1.90
     - 1.12 to 1.21
     - 0.76 to 0.83
   * - ``pcr_top`` ``tap_b_clk``
     - 1.78 to 1.94
     - 1.14 to 1.23
     - 0.77 to 0.84
   * - ``pcr_top`` ``pclk``
     - 1.72 to 1.77
     - 1.12 to 1.16
     - 0.76 to 0.81
   * - ``pcr_slice`` ``core_clk``
     - 1.03 to 1.19
     - 0.66 to 0.78
     - 0.45 to 0.56

Inside the top the core clock reaches each slice's clock port 2.80 to 3.20 ns
after ``core_clk`` at slow (1.23 to 1.38 ns at fast), early by the slice's own
insertion, so that the slice registers land near the top's register target of
4.06 ns (1.77 ns at fast). On the routed layout the core insertion is at most
4.41 ns against the limit of 5.1 ns, and the skew over all core sinks, slice
registers included, is 0.60 ns with the early and late derates against the
limit of 0.7 ns. The tap trees reach at most 2.19 ns (skew 0.35 ns) and
2.08 ns (skew 0.34 ns) against 2.7 and 0.5 ns. The 22 clock pins of the 19
SRAMs, timed flat with the slices, lie within 0.19 ns of the top's register
target at slow and within 0.105 ns at fast, so they miss the budget of 0.1 ns
as it is written. Banks 0 and 1 of ``u_slice_0`` are 0.19 ns late at slow,
which is 0.086 ns inside the slice against its registers plus 0.11 ns for
slice 0's branch against the top's registers, and banks 0 and 1 of
``u_slice_1`` and ``u_slice_3`` are 0.10 to 0.11 ns late. The 0.1 ns macro
share therefore holds per slice but not against the top's registers. The
trunk report (``make trunk-report``) lists every figure by gate, port and SRAM
clock pin.

Spine ports between the levels
------------------------------

Every slice port is a single-cycle core path along the spine. Of the 8.08 ns
left after the setup uncertainty, the top gets 6.0 ns and the slice 2.08 ns.
The top needs about 0.5 ns of clock to output, 1.0 ns for up to 4.5 mm of
repeated wire with derate, and up to 0.7 ns of skew between its branch and the
slice. The slice needs its port buffer, up to 0.3 mm to the boundary flop and
setup. Hold takes no credit for the top's wire, so the boundary flops keep
their margin against the skew between the levels.

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - Slice ports
     - Top (ns)
     - Slice (ns)
     - Hold (ns)
   * - requests, credits, bucket, results, events, ``busy``
     - 6.0
     - 2.08
     - 0
   * - ``core_rst_n`` (released by the top's synchronizer)
     - 4.0
     - 4.08
     - 0
   * - ``scan_in``, ``scan_out``
     - 6.0
     - 2.08
     - 0

The reset is given more of the cycle inside the slice, because it fans out to
every flop there through about five buffer levels.

Resets and scan
---------------

``core_rst_n``, ``tap_a_rst_n``, ``tap_b_rst_n`` and ``presetn`` are active
low, asserted asynchronously and released through a two-flop synchronizer in
each domain that reads them. Each can be asserted alone. The slices receive the
core reset already synchronized.

Thirteen mux-D scan chains run from ``scan_in[12:0]`` to ``scan_out[12:0]``,
one clock domain a chain:

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - Chain
     - Clock
     - Where
     - Length (flops)
   * - 0 to 7
     - ``core_clk``
     - slice s, its chain c at index 2s + c
     - 1,607 (c = 0), 1,608 (c = 1)
   * - 8, 9
     - ``core_clk``
     - spine
     - 1,811 each
   * - 10
     - ``tap_a_clk``
     - west end
     - 2,090
   * - 11
     - ``tap_b_clk``
     - west end
     - 2,090
   * - 12
     - ``pclk``
     - spine middle
     - 94

The top passes chains 0 to 7 straight to the slices' own scan ports. In
functional operation ``scan_en`` and ``scan_mode`` must be held at 0. In shift
mode both are held at 1 and every clock runs at 40 ns. ``scan_en`` then opens
every clock gate through its test enable and selects the scan input of every
flop, and ``scan_mode`` bypasses the reset synchronizers. The tester launches
and samples scan data a quarter period (10 ns) from its clock edge. The
longest chain loads in about 84 us. The flow writes the chain order into
``build/pcr_top/place/scan_chains.txt`` and
``build/pcr_slice/place/scan_chains.txt``.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps 2.2 um wide at a 75.6 um
pitch over the whole block. Each slice carries its own grid up to vertical
TopMetal1 supply pins (14 ``VDD`` and 15 ``VSS`` straps from its south to its
north end), which the top joins from TopMetal2.

Static IR drop is budgeted at 3% of the supply per rail for the block, 1.5%
inside the top and 1.5% inside each slice, since the drops of the two levels
add. The last sign-off run measured 0.124% in the top and 0.034% in the
slice. The chip grid's own drop up to the TopMetal2 straps is outside this
budget.

Regional clock gates
--------------------

Six latch-based gates (``sg13g2_slgcp_1``) sit in a column beside the core
clock pin: one for each slice, one for the statistics, record and registers,
and one for the front end. Every core sink except the clock control block sits
behind exactly one of them, so in idle only the trunk root and the clock
control block toggle. Each enable register sits on the ungated trunk at the
common target latency beside its gate, loads at the edge that loads the first
request for its region, and the gate passes the next edge. The path from the
enable register to the gate therefore loses the gate-to-sink latency of its
cycle. Figures are from the trunk report of the routed top, setup at slow and
hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 17 17

   * - Gate
     - Enable register
     - Gate output, slow (ns)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - front end
     - ``u_clkctl.fe_enable_q``
     - 0.40 to 0.44
     - 3.18
     - 1.86
   * - slice 0
     - ``u_clkctl.slice_enable_q[0]``
     - 0.39 to 0.44
     - 2.91
     - 1.93
   * - slice 1
     - ``u_clkctl.slice_enable_q[1]``
     - 0.40 to 0.44
     - 2.88
     - 1.94
   * - slice 2
     - ``u_clkctl.slice_enable_q[2]``
     - 0.38 to 0.42
     - 3.21
     - 1.84
   * - slice 3
     - ``u_clkctl.slice_enable_q[3]``
     - 0.39 to 0.43
     - 2.73
     - 1.98
   * - statistics
     - ``u_clkctl.stats_enable_q``
     - 0.40 to 0.45
     - 2.77
     - 1.96

In shift mode ``scan_en`` forces every gate open, and all enables reset to 1.
Idle standard-cell power is 4.4% of the sustained workload's (2.97 mW against
67.77 mW at the typical corner), against the limit of 15%.

Views and make targets
----------------------

The LEF abstracts and timing models of both levels are committed under
``views/``, each written in a session of its own corner. The build writes the
same files, with the same header, into ``build/LEVEL/views``, and the sign-off
command's ``rebuilt`` check requires the two to agree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``views/pcr_top.lef``, ``views/pcr_slice.lef``
     - abstracts with pins, obstructions over every routing layer and the
       supply pins
   * - ``views/pcr_top_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and the
       slice's)
     - timing models at slow, typical and fast
   * - ``build/LEVEL/views/LEVEL.v``
     - routed netlist, slices and SRAMs as instances
   * - ``build/LEVEL/views/LEVEL_CORNER.spef``
     - parasitics of the routed level, one nominal extraction for every
       corner
   * - ``build/LEVEL/views/LEVEL.sdc``
     - the functional constraints the models were written with, without the
       driving cells
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - the constraints of each mode
   * - ``build/pcr_top/final/final.gds``
     - the top's layout merged with the slices', the cells' and the SRAMs'

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make views-slice``, ``make views-top``
     - the abstract, timing models, netlist, parasitics and constraints of a
       routed level
   * - ``make gds-slice``, ``make gds-top``
     - the merged GDS of a level
   * - ``make check-abstract``
     - the slice's abstract as the top reads it: every signal pin on the south
       edge facing the spine, obstructions over Metal1 to Metal5, supply
       straps on TopMetal1, and no warning about the slice in the top's stage
       logs but the one on the unread ``scan_mode``
   * - ``make trunk-report``
     - latency at every regional gate, slice clock port and SRAM clock pin,
       the enables' timing and the power figure of the routed top
   * - ``make manifest``
     - path, size and SHA-256 of every hand-off file of both releases in
       ``build/release/manifest.txt``, failing when one is missing
   * - ``make eco``
     - the release 1.1 ECO on the routed top of release 1.0: patched copy of
       the sources, synthesis, comparison, layout stage, GDS and views under
       ``build/eco``
   * - ``make checks-eco``
     - every check of ``make checks`` on the release 1.1 layout, into
       ``build/checks_eco``

Release 1.1
-----------

For chip integration release 1.1 differs from release 1.0 in these points:

- Record bit 43 is the alarm flag and switches, and it has timing arcs from
  the core clock like bits 0 to 42. The registers ``DELAY_ALARM`` (0x034) and
  ``ALARMS`` (0x0C0) answer without ``apb_pslverr``.
- ``presetn`` resets the bridge's core side two core edges after it falls.
- The views of the release 1.1 top are ``views/release_1_1/pcr_top.lef`` and
  ``views/release_1_1/pcr_top_{slow,typ,fast}.lib`` (``make eco-views``).
  The LEF differs from release 1.0's only in the antenna figures of
  ``rec_tdata[43]``. The layout, netlist and parasitics are
  ``build/eco/final/final.gds`` and ``build/eco/views/``, and the constraints
  are those of release 1.0.
- Clock latencies at the regional gates are unchanged, and at the slice clock
  ports they move by at most 0.004 ns. The statistics branch has 100 more
  sinks on new leaves, and its latest sink arrives 0.083 ns later at slow
  (run r06).

Open and waived items
---------------------

- The top's DRC in sign-off runs without the deck's extra rules, as the
  sign-off command's release bars do for a block over 10,000 cells. The runs
  of the full deck on the layouts of both releases are recorded in the
  release 1.1 record (run r07).
- Release 1.0 keeps the race between a ``presetn`` fall and a core register
  write (review finding ECO-4); release 1.1 removes it.
- Measured against the top's own registers, the clock pins of banks 0 and 1
  of ``u_slice_0`` arrive 0.19 ns late at slow in release 1.0 and 0.166 ns in
  release 1.1, over the 0.1 ns share that the plan gives macro pins. The share holds inside each slice, and the core
  skew over all sinks (0.60 ns with derates) meets 0.7 ns.
- Hold at the fast corner is thin on the scan hops between tap FIFO entries
  (+0.057 ns in sign-off), because the entry gates are balanced only on their
  means. The chip's tap clocks must not add skew inside the block.
- Most of the always-on clock control logic is placed mid-spine. Only the gate
  column and the enable registers sit at the west end.
