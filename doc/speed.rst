Azores-PCR speed plan, 133 MHz grade
====================================

Release 1.3 runs the core clock at 7.5 ns (133 MHz) in place of 8.333 ns. The
tap clocks (6.399 ns), pclk (20 ns) and scan shift (40 ns) stay as they are,
and so do the function, the ports' cycle behaviour and every other target of
the specification. Setup uncertainty on the core clock is 3% of the new
period, 0.225 ns. Full-load standard-cell power at 7.5 ns may be at most
58.3 mW, which is release 1.2's energy per core cycle (49.950 mW at 8.333 ns,
416 pJ) plus 5% for the repairs that the faster clock needs.

The memories set the floor of the grade. At the slow corner the Liberty views
give the bank's read data about 6.4 ns after its clock at light load and the
statistics memory's about 6.6 ns. With the 5% derate, a register at the pin,
its setup and the uncertainty, a one-cycle read closes down to about 7.25 ns.
At 7.5 ns that leaves about 0.25 ns on those paths, so the read registers must
sit at the pins and the memory clock pins must not arrive late.

This note is the plan as it stood before the RTL and the flow changed. Results
are added at the end.

Baseline
--------

The routed release 1.2 layouts (commit ea80fe4) were timed at 7.5 ns without
any change, run r12. Sign-off's own timing (``signoff run --only
corners,parasitics,slack,clocks``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at slow
     - Other misses
   * - ``pcr_slice``
     - -0.562 ns, 55 of 7,042 endpoints, TNS -9.79 ns
     - recovery -0.027 ns (``core_rst_n``, 4 endpoints)
   * - ``pcr_top``
     - -0.378 ns, 126 of 16,519 endpoints, TNS -9.22 ns
     - recovery -0.106 ns, the slice view's minimum period -0.622 ns

Hold at slow and fast, the shift mode, and every clock-gating check pass in
both levels. ``make classes-slice`` and ``make classes-top``, on the
parasitics that sign-off extracted, put every failing endpoint into a class
and split each class's worst path into its terms. ``make classes-flat`` does
the same for the top and all four slice copies in one session, on the flow's
extraction scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Endpoints
     - WNS (ns)
     - TNS (ns)
     - Where the time goes on the worst path
   * - Four-bank compare
     - slice
     - 35
     - -0.562
     - -6.908
     - 28 cells 6.968 ns, wires 0.295, setup 0.472, skew -0.009, clock
       derate 0.111
   * - Bank read
     - slice
     - 4
     - -0.290
     - -0.724
     - memory 6.811, 2 cells 0.163, wires 0.144, setup 0.389, skew -0.055,
       clock derate 0.114
   * - Delay subtract into the result buffer
     - slice
     - 16
     - -0.245
     - -2.199
     - 42 cells 6.888, setup 0.349, skew +0.104, clock derate 0.112
   * - Reset release into the slice
     - slice
     - 4
     - -0.056
     - -0.224
     - port budget 4.0, 23 cells 2.786, clock derate 0.152
   * - Slice output port
     - slice
     - 1
     - -0.002
     - -0.002
     - port budget 6.0, 3 cells 1.088, skew +0.049, clock derate 0.116
   * - APB register read select
     - top
     - 6
     - -0.378
     - -1.071
     - 18 cells 6.860, wires 0.208, setup 0.563
   * - FIFO read and signature
     - top
     - 20
     - -0.353
     - -2.403
     - 24 cells 7.217 (read pointer, 16-entry beat select, CRC-32C)
   * - Core reset into a slice
     - top
     - 3
     - -0.237
     - -0.323
     - 21 cells 3.939 over 3.6 mm, the slice view's reset setup 1.728, clock
       derate 0.356
   * - Statistics memory read
     - top
     - 96
     - -0.120
     - -5.395
     - memory 6.930, no cell or wire, setup 0.326, skew +0.047, clock
       derate 0.092
   * - Core reset release in the top
     - top
     - 1
     - -0.109
     - -0.109
     - 38 cells 6.933 to ``slice_enable_q[3]``
   * - Statistics update and forwarding
     - top
     - 1
     - -0.048
     - -0.048
     - 30 cells 6.781, wires 0.116

Flat, the same classes appear with the slice's figures four times (four-bank
compare 164 endpoints at -0.597 ns, delay subtract 76 at -0.310 ns, memory
read 112 at -0.254 ns, reset release 19 at -0.196 ns). The only flat hold miss
is the record port's known -0.003 ns at fast, on the flat clock reference.
Nothing else shows up: the regional and local gate enables keep their
clock-gating checks at slow with OCV, and the slice's spine ports have at least
1.5 ns left on the top's side of the inputs. Its outputs have only 0.148 ns
there (``req_credit`` of ``u_slice_3`` into the dispatcher), so the split of
the period at the slice ports cannot move towards the slice.

Causes
------

Reading the worst path of each class gave four causes.

- The logic was mapped and sized for 8.333 ns. The compare path starts with a
  read data register of the smallest size whose only buffer (``buf_1``)
  drives 245 fF of wire (1.15 ns), and its parity is a chain of five
  ``xnor2_1``. The APB read select has a ``buf_2`` on 184 fF (0.48 ns), and
  the FIFO read, signature, subtract and forwarding paths are long chains of
  small cells that met 8.333 ns with room. Synthesis and every repair step
  take the period from the constraints, so the whole flow is run again at
  7.5 ns first.
