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
give the bank's read data about 6.8 ns after its clock at the loads seen in the
layouts and the statistics memory's about 6.9 ns, both with the 5% derate. With
a register at the pin, its setup, the uncertainty and the clock derate on the
branches that the memory and its register do not share, a one-cycle read needs
7.52 to 7.57 ns when the memory and its register are clocked together. At
7.5 ns the read registers must therefore sit at the pins and be clocked a
little after their memory.

This note is the plan as it stood before the RTL and the flow changed, with
the corrections of its review (design review, fifth part) marked. Results are
added at the end.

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
     - 42 cells 6.888, wires 0.067, setup 0.349, skew +0.104, clock derate
       0.112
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
     - port budget 6.0, 3 cells 1.088, wires 0.024, skew +0.049, clock
       derate 0.116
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
       0.4 ns or more, once resized. The statistics update (30 cells,
       -0.048 ns) and the tap A FIFO read (27 cells, -0.062 ns) lie outside
       that rule and were left to the same run, with a registered saturation
       flag beside ``w_data_q`` as the next fix for the update (review SP-5)
     - the flow's own equivalence proof and the bench
   * - Four-bank compare
     - One-hot oldest-hit select. Each bank's hit is masked by the hits of
       the banks older than it, the result and write-back are chosen by an
       AND-OR of the one-hot select, and no bank number is formed on the
       path. The current bank, which is the target of every insert and sweep
       and of a lookup that misses, is chosen whenever no older bank hits,
       so the choice never waits for the OR of the hits (review SP-2).
       Registers stay as they are.
     - about 1.2 ns on the worst path: from the hits at 5.9 ns, two levels to
       the one-hot select, the fan-out and two levels of AND-OR
     - equivalence proof of the new RTL against release 1.2's RTL from
       reset
   * - Bank read
     - The flow places each bank's 64 read data registers at their output
       pins before global placement, and keeps them there
     - +0.31 ns (the two cells and the wire), less load on the pins
     - placement check of the distance from each pin to its register
   * - Statistics memory read
     - As planned: the memories' clock pins aimed 0.05 ns ahead of the
       register target. Corrected after review (SP-1, SP-3): that leaves
       -0.023 ns, and 0.073 ns of lead would only break even, which the
       0.1 ns SRAM share cannot hold with margin. The 96 read registers are
       clocked later by a buffer on each of their leaf nets, and the read
       port clock pins are left up to 0.09 ns early, inside the share. Their
       own paths into the update pipeline had 1.5 ns to spare
     - +0.15 to +0.2 ns on the read; hold at the read registers has at
       least 2.35 ns at fast
     - sign-off's setup at slow and hold at fast, the trunk report's SRAM
       offsets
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
  slice's own tree took 3.332 ns in the baseline with its wires, recovery
  time, skew and clock derate (corrected after review, SP-4), so its repair
  must gain at least 0.06 ns, and the top's reset spine must bring its part
  under 4.0 ns, which the fix above estimates at about 2.0 ns with clock to
  output.
- Scan chain ports of the core chains keep a quarter of the period outside
  the top in the functional mode, 1.875 ns.
- Resets and crossings are bounded by one period of the faster clock, now
  7.5 ns where the core is the faster one.
- Skew keeps its shares of 0.7 ns over all core sinks: 0.35 inside a slice,
  0.2 between the top's branch ends, 0.1 for the SRAM clock pins against the
  register target and 0.05 left over. The statistics read registers spend
  part of the 0.2 ns on purpose. Every regional and local gate enable keeps its clock-gating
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

Results
-------

The fixes were tried in this order, each judged on its own layout (run r14).

.. list-table::
   :header-rows: 1

   * - Step
     - Slice setup / hold (ns)
     - Top setup / hold (ns)
     - Note
   * - Baseline, release 1.2 layouts at 7.5 ns
     - -0.562 / +0.113
     - -0.378 / +0.060
     - r12
   * - Whole flow again at 7.5 ns, RTL of release 1.2
     - +0.064 / +0.123
     - not built
     - every slice class closed, the reset release with +0.30 ns
   * - One-hot oldest-hit select
     - +0.029 / +0.131
     - -0.108 at global route
     - the flow now stops at -0.1 ns at global route; only the statistics
       read failed
   * - Statistics read registers clocked later
     - as above
     - +0.085 / +0.057
     - 0.214 ns after the register target; 54.365 mW at 8.333 ns, so about
       60 mW at 7.5 ns, over the bound
   * - Tree edges aimed at 0.1 ns, read registers 0.226 ns late
     - as above
     - +0.079 / +0.070
     - 56.205 mW at 7.5 ns, idle 6.1%, but the skew over all core sinks
       0.755 ns, over 0.7
   * - Read port clocks 0.078 to 0.086 ns early, read registers 0.131 ns
       late
     - as above
     - +0.110 / +0.067
     - core skew 0.676 ns

Against the plan:

- Synthesis and repair at 7.5 ns closed every logic class at both levels,
  the statistics update and the FIFO reads included, so the registered
  saturation flag of SP-5 was not needed.
- With the one-hot select the compare's worst path went from -0.562 ns to
  +0.129 ns, and the delay subtract to +0.303 ns; the slice's worst path is
  now a bank read at +0.029 ns.
- The flow already put the read registers beside the bank pins; the cells
  on the bank read are repair buffers, and the read closed without a change.
- The reset spine was not built: the repair at 7.5 ns took the slice's reset
  release to +0.30 ns and the top's reset paths met.
- The statistics read took the corrected fix of SP-1 in two parts, since
  either alone failed: the read registers one leaf buffer late (two buffers
  took the skew over all core sinks to 0.755 ns), and the read port clock
  pins left early by up to 0.09 ns, inside their 0.1 ns share, where the
  flow had padded them to the target.
- One cause was not in the plan: the tree builder aimed at sharper clock edges
  at 7.5 ns and upsized the top's leaf buffers, 2.5 mW at full load. An
  explicit edge aim of 0.1 ns restored release 1.2's sizes.

Full-load standard-cell power at 7.5 ns is 56.633 mW against the bound of
58.3 mW, idle 3.380 mW (6.0%). The same layouts at 8.333 ns with the 120 MHz
cases draw 51.002 mW, 2.1% over release 1.2's 49.950 mW, which is what the
grade costs at the old clock. Sign-off's power figures are 5.670 mW for the
slice (goal 5.9, release 1.2 5.074) and 73.867 mW for the top (goal 76.0,
release 1.2 65.921).

