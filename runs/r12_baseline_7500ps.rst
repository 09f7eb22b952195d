r12: release 1.2 timed at 7.5 ns
================================

The routed layouts of release 1.2 (commit ea80fe4) were timed with the core
clock at 7.5 ns and 0.225 ns of setup uncertainty (commit 1fd0adc), without
any other change. This is the baseline of the speed plan. Sign-off's own
timing ran as ``signoff run signoff/NAME.toml --only
corners,parasitics,slack,clocks`` on each level:

.. code-block:: text

   pcr_slice
   fail recovery/func/slow_1p08V_125C: -0.026604 ns, core_rst_n to u_scheduler.bank_enable[3]/RESET_B; 4 of 187 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.56179 ns, u_match.read_data_q[143]/Q to u_match.result_bearer_q[7]/D; 55 of 7042 endpoints miss, by 9.791 ns in all
   pcr_top
   fail recovery/func/slow_1p08V_125C: -0.1057 ns, u_clkctl.u_reset_sync_core.stage2_q/Q to u_clkctl.slice_enable_q[3]/RESET_B
   fail setup/func/slow_1p08V_125C: -0.37763 ns, u_regs.addr_q[1]/Q to u_regs.rdata_q[26]/D; 126 of 16519 endpoints miss, by 9.223 ns in all
   fail min_period/func/slow_1p08V_125C: -0.62221 ns, u_slice_0/core_clk; 4 of 4 endpoints miss

Hold at slow and fast, the shift mode and every clock-gating check passed at
both levels.

Classes
-------

``make classes-slice`` and ``make classes-top`` (new, ``flow/speed_classes.tcl``)
put every failing endpoint into a class by its check and the units of its ends,
and split the worst path of each class into memory, cells, wires, setup,
uncertainty, port budget, nominal skew and the clock derate on the branches
that launch and capture do not share, net of the common-path credit. They ran
on the parasitics that the sign-off runs above extracted, so the slacks are
sign-off's. ``make classes-flat`` (``flow/flat_classes.tcl``) does the same for
the top and four slice copies in one session, on the flow's extraction scaled
as sign-off scales it. The full output is ``r12_endpoint_classes.txt``, and
the table with the causes is in the speed plan. The worst paths showed:

- Logic mapped and sized for 8.333 ns: the compare starts with a
  ``buf_1`` on 245 fF (1.15 ns) after a read data register of the smallest
  size, and its parity is a chain of five ``xnor2_1``; the APB read select has
  a ``buf_2`` on 184 fF.
- After the hits (5.9 ns) the compare spends 2.9 ns on the age order, the
  encode of the oldest hit, the choice between hit bank and target, the
  decode and the fan-out to 41 field bits.
- The statistics read has nothing but the memory (6.930 ns), setup, the
  uncertainty and 0.092 ns of clock derate, with the memory clocked
  0.047 ns after its registers.
- The core reset crosses 3.6 mm in 21 cells (3.9 ns) before the slice's own
  tree takes another 2.8 ns.

Flat, the only hold miss was the record port's -0.003 ns at fast, with port
budgets counted from a register that the flat session picked over all
registers of the chip.

Not run
-------

The DRC, LVS, power and function checks were not run on the baseline, since
the layouts and RTL were those of release 1.2. The flat class run used the
flow's extraction, not sign-off's.
