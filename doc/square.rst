Near-square derivative
======================

A second chip gives the correlator a slot with an aspect ratio of at most
1.25:1. The edges are those of the first chip: core clock pin at the southwest
corner, taps on the west, delay records on the east and APB on the north. The
function, RTL, testbench, clocks, modes, port names, the 7.5 ns grade and every
target stay as they are. Only the outline changes, and with it the floorplan,
the slice's shape, the clock trunk, the power grid and the closure.

The derivative's top is level ``pcr_top_square``. It holds four copies of level
``pcr_slice_square``, which is built from the same RTL as ``pcr_slice`` (module
``pcr_slice``) with an outline of its own. ``pcr_slice`` and ``pcr_top`` remain
the first chip's product and are built by the same scripts.

This plan derives the floorplan from the data flow and from the path classes of
runs r12 to r17. Figures marked as estimates were not measured on a layout of
the derivative.


Why the slice needs a layout of its own
---------------------------------------

Release 1.3.1's slice is 1,097.76 x 1,508.22 um with its banks stacked north to
south and every pin on its south edge. Four of them in a row give the first
chip's 4.5 x 2.0 mm. A near-square die has to stack the slices two by two, and
the spine must then run between the two rows, with the north row facing south
and the south row mirrored (MX) to face north.

With the tall slice, two columns are 2,236 um wide and two rows 3,016 um high
before any spine, so the die is at least 1.35:1 upright. A west column wide
enough to bring it under 1.25:1 takes almost all of the top's own area and
leaves a spine of about 300 um between the rows, with no room for the three
statistics SRAMs (685.49 x 219.77 um each). Rotating the slice by 90 degrees
would turn its Metal1 to Metal5 tracks against the top's, which the router
cannot use.

So the derivative's slice keeps the banks' arrangement and pin side but takes a
wider, lower outline. ``pcr_slice_square`` is the same floorplan script with
the core's height over width at 0.80 in place of 1.375, at the same 53%
starting utilization. Its pins run only along the logic column, so all its
free height goes between the two bank pairs, where the four-bank compare sits
beside both read bands.


Outline and arrangement
-----------------------

The outlines below are derived from release 1.3.1's synthesized areas with
scan flops, as the floorplan scripts derive them (estimate until the first
floorplan).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.3.1
     - Derivative
   * - Slice die
     - 1,097.76 x 1,508.22 um (1.37:1)
     - 1,436.16 x 1,152.90 um (1.25:1)
   * - Slice core
     - 53%, 1.618 mm2
     - 53%, 1.618 mm2
   * - Top die
     - 4,524.96 x 1,973.16 um (2.29:1)
     - 3,024.48 x 3,008.88 um (1.01:1), 9.10 mm2
   * - Top core less the slices
     - 52%, 2.21 mm2
     - 47.7%, 2.44 mm2
   * - Spine
     - 450 um high along the south edge
     - 688 um high between the rows

The top, west to east and south to north:

- A west strip 100 um wide runs the full height of the core. Its south end
  holds the clock root, the six regional gates and their enable registers,
  beside the core clock pin. Its north end carries the APB pins and their
  wires down to the spine. The strip is top core, not a channel between
  partitions.
- South row: ``u_slice_2`` (west) and ``u_slice_3`` (east), orientation MX, so
  their pins face north onto the spine.
- Spine, 688 um high across the die. Its west part holds the tap receivers,
  signature units, dispatcher, ``pcr_apb`` and ``pcr_regs``. The three
  statistics SRAMs stand side by side across its middle height in the east
  part, orientation MX (pins north), with 40 um between them and a 160 um
  band east of them. The statistics logic and ``pcr_record`` sit in the band
  north of the SRAMs and at the east end.
- North row: ``u_slice_0`` (west) and ``u_slice_1`` (east), orientation R0,
  pins facing south onto the spine.
- One plain channel of 39.84 um between the west and east columns of slices,
  in both rows. No cells are placed in it.

