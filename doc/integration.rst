Azores-PCR integration notes
============================

``pcr_top`` is handed to chip integration as a hard block of 4,524.96 x
1,973.16 um. It holds four copies of the ``pcr_slice`` partition, each
1,097.76 x 1,508.22 um, and 19 SRAMs, has 448 signal pins, and takes ``VDD``
and ``VSS`` on horizontal TopMetal2 straps across the whole block. Its own
signals are routed on Metal2 to TopMetal1, and its abstract obstructs every
layer from Metal1 to TopMetal2 over the whole outline, so no chip-level signal
crosses it. Release 1.5 is the block to integrate: the 133 MHz speed grade
with the core clock at 7.5 ns, release 1.3.1's function with four defects of
the front end and register bridge mended, laid out again from the RTL.
Release 1.2 stays the 120 MHz block. The sign-off figures are in the release
record (run r20), and how the block differs from earlier releases and the
open items are listed at the end.

The slices sit side by side along the north edge, with the spine below them
and the statistics SRAMs on its south edge. The outlines and placements are
those of the floorplan settings of both levels
(``build/pcr_top/floorplan/floorplan.settings`` and
``build/pcr_slice/floorplan/floorplan.settings``), and the LEF abstracts in
``views/`` carry the same outlines.

.. list-table::
   :header-rows: 1
   :widths: 32 30 10 14 14

   * - Instance
     - Cell
     - Orientation
     - x (um)
     - y (um)
   * - ``u_slice_0``
     - ``pcr_slice``
     - R0
     - 7.20 to 1,104.96
     - 457.38 to 1,965.60
   * - ``u_slice_1``
     - ``pcr_slice``
     - R0
     - 1,144.80 to 2,242.56
     - 457.38 to 1,965.60
   * - ``u_slice_2``
     - ``pcr_slice``
     - R0
     - 2,282.40 to 3,380.16
     - 457.38 to 1,965.60
   * - ``u_slice_3``
     - ``pcr_slice``
     - R0
     - 3,420.00 to 4,517.76
     - 457.38 to 1,965.60
   * - ``u_stats.u_stats_ram_0.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - MX
     - 2,221.44 to 2,906.93
     - 7.56 to 227.33
   * - ``u_stats.u_stats_ram_1.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - MX
     - 2,946.72 to 3,632.21
     - 7.56 to 227.33
   * - ``u_stats.u_stats_ram_2.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - MX
     - 3,672.00 to 4,357.49
     - 7.56 to 227.33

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
     - 220.80 to 2,261.76
     - Metal2, Metal4
   * - south
     - ``scan_out[9:0]``
     - 10
     - 858.24 to 2,259.84
     - Metal2, Metal4
   * - west
     - ``core_clk``
     - 1
     - 17.64
     - Metal3
   * - west
     - ``tap_b_tuser[56:0]``
     - 57
     - 27.72 to 421.68
     - Metal3
   * - west
     - ``tap_a_tdata[63:0]``
     - 64
     - 31.92 to 375.48
     - Metal3
   * - west
     - ``tap_a_tkeep[7:0]``
     - 8
     - 39.48 to 336.84
     - Metal3
   * - west
     - ``tap_b_tdata[63:0]``
     - 64
     - 41.16 to 394.80
     - Metal3
   * - west
     - ``tap_b_tkeep[7:0]``
     - 8
     - 73.08 to 352.80
     - Metal3
   * - west
     - ``tap_a_tuser[56:0]``
     - 57
     - 124.32 to 445.20
     - Metal3
   * - west
     - ``tap_a_tlast``
     - 1
     - 172.20
     - Metal3
   * - west
     - ``tap_a_tvalid``
     - 1
     - 183.96
     - Metal3
   * - west
     - ``tap_a_clk``
     - 1
     - 189.00
     - Metal3
   * - west
     - ``scan_out[11:10]``
     - 2
     - 225.12 to 228.48
     - Metal3
   * - west
     - ``tap_b_tlast``
     - 1
     - 311.64
     - Metal3
   * - west
     - ``tap_b_tvalid``
     - 1
     - 325.08
     - Metal3
   * - west
     - ``tap_b_clk``
     - 1
     - 347.76
     - Metal3
   * - west
     - ``tap_a_rst_n``
     - 1
     - 364.56
     - Metal3
   * - west
     - ``tap_b_rst_n``
     - 1
     - 382.20
     - Metal3
   * - west
     - ``scan_in[11:10]``
     - 2
     - 446.04 to 446.88
     - Metal3
   * - north
     - ``apb_paddr[15:0]``
     - 16
     - 1,105.92 to 1,144.32
     - Metal2, Metal4
   * - north
     - ``presetn``
     - 1
     - 1,107.84
     - Metal2
   * - north
     - ``apb_pwdata[31:0]``
     - 32
     - 1,124.16 to 1,140.48
     - Metal2, Metal4
   * - north
     - ``pclk``
     - 1
     - 1,124.16
     - Metal2
   * - north
     - ``apb_pwrite``
     - 1
     - 1,129.92
     - Metal4
   * - north
     - ``apb_penable``
     - 1
     - 1,141.44
     - Metal4
   * - north
     - ``apb_psel``
     - 1
     - 1,141.44
     - Metal2
   * - north
     - ``apb_pready``
     - 1
     - 2,243.52
     - Metal2
   * - north
     - ``apb_pslverr``
     - 1
     - 2,243.52
     - Metal4
   * - north
     - ``scan_in[12]``
     - 1
     - 2,244.48
     - Metal2
   * - north
     - ``apb_prdata[31:0]``
     - 32
     - 2,249.28 to 2,281.92
     - Metal2, Metal4
   * - north
     - ``scan_out[12]``
     - 1
     - 2,255.04
     - Metal2
   * - east
     - ``rec_tdata[63:0]``
     - 64
     - 225.12 to 374.64
     - Metal3
   * - east
     - ``rec_tvalid``
     - 1
     - 362.04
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
     - a quarter period (1.875, 1.6 and 5.0 ns), since the paths exist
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
     - 7.5 (8.333 in release 1.2)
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
earliest to latest, as each level's timing model in ``views/`` holds it for a
sharp edge at the pin (the minimum and maximum clock tree path arcs at the
smallest input slew). The chip's clock tree must balance its own sinks
against these figures. Slow is 1.08 V and 125 C, typical 1.20 V and 25 C,
fast 1.32 V and -40 C.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Clock pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``pcr_top`` ``core_clk``
     - 4.21 to 4.53
     - 2.62 to 2.81
     - 1.74 to 1.87
   * - ``pcr_top`` ``tap_a_clk``
     - 2.04 to 2.17
     - 1.27 to 1.34
     - 0.83 to 0.88
   * - ``pcr_top`` ``tap_b_clk``
     - 1.99 to 2.12
     - 1.23 to 1.31
     - 0.80 to 0.86
   * - ``pcr_top`` ``pclk``
     - 1.63 to 1.68
     - 0.99 to 1.02
     - 0.63 to 0.64
   * - ``pcr_slice`` ``core_clk``
     - 1.29 to 1.47
     - 0.81 to 0.90
     - 0.52 to 0.58

