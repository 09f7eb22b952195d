Release 1.1 ECO
===============

The delay alarm of release 1.1 was made as an ECO on the routed top of release
1.0 (``make eco``), as the document "Release 1.1 ECO: delay alarm" describes.
This record covers the ECO's development and the whole sign-off of its
configuration ``pcr_top_eco`` with ``--record`` at commit 6a7452e, whose
layout is the one below. The slice and release 1.0's top were not rebuilt.

What changed
------------

The patched RTL synthesizes to 26,538 cells of the top's own (release 1.0:
26,060 at the same script), with 102 new registers and none dropped. The
comparison with the routed netlist of release 1.0 (``runs/r06_eco_plan.txt``,
written by ``make eco-plan``) proved 17,161 endpoints unchanged and found 243
changed:

- 204 inputs of the 102 new registers (data and reset),
- the 32 data inputs of ``u_apb.prdata_q`` and those of ``u_apb.state_q[0]``,
  ``req_q``, ``pslverr_q`` and ``pready_q`` (words 13 and 48 are now mapped),
- the resets of both stages of ``u_clkctl.u_reset_sync_apb``, now behind the
  ``presetn`` synchronizer,
- the output ``rec_tdata[43]``.

The new cones need 503 cells, and 24 of their nets are taken from the routed
design, each proved equal. 106 cells of release 1.0 drive nothing afterwards
and are removed: the old cones of ``prdata_q`` and of the APB decode (mostly
inverters and ``a22oi`` cells) and the tie cell that held ``rec_tdata[43]``. ``runs/r06_eco_changes.txt`` lists every cell that the layout stage
added or removed and every net it routed again.

.. list-table::
   :header-rows: 1

   * - Cells added by the layout stage
     - Count
   * - cells of the new cones and the port buffer of ``rec_tdata[43]``
     - 503
   * - new registers (scan flops)
     - 102
   * - clock leaf buffers (``eco_clock_*``)
     - 19
   * - repair buffers (slew and load, then setup and hold)
     - 231
   * - total, as sign-off's ``frozen`` check counts it
     - 855

Sign-off counted 106 cells removed, none moved or resized, and 1,622 nets
routed again (the layout stage itself rerouted 1,141; sign-off also counts the
nets whose wires the router moved beside them). The goals from the plan's count
pass: at most 1,250 cells added and 2,000 nets routed again.

Decisions and failed attempts
-----------------------------

Each of these was seen in a run of the ECO stage and changed the RTL patch or
the stage before the record run:

- With the alarm words in the read multiplexer's case statement, synthesis
  built the whole multiplexer of ``rdata_q`` anew: 1,429 new cells and 1,634
  removed. A read register of their own beside it brought the cones to about
  470 cells.
- The first comparison matched random patterns only, and found 133 changed
  endpoints, missing ``rdata_q`` and the APB decode, whose differences need a
  register write in an exact state. Every kept endpoint is now proved equal.
  Its first proof also paired outputs wrongly, because the miter orders them by
  name; the outputs are now numbered with leading zeros.
- A net reused with ``scan_mode`` held at 0 gave seven counter registers the
  reset synchronizer's output instead of the scan-bypassed reset. The ECO's
  own scan check failed (chain 8 broke at position 622), and the reuse proofs
  now run with the scan inputs free.
- As one 32-bit compare, the alarm compare was a carry chain of about 30
  gates and kept +0.06 ns at slow. Compared byte by byte it kept +0.24 ns, and
  with the threshold register beside the record unit the path left the list
  of worst paths.
- The alarm counter as a plain 32-bit add, and again with the upper half's
  carry formed as an AND, was synthesized into one carry chain through all 32
  bits and missed setup by 0.57 ns. A registered all-ones flag of the lower
  half cut it.
- New registers first went onto their leaves' neighbours' nets in groups of
  eight taken in order, and one leaf spread over 900 um gave a 213 ps clock
  slew at the typical corner against the limit of 150 ps. A new leaf now takes
  only registers within 80 um of its first one.
