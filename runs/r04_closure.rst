Closure: specification checks, read registers and extracted-corner repair
=========================================================================

Run r03 left both levels open on mutants alone, with thin margins that the
record did not explain. This run adds bench checks that the specification
already implies, finds the cause of each thin margin, and closes both levels.
Whole sign-off with ``--record`` ran at 2a646a6 from a clean checkout, the
slice first and then the top, and ended::

  pcr_slice  SIGNOFF PASS  30 passed; not applicable: frozen, levels, faults, record (8 min, 12 cores)
  pcr_top    SIGNOFF PASS  31 passed; not applicable: frozen, faults, record (10 min, 12 cores)

The RTL is unchanged since its freeze at 05c3428.

Mutants
-------

The bench checked what a record holds but not when it leaves, and several
survivors moved a record by a cycle. It gained five kinds of check:

- Cycle-exact records. Every uncontended record must leave exactly 9 cycles
  after its last beat is readable behind an open front-end gate, or 10 after
  an idle gap. Lookups of the latency and credits runs are placed at a chosen
  core edge. Some older latency headers had only five to seven beats, so they
  are now full eight-beat headers.
- Gate windows seen from the ports. In an idle chip the front-end gate stays
  open for a stated number of edges after an insert, a hit and a bucket
  advance (specification, enable timing). The latency run places lookups one
  edge inside and one edge outside each window, which shows a gate that closes
  a cycle early or late as a record one cycle off. No probe reaches inside the
  design.
- Parity. The project's own model of the bank memory (same ports and
  behaviour as the kit's model) flips one bit of a stored row on request from
  the bench, in RTL and gate-level simulation alike. The duplicates run then
  checks the miss, the overwrite by a later insert, the sweep that clears a
  bad row without a loss, and ``PARITY_ERRORS``.
- Initial clear. The reset_core run fills every bank of slice 0, resets the
  core in mid-traffic, and looks up all 16 old signatures, six during the
  512-cycle clear. All miss, with no record and no loss, and two inserts made
  during the clear are found afterwards.
- Outputs between valids. ``rec_tdata`` holds the last record while
  ``rec_tvalid`` is low and reads 0xFFFF000000000000 after a core reset,
  ``apb_pready`` rises only in an access phase, and ``apb_pslverr`` and
  ``apb_prdata`` hold their stated values outside it. The interface
  specification now states these rules.

The twelve runs take 3.4 s together. Mutants were drawn as before (no seed).

.. list-table::
   :header-rows: 1

   * - Level
     - r03, all and control
     - r04, all and control
     - Newly caught
   * - pcr_slice
     - 24 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 10 (match pending), 22 (sweep pending), 28 (parity event)
   * - pcr_top
     - 25 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 7 (slice busy held), 14 (slice_active), 25 (hit cleared late)

Both bars (26 of 30 and 14 of 20) are met, so both mutant rows left
``signoff/pending``. The survivors were each traced against the
specification, and none can be seen through what it defines:

- slice 4, ``evt_miss`` never reset. The slice's reset lasts at least two
  core edges, which its gate passes because every enable resets to 1, and the
  flag loads the already reset miss at the first of them.
- slice 5, the sweep's finish with ``bucket_change`` forced. It differs only
  when a bucket change meets a running sweep, and the bucket timer advances
  only once every slice reports its sweep done.
- slice 9, bit 8 of the clear address inverted. The clear still zeroes all
  512 rows in 512 cycles in another order, and no request is served before
  it ends.
- slice control 101 and top control 109, ``bucket_q`` reloaded every cycle.
  It already equals ``ctl_bucket`` whenever no change is taken, and the first
  advance (edge P+2, at least 2,050) comes after the clear.
- top 13, ``res_bearer`` never reset. The merge reads it only with
  ``res_valid``, and every sent result reloads it.
- top 27, the register block's busy stuck at 0. Each of its terms is covered
  one edge ahead by the synchronized APB request, the statistics busy or the
  spine hold, so the statistics gate passes the same edges.
- top control 99, 101 and 108 change the number of APB wait states, which the
  interface leaves free, or add statistics-gate edges that load nothing.

Slice setup margin
------------------

The slice's worst path at r03 (+0.021 ns at slow) was a bank read::

  u_bank_1.u_macro/A_DOUT[10] -> rebuffer9002 (buf_2, 219 fF) -> u_match.read_data_q[74]

The memory's clock to output (6.778 ns) was as the specification expects. The
capture register stood at (136, 888) um, beyond bank 1's far edge, while the
pin is on the near edge at y = 622 um, and the buffered net was routed for
1,657 um round the bank. Timing-driven placement had pulled 41 of bank 1's 64
read registers more than 150 um from their pins, towards the compare logic
(banks 0, 2 and 3 had 7, 3 and 1). The port budgets play no part in this
path.

