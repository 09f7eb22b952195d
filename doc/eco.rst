Release 1.1 ECO: delay alarm
============================

Release 1.1 flags records whose delay is over a programmable threshold and
counts them. It is made as a functional ECO on the routed top of release 1.0,
because the top's layout is frozen at this point of the chip's schedule. The
slice, the ports, the SRAMs, the clocks, the record latency and the throughput
do not change. The behaviour at the ports is in the interface document
(Records, Registers).

Logic change
------------

The change is a patch to the release 1.0 RTL, testbench and reference model
(``eco/release_1_1.patch``). The release 1.0 sources stay as they are, so the
release 1.0 databases still rebuild from them, and ``make eco-source`` applies
the patch to a copy in ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``pcr_regs``
     - ``delay_alarm_q`` (32 bits, reset all ones), written through the
       existing handshake at word 13 (0x034). ``alarm_q`` registers the alarm
       event from the record unit, as the other event inputs are registered,
       and ``alarms_q`` counts those events (word 48, 0x0C0). A read of either word loads ``alarm_rdata_q`` and
       ``alarm_read_q`` in the cycle in which the other words load
       ``rdata_q``, and the bridge's read data takes ``alarm_rdata_q`` when
       ``alarm_read_q`` is set
   * - ``pcr_record``
     - ``alarm_q`` loads ``match_delay > delay_alarm`` with the other record
       fields and drives ``rec_tdata[43]``. The compare is made byte by byte
       and joined. The alarm event is ``rec_tvalid & alarm_q``
   * - ``pcr_apb``
     - word 13 joins the core read-write words and word 48 the core read-only
       words, so neither answers with ``apb_pslverr`` any more
   * - ``pcr_clkctl``
     - ``presetn`` reaches the reset of the bridge's core side through a
       two-flop synchronizer (``u_sync_presetn``), bypassed in scan mode
   * - ``pcr_top``
     - the threshold from ``u_regs`` to ``u_record``, and the alarm event back

We chose three details for the ECO rather than for the function:

- The alarm words have a read register of their own. Put into the case
  statement of the other words, they changed the whole read multiplexer of
  ``rdata_q``, which the synthesis then built anew, and the ECO grew to about
  1,430 new cells with 1,630 removed. With the register beside it the
  multiplexer is unchanged.
- The compare is split into bytes. As one 32-bit compare it was mapped to a
  carry chain of about 30 gates, and the routed path from ``u_stats`` to
  ``u_record.alarm_q`` kept 0.06 ns of setup slack at the slow corner.
- The ``presetn`` synchronizer answers finding ECO-4 of the review. It applies
  to every core register, not only to ``DELAY_ALARM``.

Timing of a write. The write strobe loads ``delay_alarm_q`` at core edge W. The
compare reads the register directly, so the record loaded at edge W+1 and every
later one uses the new value. The compare sits in the existing record stage,
between ``u_stats.p0_delay_q`` and ``u_record.alarm_q``, with no new cycle, so
the record latency stays 9 and 10 cycles. The threshold crosses about 2 mm of
the spine from ``u_regs`` to ``u_record`` in that cycle, which the layout
stage buffers.

Counter settle. The event counters of release 1.0 carry between two 16-bit
halves in a second cycle, and a read waits for ``counters_settled``. Both halves
of the alarm counter count at the same edge instead, so it is whole at every
edge, and the read's wait and the gate's busy term keep their release 1.0 logic.
The upper half counts when the lower half is all ones, which a register
(``alarms_low_full_q``) holds from the lower half's next value. As a plain
32-bit add, or with that AND formed beside the lower adder, synthesis built one
carry chain through all 32 bits, and the routed counter missed setup by up to
0.57 ns at the slow corner. An alarm
event comes with a record event in the same cycle, so the statistics gate
passes the two edges that register and count it exactly as it does for the
record count. Its registered enable follows ``rec_tvalid`` (the record unit's
busy) for the first and the register block's pending events for the second.

Clocks, reset and scan. The new registers of ``u_regs`` and ``u_record`` are
on the statistics gate and take ``core_rst_sync_n``. The ``presetn``
synchronizer is on the ungated core clock beside the other reset
synchronizers of ``u_clkctl`` and takes ``core_rst_n``. All new registers are
mux-D scan flops linked into the top's core chains, so the chain lengths change
and the scan ports do not.

Physical change
---------------

The ECO is a stage of its own (``make eco``) on the routed and filled top of
release 1.0, and writes its own database, DEF, netlist, SPEF and GDS under
``build/eco``.

1. Synthesis of the patched RTL with the release 1.0 script.
2. Comparison of that netlist with the routed netlist of release 1.0
   (``scripts/eco_diff.py``). Registers, ports and macro and slice pins keep
   their names in both and are the free inputs. Every endpoint (register data
   and reset, clock gate enable, macro and slice input, output port) is
   compared on random patterns, and each one that looks the same is proved
   equal by a combinational equivalence proof. The endpoints that differ get
   the cone of the new netlist, and a net of that cone is taken from the
   routed design instead where a proof shows that a routed net computes the
   same. The release 1.0 cells that then drive nothing are removed. The
   comparison writes the plan for the layout stage and the ``[frozen]``
   exceptions of sign-off.
3. The layout stage takes out the fill, removes the dead cells, adds the new
   cells at the mean place of what they connect to and legalizes them with
   every release 1.0 cell locked. New registers are also drawn to the release
   1.0 registers that they join: the threshold register to the record unit,
   whose compare reads it in every cycle, the alarm read registers to
   ``rdata_q``, the counter to the record counter and the ``presetn``
   synchronizer to the bridge's reset synchronizer. Each new register joins a leaf of its own
   regional gate's tree where one within 40 um has a free load. The leaves
   near the new registers are full (8 loads, the kit's fanout limit), so the
   registers hang eight at a time on new leaf buffers, of the same cell as
   their neighbours, under the nearest net of the level above with a free
   load. The new registers of each gate are linked into the core chain in
   front of the nearest register of that gate. The changed nets are routed
   again incrementally, and slew and load, setup and hold are repaired at
   global route and again on extracted routes at sign-off's corners, with
   the release 1.0 cells and the nets outside the change marked untouchable,
   so that repairs only size new cells and buffer the nets of the change. The
   release 1.0 fill goes back under its own names wherever no new cell
   stands, and new fill closes the remaining gaps.
4. GDS, hand-off views and sign-off as for release 1.0, with a configuration
   of its own (``signoff/pcr_top_eco.toml``) whose ``[frozen]`` table compares
   the ECO layout with the release 1.0 one.

Figures
-------

The cell and net counts, the timing before and after, and what was checked are
in the ECO run record.
