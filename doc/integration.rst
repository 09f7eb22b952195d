Azores-PCR integration notes
============================

``pcr_top`` is handed to chip integration as a hard block of 4,620.96 x
1,988.28 um with its four ``pcr_slice`` copies and 19 SRAMs inside. It has
448 signal pins and its supplies ``VDD`` and ``VSS`` as horizontal TopMetal2
straps across the whole block. Its own routing stays on Metal2 to TopMetal1.
The block is not signed off yet, and the README lists what is open.

Views
-----

``make views-top`` writes the views into ``build/pcr_top/views``, and ``make
gds-top`` the merged layout into ``build/pcr_top/final/final.gds``. Nothing
under ``build/`` is committed, so the views are rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``pcr_top.lef``
     - abstract with pins, obstructions and the supply straps
   * - ``pcr_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
       written in a session of its own corner
   * - ``pcr_top.v``
     - routed netlist, slices and SRAMs as instances
   * - ``pcr_top_slow.spef`` and the others
     - parasitics of the routed top, one nominal extraction for every corner
   * - ``pcr_top.sdc``
     - the functional constraints the models were written with, without the
       driving cells
   * - ``final.gds``
     - the top's layout merged with the slice's layout and the kit's cell and
       SRAM layouts

The slice's own views are in ``build/pcr_slice/views`` and are only needed to
time the top flat, as ``make check-flat-timing`` does.

Pins and clocks
---------------

The tap pins are on the west edge, the record pins on the east edge and the APB
pins on the north edge, split between the two channels beside ``u_slice_1``.
``core_clk`` enters at the southwest corner and should be driven from the PLL
there. The chip must bring each of the four clocks to its pin with the input
delays and periods that ``constraints/pcr_top.func.sdc`` assumes: tap inputs
0.4 to 2.9 ns after their tap clock, the record outputs valid 4.2 ns before
the next core edge, and 8 ns each way on APB. The clock insertion from each
clock pin is in ``runs/trunk_report.txt`` (core at most 4.56 ns at slow).

The four resets are active low and asynchronous and can be asserted one at a
time. The block synchronizes each in its own domain.

Scan
----

Thirteen chains run from ``scan_in[12:0]`` to ``scan_out[12:0]``, one clock
domain a chain. ``scan_en`` and ``scan_mode`` are held at 0 in functional
operation. In shift mode every clock runs at 40 ns with both held at 1, which
opens every clock gate and bypasses the reset synchronizers. The chain lengths
and order are written by the flow into ``build/pcr_top/place/scan_chains.txt``
and ``build/pcr_slice/place/scan_chains.txt``.

Power
-----

The block takes about 93 mW at the typical corner on the sustained workload,
by the sign-off command's estimate on the routed netlists. The static IR drop
inside the block is at most 1.5% of the supply in the top and 1.5% in each
slice, so the chip grid must hold its own drop to the block's straps within
the rest of the 3% budget.