The spine is sized for two needs, and the larger sets it. At the target
utilization, counted over everything outside the slices as in the first chip,
it would be 622 um. But the west strip and the channel hold almost no cells,
and rows stop 20 um short of both slice rows, so at 622 um the placed cells
would fill 64% of the spine's free rows against release 1.3.1's 56%. The spine
is therefore as high as the placed cells need at release 1.3.1's spine density
(688 um), which leaves the top at 47.7% starting utilization and the die at
9.10 mm2 against the goal of 9.2 mm2. The strip's rows outside its south 250 um
are closed to the global placer, which otherwise spilled receiver flops into
them.

The mirrored copies keep their track directions and their supply straps'
directions, since MX only flips the north-south order. Their pins keep their
x positions, so the pins of a north slice and of the south slice under it
stand opposite each other across the spine.

Unit areas, placed, from release 1.3.1's routed top (they carry over, since the
RTL is the same):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Area (um2)
     - Place in the derivative
   * - ``u_tap_rx_a``, ``u_tap_rx_b``
     - 148,207 each
     - spine, west part, beside their pins
   * - ``u_signature_a``, ``u_signature_b``
     - 8,597 each
     - beside their tap receivers
   * - ``u_dispatch``
     - 32,993
     - spine, west part, east of the signatures
   * - ``u_clkctl``
     - 7,025
     - gates and enable registers at the southwest corner
   * - ``u_apb``, ``u_regs``
     - 6,027 and 89,276
     - spine, west part, at the foot of the west strip
   * - ``u_stats`` (logic, without SRAMs)
     - 104,083
     - band north of the SRAMs
   * - ``u_record``
     - 3,874
     - east end of the spine
   * - buffers, tree, repair and hold cells
     - 284,365
     - spread
   * - statistics SRAMs
     - 3 x 150,650
     - spine, east part

The spine's west part (the strip to the first SRAM, about 620 um by 628 um)
cannot hold the whole front end at the placer's density, so the front end
spreads into the bands above and below the SRAM row. Only the tap receivers
are held, as described under Pins.


Slice
-----

The slice keeps release 1.3.1's arrangement: the four banks in one column
along the west edge, in two facing pairs (lower bank MX, upper bank R0), each
pair around a band that holds the address registers and the read data
registers within 50 um of the pins. The wider core leaves a logic column of
about 632 um east of the banks (279 um in release 1.3.1), and the lower core
leaves 92 um of free height, all of it between the pairs (release 1.3.1: 447 um,
268 um of it below the lower pair).

The slice's pins stay on its south edge, but only along the logic column (from
the banks' halo to the east edge), so that the boundary registers sit in that
column and the pins of each copy face the spine where its logic is. The core
clock pin stands at the west end of that stretch, which is the end nearer the
core clock pin of the top, and ``busy``, ``req_credit`` and ``core_rst_n``
stand beside it, since their paths run to the enable registers and from the
reset synchronizer at the top's southwest corner.

Wire lengths of release 1.3.1's routed slice, and the derivative's estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Nets
     - Release 1.3.1 (routed)
     - Derivative (estimate)
   * - Bank read, pin to read register (256)
     - mean 30 um, longest 47 um
     - the same: the pair bands are unchanged
   * - Four-bank compare inputs, read register out (256)
     - mean 158 um, longest 871 um
     - longest about 800 um: the two pair bands are 560 um apart in place of
       702 um, and the compare sits just east of the banks in both
   * - Scheduler outputs (602)
     - mean 39 um, longest 481 um
     - about the same

The four-bank compare had +0.129 ns in run r14 and the bank read +0.018 ns at
release 1.3.1. The bank read does not depend on the outline. The compare's
longest inputs are about 70 um shorter (estimate), so it should keep its
slack.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Pins
     - Count
   * - west, at the spine
     - ``tap_a_*`` upper half, ``tap_b_*`` lower half, scan ports of the tap
       chains
     - 272
   * - west, south end
     - ``core_clk`` at the corner, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - 4
   * - west, along the south row
     - scan ports of the slice and core chains
     - 20
   * - north, head of the west strip
     - every APB port, and the pclk chain's scan ports
     - 89
   * - east, at the spine
     - ``rec_tvalid``, ``rec_tdata``
     - 65
   * - slice south, along the logic column
     - every slice port
     - 138