The figures below are from the project's checks of the routed layouts at
sign-off's corners, which scale the capacitance of the nominal extraction by
1.12 at slow and 0.88 at fast, with the early and late derates.

Inside the top the core clock reaches each slice's clock port 2.70 to 3.05 ns
after ``core_clk`` at slow, early by the slice's own insertion. The top's
registers have a mean arrival, the register target, of 4.232 ns at slow
(1.760 ns at fast), and each slice's registers are aimed above it by half the
spread of the slice's bank clock pins below its registers, so that the banks
centre on the target. The 96 read registers of the statistics memories are
clocked one leaf buffer (0.128 ns at the clock tree step) after the target,
and those memories' read port clock pins lead it by up to 0.09 ns (0.039 to
0.080 ns in this layout), so that the read meets 7.5 ns. These figures are from the trunk report
(``make trunk-report``). The clocks check (``make check-clocks``) measures a
core insertion of at most 4.604 ns against the limit of 5.1 ns, and a skew
over all core sinks, slice registers included, of 0.660 ns at slow against
the limit of 0.7 ns. The tap trees reach at most 2.637 ns (skew 0.362 ns) and
1.884 ns (skew 0.320 ns) against 2.7 and 0.5 ns.

Inside the slice the registers behind local gates are balanced against the
ungated ones. The clocks check of the slice gives an insertion of 1.274 to
1.575 ns at slow over its registers and bank clock pins, against the slice's
budget of 1.7 ns, and a skew of 0.301 ns against its share of 0.35 ns. The
slice's clock record (``build/pcr_slice/final/final.clock``, and
``pcr_slice_slow.clock`` and ``pcr_slice_fast.clock`` beside its views) puts
the four bank clock pins within 0.099 ns of the registers' mean at slow and
0.036 ns at fast.