The placement step now puts every register that a bank output loads back beside
its pin, on the band side in two rows, before the repairs. The worst setup path
is then the compare, ``u_match.read_data_q[197]`` to
``row_timestamp_q[27]``, at +0.198 ns in sign-off.

Top setup at sign-off's slow corner
-----------------------------------

With the new slice views the first top sign-off of this run (at 2b7567e) failed one
check::

  FAIL slack  setup/func/slow_1p08V_125C: -0.19935 ns, u_regs.addr_q[3] to
              u_regs.rdata_q[15]; 3 of 16314 endpoints miss, by 0.5451 ns in all

The flow timed the same path at +0.301 ns. Sign-off times its slow corner with
the kit's nominal extraction capacitance raised 12% (and its fast corner with
it lowered 12%), while the flow used the nominal figures at both. The
register read multiplexer of ``u_regs`` drives long nets from weak cells
(``nand4_1`` into 62 fF, ``a22oi_1`` into 98 fF) with slews near 1 ns, so it
loses far more than the average path. The same gap stood on r03's worst path
(``u_regs.addr_q[2]`` to ``rdata_q[30]``, +0.836 ns in the flow and +0.263 ns
in sign-off), and r03's hold differed the same way (flow +0.079 ns, sign-off
+0.054 ns).

The routing stage now reads the extracted routes at each corner scaled as
sign-off does (``scripts/scale_spef.py``), and repairs setup on them in ECO
rounds before the hold rounds. Round 1 added or resized 367 cells and routed
543 nets again, round 2 changed nothing. Hold rounds then changed 124, 12 and
3 cells. The routing stage's own report on the scaled copies then reads setup
+0.530 ns at slow and hold +0.062 ns at fast, and sign-off +0.534 ns and
+0.057 ns, so the flow and sign-off now agree within 0.01 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - pcr_slice r03
     - pcr_slice r04
     - pcr_top r03
     - pcr_top r04
   * - Setup, slow (sign-off)
     - +0.021
     - +0.198
     - +0.263
     - +0.534
   * - Hold, fast (sign-off)
     - +0.099
     - +0.123
     - +0.054
     - +0.057
   * - Placed cells
     - 19,720
     - 20,024
     - 40,169
     - 40,503

Share of r03's top setup loss
-----------------------------

Commit 3c5b202 took the top from +0.384 ns to +0.263 ns. Each of its four
changes was taken out in turn in a rebuild from the same placement and slice
views, and sign-off's slack check was run on each:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - 717d474, before
     - +0.384
     - +0.068
     - ``u_slice_0/res_delay[23]`` to ``u_stats.p0_delay_q[23]``
   * - 5afac45, all changes
     - +0.263
     - +0.054
     - ``u_regs.addr_q[2]`` to ``rdata_q[30]``
   * - without the hand-buffered scan enable
     - +0.257
     - +0.055
     - ``u_regs`` counter carry to ``rdata_q[11]``
   * - without the kept port buffers
     - +0.511
     - +0.066
     - tap_a ``keep_q[0]`` to ``crc_q[25]``
   * - without tap and APB balancing on routes
     - +0.263
     - +0.066
     - as with all changes
   * - without the hold ECO rounds
     - +0.263
     - +0.029
     - as with all changes

The whole loss came with keeping the port buffers, though no cell on the worst
path is kept. With 410 buffers frozen the clock-tree stage's setup repair
ended with other cells on the ``u_regs`` read multiplexer, which the flow
rated well and sign-off's heavier slow corner did not. The corner-scaled
repair above addresses that cause. The port buffers stay kept.

Top hold repair
---------------

A rebuild with the routed hold margin at 0.10 ns logged 340 endpoints short of
it (worst 0.046 ns) and added 3,812, then 1,795, then 162 cells, 5,769 in all.
At the fast corner 270 endpoints are under 0.10 ns and about 1,760 under
0.13 ns, and 269 and 1,680 of them are scan hops (Q to SCD) between tap FIFO
entries behind different entry gates. The capture clock of such a hop comes
on average 0.10 ns (at most 0.15 ns) after the launch clock, because the 19
entry gates of a tap are balanced only on their means at slow, to 0.03 ns.
Only 67 of the ends are SRAM inputs, which the margin was meant for. The
repair stays at zero margin on the extracted routes. It is now timed at
sign-off's fast corner, where the flow reads +0.062 ns and sign-off +0.057 ns,
so the margin that r03 lacked against sign-off (0.035 ns) is gone from the
comparison, though hold still has little slack on these scan hops.

Worst paths
-----------