The west edge at the spine is 688 um long, twice the 300 um that holds the
same 272 pins in release 1.3.1. The strip's 80 um of free head (the rest is
the slices' halo) holds 89 pins at two tracks on Metal2 and Metal4 (166 slots),
and its 1,153 um run down to the spine has about 140 vertical tracks on
Metal2, Metal4 and TopMetal1 after the routing adjustments. The APB has 8 ns
each way at 20 ns, so the run needs no care beyond its buffers.

Tap front ends. In release 1.3.1 nothing held the tap receivers near their
pins, so the placer put tap A's front end about 1.3 mm from its clock pin, and
tap A's insertion reached 2.637 ns against 2.7 ns. The plan was to fence each
tap receiver in the spine's west part, on its own half of the spine's height
beside its pins (tap A in the upper half, tap B in the lower half). Fenced at
0.65 density, the receivers' read multiplexers overflowed global routing east
of the fences (526% at 850, 1,397 um), so the fences are left out
(``tap_receivers`` empty) and only the pins are held: tap A's pins on the
upper half of the spine's west edge, tap B's on the lower half. The spine's
west part is short (about 700 um before the SRAM row), and the strip is
closed to the placer, which keeps the receivers near their pins.


Core clock trunk
----------------

The root buffer, the six regional gates and their enable registers stay beside
the core clock pin at the southwest corner, in the west strip. Each gated
branch climbs north in the strip and then runs east on a lane 12 um outside
its slice's pin edge (under the north row, above the south row) to a buffer
just short of the slice's clock pin. The statistics and front-end branches end
at the middle of their registers, where the tree builder takes over. The flow's
padding then brings every branch to the common target, as in release 1.3.1.

Branch lengths and natural latency at slow, from release 1.3.1's trunk
(gate to slice sinks 2.10 ns plus 0.50 ns per mm of branch, front end and
statistics 1.37 ns plus 0.56 ns per mm; estimate):

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Branch
     - Release 1.3.1
     - Derivative
     - Natural latency (estimate)
   * - ``slice_0``
     - 960 um, 2.583 ns
     - 2,640 um
     - 3.42 ns
   * - ``slice_1``
     - 2,090 um, 3.124 ns
     - 4,120 um
     - 4.16 ns
   * - ``slice_2``
     - 3,220 um, 3.692 ns
     - 2,040 um
     - 3.12 ns
   * - ``slice_3``
     - 4,350 um, 4.268 ns
     - 3,520 um
     - 3.86 ns
   * - ``stats``
     - 3,361 um, 3.242 ns
     - about 3,400 um
     - 3.27 ns
   * - ``front_end``
     - 1,708 um, 2.323 ns
     - about 1,800 um
     - 2.38 ns

The target is set by ``slice_1``, about 4.16 ns against release 1.3.1's 4.22
ns, so the core insertion should stay near 4.6 ns (release 1.3.1: 4.604 ns
against 5.1). The skew shares are unchanged: 0.35 ns inside a slice, 0.2 ns
between the top's branches, 0.1 ns for SRAM clock pins against the register
target and 0.05 ns left over. The 16 bank clock pins are held by the slice's
own tree, within 0.1 ns of its registers, and the slice's insertion is read
from its timing view and subtracted from its branch as before. The three
statistics SRAMs' six clock pins are padded to the register target in the
statistics branch as before.

Gate enables. The enable registers stay beside their gates, so the enable to
gate path is the same short wire. The paths into the enable registers come
from the dispatcher (about 1.8 mm, against about 1.4 mm in release 1.3.1),
from the statistics merge (about 3.4 mm, against 3.3 mm) and from each slice's
``busy`` (at most about 4.1 mm, from ``u_slice_1``, against 4.5 mm). They are
single-cycle paths as the architecture fixes them. Release 1.3.1's worst into
an enable register was +0.450 ns (statistics credit to ``stats_enable_q``,
flow extraction at slow), and the derivative's longest distances are within
0.1 mm of it.


Slice ports and the period split
--------------------------------

