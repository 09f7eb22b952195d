r14: both levels closed at 7.5 ns
=================================

The speed plan's fixes were taken one at a time from the baseline of run r12,
each judged on its own routed layout by sign-off's timing (``signoff run
--only corners,parasitics,slack,clocks``) and by ``make classes-slice`` or
``make classes-top`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Slice setup / hold (ns)
     - Top setup / hold (ns)
   * - Release 1.2 layouts at 7.5 ns (r12)
     - 1fd0adc
     - -0.562 / +0.113
     - -0.378 / +0.060
   * - Whole flow at 7.5 ns, release 1.2 RTL
     - 1fd0adc
     - +0.064 / +0.123
     - not built
   * - One-hot oldest-hit select
     - e5e649d
     - +0.029 / +0.131
     - stopped at global route, -0.108
   * - Stats read registers 0.214 ns late
     - dad114c
     - as above
     - +0.085 / +0.057
   * - Clock edges aimed at 0.1 ns, read registers 0.226 ns late
     - 1c9fc5f
     - as above
     - +0.079 / +0.070, core skew 0.755 ns
   * - Read port clocks up to 0.09 ns early, read registers 0.131 ns late
     - b77041c
     - as above
     - +0.110 / +0.067, core skew 0.676 ns

Re-synthesis and repair at 7.5 ns
---------------------------------

The flow takes its period from the constraints, so synthesis, placement and
every repair step aimed at 7.5 ns once the clock changed. On the release 1.2
RTL the slice then met sign-off's setup at +0.064 ns: the compare's weak
drivers were sized up, and the reset release rose to +0.30 ns. The first
routes stopped at extraction with 45 open nets: a repair on the extracted
routes had taken the detailed wires off nets that it tried and left as they
were, and the flow routed again only the nets on cells that it had changed.
The flow now routes every unwired net again after each repair (commit dad114c).

Four-bank compare
-----------------

With the one-hot select (commit e5e649d) the compare's worst path reads
+0.129 ns and the delay subtract +0.303 ns, on the parasitics of that slice's
sign-off run. The slice's worst path is now a bank read at +0.029 ns, the
memory's 6.819 ns with two inverters of repair and 0.33 ns of setup:

.. code-block:: text

   u_bank_2.u_macro/A_DOUT[43] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.8192   8.3063
   rebuffer4550/Y (sg13g2_inv_8)                                   0.0681   8.3744
   rebuffer4549/Y (sg13g2_inv_16)                                  0.0694   8.4439
   u_match.read_data_q[171]$_DFF_P_/D (sg13g2_sdfrbpq_2)           0.0188   8.4627
   library setup time                                             -0.3307   8.4913
   slack (MET)                                                              0.0287

``make check-rtl-equivalence`` proves the synthesized slice equal to release
1.2's RTL from reset, and reports not equivalent on a copy whose age order was
reversed.

Statistics memory read
----------------------

At global route the top stopped on the flow's floor of -0.1 ns: the 96 read
registers of the statistics memories missed by up to 0.108 ns, the only class
left. The memory pins stayed at the register target, and a buffer on each leaf
net of the read registers clocks them later. Their own paths into the update
pipeline had 1.5 ns to spare. One buffer level gave +0.119 to +0.131 ns of
lag, two gave +0.214 to +0.226 ns; with one level the read missed by 0.028 ns,
with two it met. But two levels made these registers the latest core sinks, and
``make check-clocks`` read 0.755 ns of skew over all core sinks, slice
registers included, against the limit of 0.7 ns (earliest 4.054 ns, latest
4.809 ns at slow).

The flow had also padded the memories' read port clock pins to the register
target: the tree put them early, and a ``buf_1`` went in front of each. Those
pins are now left early by up to 0.09 ns, inside their 0.1 ns share (-0.078
to -0.086 ns in the trunk report), and one buffer level on the read registers
is enough: top setup +0.110 ns, hold +0.067 ns, core skew 0.676 ns.

Clock tree power
----------------

The first top that met timing read 54.365 mW at full load in ``make
check-power`` at 8.333 ns with the locked cases, 4.4 mW over release 1.2 at
the same clock, so about 60 mW at 7.5 ns. The top's leaf clock buffers took
2.5 mW of the difference:

.. code-block:: text

   leaf buffers of the top   buf_4   buf_8   buf_16   power at 8.333 ns
   release 1.2                 421     672       74     7.096 mW
   first 7.5 ns top            123     836      215     9.590 mW

The tree builder aimed at sharper edges (70 ps at the stats registers against
86 ps), which we saw as soon as the tree was built, before any repair. With an
edge aim of 0.1 ns at the register clock pins the leaves came back to 483,
623 and 55, and full load at 7.5 ns read 56.205 mW against the bound of
58.3 mW. On the final layouts (read registers one buffer late) ``make
check-power`` reads 56.633 mW at 7.5 ns, idle 6.0%, and 51.002 mW at
8.333 ns with the 120 MHz cases (``POWER_TEST="+test=workload
+period_ns=8.333"``), against release 1.2's 49.950 mW: the grade costs 2.1%
at the old clock.

What was not run
----------------

Each intermediate layout was judged by sign-off's timing checks only; the
whole sign-off ran on the last one (release record). The bank read registers
were not moved, since the flow already places them beside their pins, and no
reset spine was built.