- Reset loads added to nets that feed further reset buffers, and a fanout
  buffer that the repair then put on one of them, left the reset path to
  ``u_slice_3`` at +0.18 ns at slow. Nets that feed buffers or slices are now
  taken only where no leaf net is near, and the same build gave +0.46 ns.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off at slow and fast
     - Release 1.0 (r05)
     - Release 1.1 ECO (r06)
   * - setup WNS, both modes
     - +0.534 ns
     - +0.348 ns
   * - hold WNS, both modes
     - +0.057 ns
     - +0.057 ns
   * - worst setup path
     - ``u_reset_sync_core`` to ``u_slice_3/core_rst_n``
     - the same path
   * - power, workload
     - 92.68 mW
     - 93.68 mW
   * - IR drop, worst rail
     - 0.124%
     - 0.124%
   * - core insertion and skew (check-clocks, derates)
     - 4.407 ns, 0.599 ns
     - 4.407 ns, 0.574 ns
   * - idle over full power
     - 4.4%
     - 4.4%

In the ECO stage, setup read +0.001 ns at slow on the routes before the
repairs on extracted routes and -0.230 ns at global route before its repair.
The reset path to ``u_slice_3`` lost 0.19 ns to the loads that the new
registers' resets put on the reset tree and to the launch clock, 0.06 ns later
on the ungated branch.

The trunk report of the ECO layout (``make checks-eco``) gives the same
latency at every regional gate as release 1.0, and the slice clock ports
within 0.004 ns. The statistics branch has 100 more sinks, its latest arrives
0.083 ns later at slow (4.164 ns against 4.081), and the register target moves
from 4.064 to 4.088 ns. Against that target the clock pins of banks 0 and 1 of
``u_slice_0`` are 0.166 ns late (release 1.0: 0.19 ns).

What was checked
----------------

The whole run of ``signoff/pcr_top_eco.toml`` with ``--record`` ended::

  SIGNOFF PASS pcr_top_eco: 32 passed; not applicable: faults, record

It includes ``frozen`` against the routed release 1.0 top (ports, pins, pin
order, outline, placement and clock tree, with the removed cells, the new
sinks and the new leaf buffers listed as exceptions), ``equiv`` of the ECO
netlist against the resynthesized patched RTL and ``rtl`` against the patched
RTL (117 of 25,362 compare points, CRC registers, rest on random cycles, as in
release 1.0), the patched bench on RTL and both netlists, coverage (99.6% of
lines, 98.1% of branches), mutants (28 of 30 and 16 of 20, the same six
survivors as release 1.0), DRC without the extra rules and LVS (peak memory
of a run of both alone at two threads: 4 GB). ``make checks-eco`` passed
every own check on the ECO layout: scan through all 13 chains of the top
(20,858 flops), four-state reset, clocks, utilization (the unchanged floorplan
at 51.70%, 52.31% with the ECO's cells), power (idle over full 4.4%, 3.014 mW
against 68.510 mW), flat timing, the trunk report and the abstract.

The new bench checks were run on the release 1.0 RTL and failed there, where
they should. The release 1.0 RTL cannot set bit 43 and answers 0x0C0 with
``apb_pslverr``, so the checks that would pass on it (a write to ``ALARMS``
refused, bit 43 held) were shown to fail on copies of the release 1.1 RTL with
one bug each, 15 copies in all. Some lines from the release 1.0 run::

  read 034: pslverr 1, expected 0
  slice 2 bearer 210 delay 00012346: alarm 0, expected 1
  ALARMS 0, expected 7 to 7
  ... alarm 0 left after apb_pready of DELAY_ALARM write 0, expected the new threshold's 1

What was not checked
--------------------

- The extra rules of the DRC deck on the ECO layout: see the release record.
- The ``presetn`` race of finding ECO-4 is removed by design and its path is
  timed; no simulation reaches the race itself, since the benches run without
  cell delays.
- ``ALARMS`` wrapping at 2^32 and the upper half's count past 65,535 are not
  reached by any bench run.