The split stays at 6.0 ns for the top and 1.275 ns for the slice on requests,
results, credits and events, and 4.0 ns against 3.275 ns on the reset. The
longest spine runs get shorter:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Release 1.3.1
     - Derivative (estimate)
   * - Dispatcher to the farthest slice pins
     - 3.9 mm, +1.633 ns (``u_slice_3``)
     - 2.9 mm
   * - Slice results to the statistics merge
     - up to 3 mm, +0.291 ns (``u_slice_0``)
     - up to 1.5 mm
   * - Core reset synchronizer to a slice's reset pin
     - up to 3.6 mm, at least +0.900 ns
     - up to 4.1 mm, about 0.2 ns less
   * - Slice credits into the dispatcher
     - up to 3.9 mm
     - up to 2.9 mm

The release 1.3.1 figures are the flow's extraction at slow on its routed top.
The reset is the one run that grows. It had at least 0.9 ns, so the split
holds. Inside the slice, pins along the logic column shorten the wires to the
boundary registers.


Power grid and IR drop
----------------------

Each slice keeps its grid on Metal5 and TopMetal1 with supply pins on
TopMetal1, and Metal5 straps over its banks. The top keeps TopMetal1 and
TopMetal2 straps of 2.2 um at a 75.6 um pitch, and joins the slices from
TopMetal2 through a macro grid. The top's TopMetal1 straps stop over the
slices, so the channel between the two columns gets its own pair of TopMetal1
straps, as each channel does in release 1.3.1. The channel straps are placed
once per channel, not once per slice, since two slices now share each channel.
MX copies keep their TopMetal1 straps upright, so TopMetal2 crosses them as
before.

Each level keeps its 1.5% share of static IR drop. Release 1.3.1 read 0.029%
in the slice and 0.162% in the top. The derivative's slice is lower and
shorter between its pins and its farthest cells, and the top's longest run
from a supply strap is unchanged by the strap pitch, so both should stay well
under their shares (estimate).


Power
-----

The cells are the same. The clock trunk is longer: its branches add up to
about 17,500 um against 15,689 um, about six more 16x buffers, which is
about 0.3 mW at full load (estimate, from 0.04 mW for each stage of a 16x
buffer and 300 um of wire at 133 MHz). The spine's signal wires are shorter,
since the slices stand at most 2.9 mm from the dispatcher instead of 3.9 mm.
Full load should stay near release 1.3.1's 55.401 mW, at most about 56 mW
(estimate), against the bound of 58.3 mW, and idle near 5.7%. Sign-off's
``power_mw`` goals stay at 5.9 mW for the slice and 76.0 mW for the top, the
figures derived for release 1.3, since the derivative's estimates (about 5.7
and 73 mW) are within them.


Path classes
------------

Each class of runs r12 and r14, with its figure at release 1.3.1 where one was
measured and its estimate in the derivative:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Class
     - Release 1.3.1
     - Derivative (estimate)
   * - Slice: four-bank compare
     - +0.129 ns (r14)
     - same or better, shorter inputs
   * - Slice: bank read
     - +0.018 ns (r17)
     - the same, independent of the outline
   * - Slice: delay subtract (match to results)
     - +0.303 ns (r14)
     - the same, local to the logic column
   * - Slice: reset release
     - +0.30 ns (r14)
     - better, the slice is 355 um lower
   * - Slice: ports
     - met (r14)
     - better, pins along the logic column
   * - Top: register block
     - met (r14)
     - the same, local
   * - Top: FIFO read and signature, both taps
     - +0.179 and +0.311 ns (flow, slow)
     - the same or better, receivers held at the west end
   * - Top: core reset into a slice
     - at least +0.900 ns (flow, slow)
     - about +0.7 ns
   * - Top: statistics memory read
     - +0.064 ns (r17)
     - the same, independent of the outline
   * - Top: core reset release in the top
     - met (r14)
     - the same, synchronizer beside the gates
   * - Top: statistics update and forwarding
     - +0.531 ns (flow, slow)
     - the same, local
   * - Top: slice results into the merge
     - +0.291 ns (flow, slow)
     - better, at most 1.5 mm
   * - Top: enable registers
     - +0.450 ns (flow, slow)
     - the same

The classes that decide the derivative are the same as release 1.3.1's: the
bank read, the statistics read and the core skew. None is expected to move by
more than the spread of one rebuild.


What this plan does not cover
-----------------------------

The derivative has no floorplan of its own for the full DRC deck's runtime,
which follows the core's area and is expected near run r17's. No pad ring,
seal ring or fill is planned, as for release 1.3.1.