- The four-bank compare encodes the oldest hit as a bank number and decodes it
  again. After the hits are known at about 5.9 ns, the age order, the
  encode, the choice between hit bank and target, the decode and the
  fan-out to 41 field bits take another 2.9 ns before the register.
- The read registers are not at the memory pins everywhere. On the slice's
  worst bank read, two cells and 0.144 ns of wire stand between the pin and
  its register, 0.31 ns that the path does not have.
- The core reset crosses the die in one cycle through a tree built for
  fan-out. From the synchronizer to the farthest slice pin the top spends
  3.9 ns in 21 cells, and the slice spends another 2.8 ns from its pin to its
  last register.

Clock derate on unshared branches costs 0.03 to 0.11 ns on register paths and
up to 0.36 ns on the reset. The statistics memories are clocked 0.047 ns after
their read registers, which is the only class where skew works against setup.

Fixes and estimates
-------------------

Each fix is at one of the causes. Estimates are from the baseline paths above.

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Estimate
     - Proof
   * - Every logic class
     - Synthesis, placement and repair at 7.5 ns (the unchanged flow with the
       new constraints)
     - closes the classes with 25 or fewer cells, which met 8.333 ns by
       0.4 ns or more, once resized
     - the flow's own equivalence proof and the bench
   * - Four-bank compare
     - One-hot oldest-hit select. Each bank's hit is masked by the hits of
       the banks older than it, the result and write-back are chosen by an
       AND-OR of the one-hot select, and no bank number is formed on the
       path. Registers stay as they are.
     - about 1.2 ns on the worst path: from the hits at 5.9 ns, two levels to
       the one-hot select, the fan-out and two levels of AND-OR
     - equivalence proof of the new RTL against release 1.2's, register for
       register
   * - Bank read
     - The flow places each bank's 64 read data registers at their output
       pins before global placement, and keeps them there
     - +0.31 ns (the two cells and the wire), less load on the pins
     - placement check of the distance from each pin to its register
   * - Statistics memory read
     - The statistics memories' clock pins are aimed 0.05 ns ahead of the
       register target, inside the 0.1 ns share, so the skew turns from
       +0.047 to about -0.05 ns
     - +0.10 ns; the write side loses as much from its 5 ns of room, and
       input hold grows by 0.05 ns where delay cells already stand
     - sign-off's hold at fast and the trunk report's SRAM offsets
   * - Core reset, both levels
     - A reset spine of its own: the top buffers the synchronizer's output
       to the four slice pins and to its own tree apart, timed at 7.5 ns,
       and the slice's tree is repaired against the recovery check
     - the top's part from 3.9 ns to about 1.5 ns for 3.6 mm at the spine's
       0.4 ns/mm
     - sign-off's recovery and removal checks
   * - Delay subtract
     - Resynthesis at 7.5 ns maps the 32-bit subtract with a carry
       lookahead
     - a 32-bit subtract in about 2 ns at slow, from 42 cells now
     - the flow's equivalence proof

RTL changes keep every register of release 1.2, so each is proved by the
equivalence checker against release 1.2's RTL with registers matched by name,
and the locked bench and its 7.5 ns cases check the ports. No fix moves a
register across a cycle, so no port changes its cycle behaviour.

Budgets at 7.5 ns
-----------------

The core period leaves 7.275 ns after the setup uncertainty.

- Spine ports stay at 6.0 ns outside the slice each way, which leaves the
  slice 1.275 ns. The top's side of the slice outputs has 0.148 ns left on
  the release 1.2 layout, so the outputs cannot give the slice more.
  The inputs met with that share in the baseline.
- The reset port keeps 4.0 ns outside the slice and 3.275 ns inside. The
  slice's own tree took 2.94 ns with its recovery time in the baseline, so
  the top's reset spine must bring its part under 4.0 ns, which the fix above
  estimates at about 2.0 ns with clock to output.
- Scan chain ports of the core chains keep a quarter of the period outside
  the top in the functional mode, 1.875 ns.
- Resets and crossings are bounded by one period of the faster clock, now
  7.5 ns where the core is the faster one.
- Skew keeps its shares of 0.7 ns over all core sinks: 0.35 inside a slice,
  0.2 between the top's branch ends, 0.1 for the SRAM clock pins against the
  register target (the statistics memories now aim at -0.05 in it) and 0.05
  left over. Every regional and local gate enable keeps its clock-gating
  check at slow with OCV.

Power
-----

Dynamic power scales with the clock, so the release 1.2 design at 7.5 ns would
read 49.950 x 8.333 / 7.5 = 55.5 mW with no other change. The repairs add
larger drivers and buffers on the paths that the faster clock needs, and we
estimate them at 1 to 2 mW, 56.5 to 57.5 mW against the 58.3 mW bound. The
one-hot select removes logic, and the reset spine toggles only at reset. The
regional and local gates stay as they are, so idle over full stays near
release 1.2's 6.2%.
