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

The change is written as a patch to the release 1.0 RTL and testbench
(``eco/release_1_1.patch``). The release 1.0 sources stay as they are, so the
release 1.0 databases still rebuild from them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``pcr_regs``
     - ``delay_alarm_q`` (32 bits, reset all ones), written through the
       existing handshake at word 13 (0x034) and read back there.
       ``alarm_q`` registers the alarm event from the record unit, as the
       other event inputs are registered. ``alarms_q`` is a plain 32-bit
       counter of those events, read at word 48 (0x0C0)
   * - ``pcr_record``
     - ``alarm_q`` loads ``match_delay > delay_alarm`` with the other record
       fields and drives ``rec_tdata[43]``. The alarm event is
       ``rec_tvalid & alarm_q``
   * - ``pcr_apb``
     - word 13 joins the core read-write words and word 48 the core read-only
       words, so neither answers with ``apb_pslverr`` any more
   * - ``pcr_top``
     - the threshold from ``u_regs`` to ``u_record``, and the alarm event back

Timing of a write. The write strobe loads ``delay_alarm_q`` at core edge W. The
compare reads the register directly, so the record loaded at edge W+1 and every
later one uses the new value. The compare sits in the existing record stage,
between ``u_stats.p0_delay_q`` and ``u_record.alarm_q``, with no new cycle, so
the record latency stays 9 and 10 cycles.

Counter settle. The event counters of release 1.0 carry between two 16-bit
halves in a second cycle, and a read waits for ``counters_settled``. The alarm
counter adds in one cycle instead, so it is settled at every edge, and the
read's wait and the gate's busy term keep their release 1.0 logic. An alarm
event is always a record event of the same cycle, so ``record_q`` already keeps
the statistics gate open for the edge that counts it.

Clocks, reset and scan. All new flops are in units on the statistics gate and
take ``core_rst_sync_n``. They are mux-D scan flops added to a core chain of
the top, so the chain lengths change and the scan ports do not.

Physical change
---------------

The ECO runs on the routed and filled top of release 1.0, as a stage of its
own with its own database (``make eco``).

1. Synthesis of the patched RTL with the release 1.0 script.
2. A comparison of that netlist with the routed netlist of release 1.0, by
   register, port and macro pin names and by the logic function of every net
   (``scripts/eco_diff.py``). It lists the registers whose next state or the
   outputs whose value changes, the new registers, the cells that each new
   cone needs, the existing nets that it reuses, and the release 1.0 cells
   that no longer drive anything.
3. In the routed database: remove the filler cells, add the new cells beside
   the logic they join, legalize them with every release 1.0 cell locked,
   connect each new flop's clock to a leaf of the statistics gate's tree that
   has a free load, link the new flops into a core scan chain, remove the dead
   cells, route the changed nets incrementally, repair setup and then hold on
   extracted routes at sign-off's corners, fill, and write the database, DEF,
   netlist and SPEF.
4. GDS, hand-off views and sign-off as for release 1.0, with a configuration of
   its own whose ``[frozen]`` table compares the ECO layout with the release
   1.0 one.

Figures
-------

The cell and net counts, the timing before and after, and what was checked are
in the ECO run record.