The 22 clock pins of the 19 SRAMs, timed flat with the slices, lie within
0.083 ns of the top's register target at slow and within 0.040 ns at fast,
inside the budget of 0.1 ns. The earliest are the statistics memories' read
ports, on purpose.
The trunk report lists every figure by gate, slice port, branch and SRAM clock
pin at both corners.

Speed grades
------------

Release 1.3 runs the core clock at 7.5 ns (133 MHz), release 1.2 at 8.333 ns
(120 MHz). The function counts core cycles, so every figure in cycles is the
same at both grades and only its time moves:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Cycles
     - 120 MHz
     - 133 MHz
   * - Header interval per tap, sustained
     - 8
     - 66.67 ns (15 Mpps)
     - 60 ns (16.7 Mpps)
   * - Egress last beat to record, no contention
     - 9 or 10
     - 75.0 or 83.3 ns
     - 67.5 or 75.0 ns
   * - ``BUCKET_PERIOD`` at reset
     - 120,000
     - 1.0 ms
     - 0.9 ms
   * - Shortest match window at the reset period (two periods)
     - 240,000
     - 2.0 ms
     - 1.8 ms
   * - No match beyond (four periods) at the reset period
     - 480,000
     - 4.0 ms
     - 3.6 ms
   * - ``BUCKET_PERIOD`` minimum and maximum
     - 2,048 and 128,849,018
     - 17.07 us and 1.074 s
     - 15.36 us and 0.966 s
   * - Memory clear after a core reset
     - 512
     - 4.27 us
     - 3.84 us

A delay of 1.9 ms always matched at the reset period at 120 MHz but may be
reported as a loss at 133 MHz. Software that wants the same window in time
must write ``BUCKET_PERIOD`` as 133,333.

The release 1.3.1 layouts were also timed with the core clock at 8.333 ns
and its 0.25 ns setup uncertainty (``make paths-120mhz``), so the block's
figures at 120 MHz are on record: slice setup +0.823 ns and hold +0.103 ns,
top setup +0.178 ns (a tap A crossing, bounded at 6.399 ns whatever the core
period) and hold +0.073 ns, on the flow's extraction scaled as sign-off scales
it.

Spine ports between the levels
------------------------------