``make paths-slice paths-top`` writes the five worst setup and hold paths of
each mode and corner, timed by the flow's extraction at the nominal
capacitance, so setup reads higher than in sign-off (the slice's worst
setup path in sign-off is the compare, +0.198 ns, and in this report a bank
read, +0.394 ns). All five of each, with the stage that dominates each
path, are in ``r04_worst_paths.txt``. The first of each::

  pcr_slice func slow setup        +0.394  u_bank_1.u_macro/A_DOUT[12] -> u_match.read_data_q[76]/D (core/core)
  pcr_slice func slow hold         +0.346  u_scheduler.bank_wdata[193]/Q -> u_bank_3.u_macro/A_DIN[1] (core/core)
  pcr_slice func fast setup        +1.595  evt_miss/Q -> evt_miss (core/core)
  pcr_slice func fast hold         +0.147  u_results.entry_q[2][3]/Q -> u_results.entry_q[2][41]/SCD (core/core)
  pcr_slice shift slow setup      +21.685  in_tag_q[2]/Q -> scan_out[1] (core/core)
  pcr_slice shift slow hold        +0.346  u_scheduler.bank_wdata[193]/Q -> u_bank_3.u_macro/A_DIN[1] (core/core)
  pcr_slice shift fast setup      +22.344  in_tag_q[2]/Q -> scan_out[1] (core/core)
  pcr_slice shift fast hold        +0.147  u_results.entry_q[2][3]/Q -> u_results.entry_q[2][41]/SCD (core/core)
  pcr_top func slow setup          +0.638  u_clkctl.u_reset_sync_core.stage2_q/Q -> u_slice_3/core_rst_n (core/core)
  pcr_top func slow hold           +0.165  u_stats.w_data_q[30]/Q -> u_stats.u_stats_ram_0.u_macro/B_DIN[30] (core/core)
  pcr_top func fast setup          +2.438  tap_b_tvalid -> u_tap_rx_b.u_gate_capture.u_gate/GATE (tap_b/tap_b)
  pcr_top func fast hold           +0.077  u_tap_rx_b.g_entry[5].time_q[29]/Q -> u_tap_rx_b.g_entry[4].time_q[29]/SCD (tap_b/tap_b)
  pcr_top shift slow setup         +0.794  u_tap_rx_a.g_entry[14].last_q/Q -> u_signature_a.crc_q[12]/D (tap_a/core)
  pcr_top shift slow hold          +0.165  u_stats.w_data_q[30]/Q -> u_stats.u_stats_ram_0.u_macro/B_DIN[30] (core/core)
  pcr_top shift fast setup         +4.123  u_tap_rx_a.g_entry[14].last_q/Q -> u_signature_a.crc_q[12]/D (tap_a/core)
  pcr_top shift fast hold          +0.077  u_tap_rx_b.g_entry[5].time_q[29]/Q -> u_tap_rx_b.g_entry[4].time_q[29]/SCD (tap_b/tap_b)

Pictures
--------

``make pictures`` draws the routed top by unit, its core clock trunk, and its
global-route congestion:

.. image:: pcr_top_units.png
   :width: 800

.. image:: pcr_top_trunk.png
   :width: 800

.. image:: pcr_top_congestion.png
   :width: 800

The global route of the final placement ends with no overflow. Its densest
spot lies just under the south edge of ``u_slice_2`` at about (2,797, 428) um,
where the flow's own router also reports its tightest area, and a dense band
runs along the top of the spine from x = 1,150 to 3,200 um, where the register
and statistics signals run east to west.

Weaknesses
----------

- Against the top's own registers (target 4.064 ns at slow), the trunk report
  reads banks 0 and 1 of ``u_slice_0`` 0.19 ns late, and six more slice bank
  pins 0.10 to 0.11 ns late. Each is the sum of two shares. Inside the slice,
  banks 0 and 1 sit 0.086 ns after the slice's register mean (within the
  0.1 ns macro share), and slice 0's branch lands 0.11 ns after the top's
  registers (within the 0.2 ns share between branches). The report's flag
  adds both, so the specification's 0.1 ns macro share is met per slice but
  not against the top's registers. ``check-clocks`` reads core insertion 3.808
  to 4.407 ns and skew 0.599 ns over all core sinks with derates, against
  5.1 ns and 0.7 ns.
- Placement puts most of ``u_clkctl``'s always-on logic (bucket timer, enable
  terms) near x = 2,800 um, mid-spine. Only the gate column and the enable
  registers stand at the west end, as the floorplan section describes.
- The flow's own reports time at the nominal extraction, so its final setup
  figure reads about 0.1 ns higher than sign-off's at the top.
- The congestion picture is drawn by the open global router on the final
  placement. Its totals agree with the flow's router (26.9% against 28.2% of
  capacity) but its split between layers does not.
