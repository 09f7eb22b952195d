Local clock gates, slice and top rebuilt
========================================

Release 1.2 rebuilds both levels from the RTL with the release 1.1 function in
``rtl/`` and synthesis inferring local clock gates on the slice's register
enables (``doc/power.rst``). This record covers the runs from the first gated
slice to the layouts that went into the release run. Each slice run takes
about five minutes to GDS and the top about four, on 8 threads.

Synthesis
---------

The slice synthesizes to 7,596 cells (12,926 in release 1.1), since the
enable multiplexers go: 308 gates for 2,364 of its 3,215 register bits, at
most eight bits a gate, the cell's fanout limit (492 gates without that cap).
Synthesis infers no gate at the top, where every core register already sits
behind a regional gate of the RTL. The equivalence checker proved the placed
slice, gates and scan included, equal to the RTL without hints.

First gated slice
-----------------

Estimated before the top was rebuilt, the gated slice with release 1.1's top
gave 51.724 mW at full load (68.510 mW before), so the target was in reach
from the slice alone. The placed top's own estimate (122 mW) was of no use:
without a clock tree every flop sees a clock edge of several nanoseconds and
its internal power with it. The slice then failed in three ways:

- Skew inside the slice 0.371 ns at slow against its 0.35 ns share. The
  latest registers were the ungated read data registers, not the gated ones.
  The tree's own skew aim went from 0.20 to 0.12 ns, and the insertion
  budget of the slice from 1.5 to 1.7 ns, since the branches behind the gates
  are balanced against the rest one level deeper.
- Bank clock pins up to 0.113 ns late against the routed registers (review
  finding PWR-1): the registers come out about 0.07 ns earlier once routed
  and extracted, the banks do not. The tree stage now aims the banks that much
  early and moves a bank that is late by more than 0.1 ns one tree level up,
  and the finish stage fails on a routed bank more than 0.1 ns off.
- Setup -0.205 ns at sign-off's slow corner, on the four-bank compare::

     3  310.6794    0.9947    1.0077    2.5730 ^ u_match.read_data_q[6]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1  227.2793    0.7186    0.4959    9.2434 ^ rebuffer7165/Y (sg13g2_inv_2)
                                       -0.2052   slack (VIOLATED)

  Registers beside the bank pins drive up to 0.31 pF of wire into the compare,
  and the repairs on the extracted routes read the nominal extraction, on
  which the path met by 0.08 ns. The repair step also declined to add area for
  it ("1 % of the period is worth 2.1 % of area"). Three changes went in
  together: wires over 400 um are buffered at placement whatever their slack,
  the repairs may trade 20% of area for 1% of the period (the slice has more
  free room than cells), and setup and hold are repaired once more on copies
  of the extraction scaled to sign-off's corners, as the top already did. A
  placement buffer between a bank output and its register had also kept 54
  read data registers from going beside their pins.

The global-route floor of the slice went from -0.10 to -0.25 ns: with these
repairs the compare reads 0.2 to 0.3 ns worse on the global routes than once
extracted, and the run that settled it read +0.518 ns there in the end.

The own checks were moved to sign-off's parasitics as well (clocks, flat
timing, trunk report read the nominal extraction scaled 1.12 at slow and 0.88
at fast). On the nominal extraction the trunk report had shown 12 of 16 bank
clock pins over the 0.1 ns share; at sign-off's corner all 22 SRAM clock pins
lie within 0.097 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First gated slice
     - Rebuilt (commit e508910 and later)
   * - Slice setup at sign-off's slow corner
     - +0.198 ns
     - -0.205 ns
     - +0.246 ns
   * - Slice hold, fast
     - +0.123 ns
     - +0.110 ns
     - +0.113 ns
   * - Slice insertion and skew, slow (own check)
     - 1.301 ns, 0.270 ns
     - 1.466 ns, 0.371 ns
     - 1.633 ns, 0.329 ns
   * - Bank clock pins against the routed registers
     - 
     - 0.113 ns
     - 0.099 ns
   * - Core insertion and skew over all core sinks, slow
     - 4.407 ns, 0.574 ns
     - 4.689 ns, 0.617 ns (release 1.1 top rebuilt around it)
     - 4.867 ns, 0.575 ns
   * - SRAM clock pins against the top's register target
     - 0.166 ns (nominal extraction)
     - 0.186 ns (nominal extraction)
     - 0.097 ns (sign-off's extraction)
   * - Standard-cell power at full load
     - 68.510 mW
     - 50.079 mW
     - 49.940 mW
   * - Idle over full
     - 4.4%
     - 6.6%
     - 6.2%
   * - Sign-off ``power_mw`` of the slice
     - 11.616 mW
     - 5.073 mW
     - 5.074 mW

``runs/r10_power_groups.txt`` is the split of the rebuilt layouts' power by
``make power-groups``.

Not run
-------

- The placed-design power estimate of the top, for the reason above; the
  slice's figure was taken on its routed layout, which takes five minutes.