Every slice port is a single-cycle core path along the spine. Of the 7.275 ns
left after the setup uncertainty at 7.5 ns, the top gets 6.0 ns and the slice
1.275 ns (2.08 ns at 8.333 ns). The slice needs its port buffer, a short wire
to the boundary flop and setup. The top cannot give more, because its side of
the slice outputs into the dispatcher's credit counters had only 0.15 ns left
at 7.5 ns (speed plan). Hold takes no credit for the top's wire, so the boundary flops keep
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
     - 1.275
     - 0
   * - ``core_rst_n`` (released by the top's synchronizer)
     - 4.0
     - 3.275
     - 0
   * - ``scan_in``, ``scan_out``
     - 6.0
     - 1.275
     - 0

The reset is given more of the cycle inside the slice, because it fans out to
every flop there through about five buffer levels.

Resets and scan
---------------

``core_rst_n``, ``tap_a_rst_n``, ``tap_b_rst_n`` and ``presetn`` are active
low, asserted asynchronously and released through a two-flop synchronizer in
each domain that reads them. Each can be asserted alone. ``core_rst_n`` and
``presetn`` must be held low for at least two core cycles. The slices receive
the core reset already synchronized. ``presetn`` reaches the bridge's core side
through a two-flop synchronizer as well, so the core side is reset at the
second core edge after ``presetn`` falls. A tap reset is caught by a reset
synchronizer in the core at once, however short, and then passes a two-flop
synchronizer, so its FIFO's read side and signature unit are reset at the
second or third core edge after it falls. A tap reset held low for less than
4 tap cycles can make the tap refuse one more header after its release (see
the interface specification, Resets).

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
     - 1,862 each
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
every clock gate through its test enable, the slices' local gates included,
and selects the scan input of every flop, and ``scan_mode`` bypasses the reset
synchronizers. The tester launches and samples scan data a quarter period
(10 ns) from its clock edge. The longest chain loads in about 84 us. The flow
writes the chain order into ``build/pcr_top/place/scan_chains.txt`` and
``build/pcr_slice/place/scan_chains.txt``, and the scan check
(``make check-scan``) shifts every chain of the routed netlists at these
lengths.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps 2.2 um wide at a 75.6 um
pitch over the whole block. Each slice carries its own grid up to vertical
TopMetal1 supply pins (14 ``VDD`` and 15 ``VSS`` straps from its south to its
north end), which the top joins from TopMetal2.

Static IR drop is budgeted at 3% of the supply per rail for the block, 1.5%
inside the top and 1.5% inside each slice, since the drops of the two levels
add. The IR drop of the release 1.2 layouts is given in the release 1.2
record (run r11). Sign-off measured 0.124% in the top of releases 1.0 and 1.1
and 0.034% in their slice. The chip grid's drop up to the TopMetal2 straps is
outside this budget.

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
     - 0.421 to 0.465
     - 2.583
     - 1.985
   * - slice 0
     - ``u_clkctl.slice_enable_q[0]``
     - 0.392 to 0.433
     - 2.386
     - 2.030
   * - slice 1
     - ``u_clkctl.slice_enable_q[1]``
     - 0.419 to 0.463
     - 2.804
     - 1.932
   * - slice 2
     - ``u_clkctl.slice_enable_q[2]``
     - 0.414 to 0.457
     - 2.644
     - 1.970
   * - slice 3
     - ``u_clkctl.slice_enable_q[3]``
     - 0.408 to 0.451
     - 2.597
     - 1.987
   * - statistics
     - ``u_clkctl.stats_enable_q``
     - 0.425 to 0.470
     - 2.104
     - 2.091

In shift mode ``scan_en`` forces every gate open, and all enables reset to 1.

Since release 1.2 each slice also has local gates of the same cell on its
register enables, which synthesis infers from the RTL. There are 308 of them a
slice, each a scan-enabled latch gate of at most eight registers, for 2,364 of
the slice's 3,215 register bits. A local gate sits behind the slice's regional
gate and is not one of the six, so every slice register still sits behind
exactly one regional gate, and the chip sees the local gates only through the
slice's insertion in the timing models. The test enable of every local gate is
``scan_en``, so in shift every local gate is open and every flop of the slice
chains is clocked. In capture ``scan_en`` is 0, and a local gate passes the
capture edge only when its register's enable, computed from the shifted-in
state, is 1, as in functional operation. Registers behind a closed gate keep
their shifted-in values, and pattern generation must model the local gates as
clock gates on those enables. Their clock-gating checks have at least +1.05 ns
of setup at slow and +0.34 ns of hold at fast (runs r10 and r11). The specification
(section "Local clock gates") and the power plan ("Azores-PCR power plan")
describe them.

With the local gates the standard-cell power at the sustained workload is
55.401 mW at 7.5 ns at the typical corner, and the SRAMs add 1.113 mW. Idle
standard-cell power is 3.151 mW, 5.7% of the full-load figure against the
limit of 15%. The same layouts draw 49.861 mW at 8.333 ns with the
120 MHz cases (release 1.2: 49.950 mW). These figures are from the power check (``make check-power``).
The split by level, unit, regional gate and register group is written by
``make power-groups`` (run r11).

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
     - parasitics of the routed level that the corner's timing model was
       written with: the nominal extraction at typical, its capacitance
       scaled by 1.12 at slow and 0.88 at fast as sign-off scales it
   * - ``build/LEVEL/views/LEVEL.sdc``
     - the functional constraints the models were written with, without the
       driving cells
   * - ``build/pcr_slice/views/pcr_slice_CORNER.clock``
     - the slice's clock record, latency of its registers and bank clock
       pins, read by the trunk report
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
       routed level (``make views`` for the level in ``LEVEL``)
   * - ``make gds-slice``, ``make gds-top``
     - the merged GDS of a level
   * - ``make check-abstract``
     - the slice's abstract as the top reads it: every signal pin on the south
       edge facing the spine, obstructions over Metal1 to Metal5, supply
       straps on TopMetal1, and no warning about the slice in the top's stage
       logs but the one on the unread ``scan_mode``
   * - ``make check-edge-metal``
     - the slice's own wires and pins between its rows and its outline, each
       at least its layer's minimum area without the vias on it, since the
       top's DRC reads the slice without them
   * - ``make check-clocks``
     - one regional gate for every core sink, ``scan_en`` on every gate's
       test enable, and insertion and skew of both levels at sign-off's
       corners
   * - ``make trunk-report``
     - latency at every regional gate, slice clock port, branch and SRAM clock
       pin at slow and fast, the enables' timing and the power figure of the
       routed top
   * - ``make check-power``
     - standard-cell power of both levels at full load and in idle, typical
       corner
   * - ``make check-flat-timing``
     - the top and all four slice copies in one timer session, both modes, at
       sign-off's corners
   * - ``make manifest``
     - path, size and SHA-256 of every hand-off file of both levels in
       ``build/release/manifest.txt``, failing when one is missing

Second chip: the near-square block
----------------------------------

The second chip takes ``pcr_top_square``, the same function, ports, registers,
clocks, modes and 7.5 ns grade as ``pcr_top`` in a near-square outline. It is
built by ``make views-top-square`` (views in ``build/pcr_top_square/views``,
LEF and Liberty committed in ``views/``) and signed off by
``signoff/pcr_top_square.toml``. Outline, placements and pins are read from
the release layout of release 1.5 (run r20, commit 18df80b): its DEF and its
LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``pcr_top`` (first chip)
     - ``pcr_top_square`` (second chip)
   * - Outline
     - 4,524.96 x 1,973.16 um
     - 3,024.48 x 3,012.66 um (1.004:1, 9.11 mm2)
   * - Slice cell and outline
     - ``pcr_slice``, 1,097.76 x 1,508.22 um
     - ``pcr_slice`` laid out as level ``pcr_slice_square``, 1,435.20 x
       1,152.90 um
   * - Slice placement (lower left, orientation)
     - four in a row along the north edge, R0
     - ``u_slice_0`` (107.04, 1,852.20) and ``u_slice_1`` (1,582.08,
       1,852.20) in R0; ``u_slice_2`` (107.04, 7.56) and ``u_slice_3``
       (1,582.08, 7.56) mirrored (MX, DEF ``FS``)
   * - Statistics SRAMs
     - south edge of the spine, east half
     - across the middle of the spine, east part, MX
   * - Core clock pin
     - west edge at y = 17.64 um
     - west edge at y = 17.64 um
   * - Supplies
     - ``VDD`` and ``VSS`` on horizontal TopMetal2 straps across the block
     - the same, 2.2 um straps at a 75.6 um pitch

Pins by edge of ``pcr_top_square``, positions along the edge from its west or
south end. The table is printed by ``scripts/pin_table.py
views/pcr_top_square.lef pcr_top`` from the release layout's LEF. Core clock
at the southwest corner, taps on the west, APB on the north and delay records
on the east, as on the first chip.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 28 20

   * - Edge
     - Pins
     - Count
     - Position (um)
     - Layers
   * - west
     - ``core_clk``
     - 1
     - 17.64
     - Metal3
   * - west
     - ``scan_mode``
     - 1
     - 205.80
     - Metal3
   * - west
     - ``scan_en``
     - 1
     - 206.64
     - Metal3
   * - west
     - ``core_rst_n``
     - 1
     - 207.48
     - Metal3
   * - west
     - ``scan_in[11:0]``
     - 12
     - 227.64 to 1,830.36
     - Metal3
   * - west
     - ``scan_out[11:0]``
     - 12
     - 1,125.60 to 1,611.12
     - Metal3
   * - west
     - ``tap_b_tuser[56:0]``
     - 57
     - 1,170.96 to 1,500.24
     - Metal3
   * - west
     - ``tap_b_rst_n``
     - 1
     - 1,177.68
     - Metal3
   * - west
     - ``tap_b_tdata[63:0]``
     - 64
     - 1,181.88 to 1,455.72
     - Metal3
   * - west
     - ``tap_b_tkeep[7:0]``
     - 8
     - 1,210.44 to 1,456.56
     - Metal3
   * - west
     - ``tap_b_tlast``
     - 1
     - 1,216.32
     - Metal3
   * - west
     - ``tap_b_tvalid``
     - 1
     - 1,296.96
     - Metal3
   * - west
     - ``tap_b_clk``
     - 1
     - 1,372.56
     - Metal3
   * - west
     - ``tap_a_tdata[63:0]``
     - 64
     - 1,512.00 to 1,840.44
     - Metal3
   * - west
     - ``tap_a_tuser[56:0]``
     - 57
     - 1,519.56 to 1,837.92
     - Metal3
   * - west
     - ``tap_a_tkeep[7:0]``
     - 8
     - 1,527.12 to 1,833.72
     - Metal3
   * - west
     - ``tap_a_tvalid``
     - 1
     - 1,831.20
     - Metal3
   * - west
     - ``tap_a_tlast``
     - 1
     - 1,839.60
     - Metal3
   * - west
     - ``tap_a_rst_n``
     - 1
     - 1,841.28
     - Metal3
   * - west
     - ``tap_a_clk``
     - 1
     - 1,842.12
     - Metal3
   * - north
     - ``scan_in[12]``
     - 1
     - 9.60
     - Metal2
   * - north
     - ``presetn``
     - 1
     - 16.32
     - Metal2
   * - north
     - ``apb_paddr[15:0]``
     - 16
     - 28.80 to 80.64
     - Metal2, Metal4
   * - north
     - ``scan_out[12]``
     - 1
     - 30.72
     - Metal2
   * - north
     - ``apb_pwdata[31:0]``
     - 32
     - 69.12 to 89.28
     - Metal2, Metal4
   * - north
     - ``pclk``
     - 1
     - 69.12
     - Metal2
   * - north
     - ``apb_pready``
     - 1
     - 72.00
     - Metal2
   * - north
     - ``apb_pwrite``
     - 1
     - 73.92
     - Metal2
   * - north
     - ``apb_pslverr``
     - 1
     - 75.84
     - Metal2
   * - north
     - ``apb_penable``
     - 1
     - 77.76
     - Metal2
   * - north
     - ``apb_psel``
     - 1
     - 77.76
     - Metal4
   * - north
     - ``apb_prdata[31:0]``
     - 32
     - 90.24 to 104.64
     - Metal2, Metal4
   * - east
     - ``rec_tdata[63:0]``
     - 64
     - 1,596.84 to 1,746.36
     - Metal3
   * - east
     - ``rec_tvalid``
     - 1
     - 1,695.96
     - Metal3

What differs from the first chip for integration: the outline, pin
positions, slice orientations and the timing views
(``views/pcr_top_square_*.lib``). The port budgets, clocks and the register
map are the same. The README gives each level's sign-off verdict and what is
open.

Earlier releases
----------------

Release 1.5 differs from release 1.4 in these points, for both chips:

- A one-beat ingress header is checked against its own bearer's enable, and
  a one-beat header right behind a blocked request is no longer lost.
- A ``STATS_CMD`` write cut by ``presetn`` before the statistics pipeline
  takes it leaves the register with the previous command.
- A tap reset reaches the core side two or three core edges after it falls,
  so a header whose last beat is read in that time can still be dispatched,
  and after a reset under 4 tap cycles the tap can refuse one more header
  (interface specification, Resets). No minimum width is asked of a tap
  reset. ``core_rst_n`` and ``presetn`` must be held low for at least two
  core cycles.
- Both tops are laid out again, so the pin positions, the timing views and
  the clock figures are new: the first chip's core insertion is 4.665 ns with
  0.688 ns of skew, tap A 2.390 ns, tap B 2.273 ns, and standard-cell power at
  full load 55.501 mW. The derivative's die is 3.78 um taller (3,012.66 um).
  The slices' layouts and views are unchanged.

Release 1.3.1 has the function, ports, registers and outlines of release
1.3. Both levels were rebuilt with the slice's edge metal fixed and the tap
gates balanced to one target on the routed trunk (run r16), so the pin
positions, clock figures and timing models are new: core insertion 4.604 ns
and skew 0.660 ns (release 1.3 4.698 and 0.676 ns), tap A insertion 2.637 ns
(2.455 ns), standard-cell power at full load 55.401 mW (56.633 mW).

Release 1.3 has the function, ports and registers of release 1.2. For chip
integration it differs from release 1.2 in these points:

- ``core_clk`` is 7.5 ns (133 MHz) where release 1.2 took 8.333 ns; every
  figure in core cycles is the same, and times move as the speed grades
  section lists.
- The outline is 4,524.96 x 1,973.16 um (release 1.2 4,528.8 x
  1,969.38 um), and the slice's 1,097.76 x 1,508.22 um (1,098.72 x
  1,508.22 um), derived again from the synthesized areas.
- The clock figures and timing models are new. The core insertion is at most
  4.698 ns and the skew over all core sinks 0.676 ns at slow (release 1.2
  4.618 and 0.578 ns). The pin positions are those of the new layout.
- The scan ports of the core chains keep 1.875 ns outside the block in the
  functional mode (2.08 ns), and the slice's spine ports 1.275 ns inside it.
- Standard-cell power at full load is 56.633 mW at 7.5 ns (49.950 mW at
  8.333 ns), and idle over full 6.0% (6.2%).

Release 1.2 has the function of release 1.1. For chip integration it differs
from release 1.1 in these points:

- The outline is 4,528.8 x 1,969.38 um (release 1.1 4,620.96 x 1,988.28 um),
  and the slice's 1,098.72 x 1,508.22 um (1,121.76 x 1,538.46 um).
- The 448 pins have the same names and edges, but new positions and a new
  order along each edge, and 48 of them are on another layer.
- The clock figures are new. The timing models' clock tree paths, and every
  tap and ``pclk`` figure, moved. The models of each corner are now written
  on the extraction scaled as sign-off scales it (1.12 at slow, 0.88 at
  fast), where release 1.1's read the nominal extraction at every corner. On
  the routed top the core insertion is at most 4.618 ns and the skew over all
  core sinks 0.578 ns at sign-off's slow corner (release 1.1 4.41 and
  0.574 ns on the nominal extraction), and the SRAM clock pins now meet their
  0.1 ns share.
- Standard-cell power at full load is 49.950 mW (68.510 mW), and idle over
  full is 6.2% (4.4%).

Release 1.0 has the outline, pins and supplies of release 1.1, and nearly
its clock figures. Its standard-cell power is 67.77 mW at full load and
2.97 mW in idle. It differs from both later releases also in function:

- Record bit 43 is always 0, and ``DELAY_ALARM`` (0x034) and ``ALARMS``
  (0x0C0) are unmapped, so an access to either completes with
  ``apb_pslverr``.
- ``presetn`` resets the bridge's core side as soon as it falls, with no
  synchronizer, so a fall close to the edge that writes a core register can
  leave that register part written (review finding ECO-4).
- Spine chains 8 and 9 are 1,811 flops each.

Both are rebuilt from their commits. From a fresh clone of tag
``release-1.0`` (e0899d5) or ``release-1.1`` (cd7d7a2) with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` builds and signs off that
release (runs r05 and r07). Release 1.0's views are under ``views/`` at
e0899d5. At cd7d7a2 release 1.1's top is built by the ECO flow of that commit
on the routed release 1.0 top (``make eco``, ``make eco-views``), its views
are under ``views/release_1_1/``, and its slice views are those of release 1.0
under ``views/``. The ECO flow is not part of release 1.2. Release 1.2 is
rebuilt the same way from a fresh clone of tag ``release-1.2`` (ea80fe4), with
its views under ``views/`` of that commit (run r11).

Open and waived items
---------------------

- The top's DRC in sign-off runs without the deck's extra rules, as the
  sign-off command's release bars do for a block over 10,000 cells, so they
  run apart (``signoff/pcr_top_full_deck.toml``). On the release 1.3.1 top they passed
  alone in 127 minutes with no marker (run r17). On the
  release 1.2 top one job had marked three Metal3 shapes of 0.1439 um2
  against the minimum area of 0.144 um2 (M3.d) inside ``u_slice_1``, where
  the top's check reads the slice without its vias (run r11). Since release
  1.3.1 the slice's own wires outside its rows meet each layer's minimum area
  without the vias on them (``make check-edge-metal``, run r16).
- The SRAM clock share that releases 1.0 and 1.1 missed is met. All 22 SRAM
  clock pins lie within 0.080 ns of the top's register target at slow,
  against 0.1 ns, where banks 0 and 1 of ``u_slice_0`` had arrived 0.19 ns
  (release 1.0) and 0.166 ns (release 1.1) late.
- Hold at the fast corner is thin on the scan hops between tap FIFO entries,
  because the entry gates are balanced only on their means. The flat timing
  check (``make check-flat-timing``) gives +0.079 ns on ``tap_b`` and
  +0.077 ns on ``tap_a`` at sign-off's fast corner, in both modes, and
  sign-off +0.046 ns (run r17). The chip's tap clocks must not add skew
  inside the block.
- The tap A tree reaches 2.637 ns against 2.7 ns, because the placer puts the
  tap A front end about 1.3 mm from its clock pin on average (run r16).
  Nothing in the floorplan holds the front ends near their pins.
- Capture through the local gates has not been simulated with test
  patterns. The scan check covers shift only, and the design review of the
  local gates (section "Release 1.2 power plan") did not cover ATPG capture.
- Most of the always-on clock control logic is placed mid-spine. Only the gate
  column and the enable registers sit at the west end.
