Second whole sign-off of both levels
====================================

Both levels were rebuilt from synthesis to GDS on a fresh build folder, then
``signoff run --record`` ran whole, one level at a time, from clean checkouts:
the slice at commit b2bc629 (27 minutes on 5 cores) and the top at commit
5afac45 (10 minutes on 10 cores). Both end SIGNOFF OPEN. Every check passes
except mutants at both levels, and the top's ``levels`` check, which is open
because the slice is open::

  pcr_slice  OPEN  mutants  24 of 30 caught (80%, at least 85); control 17 of 20
  pcr_top    OPEN  mutants  25 of 30 caught (83%, at least 85); control 16 of 20
  pcr_top    OPEN  levels   pcr_slice: build/signoff/pcr_slice/report.json says OPEN

The top's DRC ran without the deck's extra rules (``[decks] extra_rules =
false`` in its configuration), as the sign-off command's release bars do for
designs over 10,000 cells, because with them the first attempt ran three hours
without a result. The slice's DRC ran the full deck.

Slice capacitance
-----------------

The first sign-off failed one pin at slow::

  fail capacitance/func/slow_1p08V_125C: rebuffer5489/X 310.7 fF (at most 300)

A repair buffer had been placed at the west end of the channel between banks 1
and 2, 330 um from its driver, and its two loads lay in the channel below, so
its net went round bank 1. The router's own extraction read 283 fF on that
net, sign-off's 310.7 fF, so the flow's final report showed nothing. The routed
slice now gets ECO rounds on its extracted routes (``flow/route.tcl``): loads
and slews are repaired with the flow's 20% margin, the new and resized cells are
legalized with every other cell locked, and their nets are routed again, until a
round changes nothing. Here round 1 resized 2 cells and added 8 buffers, round 2
one of each, and round 3 nothing. The first buffer of round 1 again landed at
the channel's west end and read 307.7 fF at sign-off, which is why the rounds
repeat.

Top electrical and tap skew
---------------------------

The top's first electrical run failed 18 scan enable pins (worst
``u_clkctl.g_slice_gate[2].u_gate.u_gate/SCE`` 3.081 ns against 2.507 ns) and
12 ``tap_a_tuser`` inputs without a port buffer. The trunk script moves the
regional gates and their enable registers into the gate column after the scan
enable tree is built, which left their SCE pins on leaves up to 2.3 mm away. Each
group of six now gets its own buffer beside the column, fed from the port. The
setup repair had removed the buffers behind the twelve inputs, so every port
buffer is now kept from the timing repairs.

``check-clocks`` read tap_b skew 0.465 ns on rising edges (0.508 ns on falling
ones) against 0.5 ns. The tap_b drop gate's subtree came out 0.2 to 0.27 ns
faster once extracted than on its global routes, and only the core branches
were balanced again after routing. The tap and APB gates are now balanced in
the same routed rounds, and a hold ECO on the extracted routes follows the new
pads (81 cells, then 6, then none).

The first top run after these changes stopped its netlist checks at once: the
new buffers had the names of their nets, which the netlist reader refuses
(commit 5afac45 renames them).

Idle power
----------

``check-power`` read 21.0% idle over full on this layout with the old idle
window, which opened 1 us after the last record. The banks then still held the
load phase's entries, so each bucket change ran a sweep over full banks with
the slice gates open, and sequential cells took 6.43 mW of the 14.3 mW idle
figure. The workload run now opens its idle window after four bucket changes,
once every bank has been swept empty, and keeps it 3.5 periods long. The
figure is 4.9% on the final top (load 68.16 mW, idle 3.31 mW of standard
cells).

Mutants
-------

The bench gained three checks: sweep walks of nearly a whole bank in an idle
chip timed across four bucket changes (window run), a whole period of live
entries in every bank of slice 0 with losses left to the sweep (window run), and
all credits of three slices returned after a clear-all (saturation run). They
catch top mutant 8 and slice control mutants 90 and 103. The remaining
survivors were each run against all twelve tests with every record beat and APB
response traced. None changes a value at a port:

- gate enables held open or closed one cycle late (slice busy, slice_active,
  register busy, match and sweep pending), which move a record by one cycle or
  cost power,
- the order of the initial bank clear, which zeroes all 512 rows before any
  request is served,
- the sweep's finish at a bucket change, which the timer never makes during a
  sweep,
- a miss flag whose lost reset is reloaded through the open gate at every core
  reset,
- a result field read only together with its valid, and a row parity that no
  port sequence can corrupt (the bench does not reach inside the design).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pcr_slice (b2bc629)
     - pcr_top (5afac45)
   * - Setup slack, slow
     - +0.021 ns
     - +0.263 ns
   * - Hold slack, fast
     - +0.099 ns
     - +0.054 ns
   * - Electrical
     - pass (was 310.7 fF on one pin)
     - pass (was 18 slew pins, 12 ports)
   * - Static IR drop
     - 0.036%
     - 0.119%
   * - DRC, router violations
     - 0, 0
     - 0 (without extra rules), 0
   * - LVS
     - pass, 72,218 instances
     - pass, 98,765 instances
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.6%, 98.0%
   * - Mutants, all and control
     - 24 of 30, 17 of 20 (19 of 20 with the bench of 0551446, at d3fddd5)
     - 25 of 30, 16 of 20
   * - Placed cells, die
     - 19,720, 1,121.76 x 1,538.46 um
     - 40,169, 4,620.96 x 1,988.28 um
   * - Power, workload at typ
     - 11.6 mW
     - 93.1 mW

The project's own checks pass on the same layouts: scan shift through all 13
top chains (20,756 flops with the slices'), no unknown control output after
reset, core insertion at most 4.56 ns and skew 0.60 ns with derates, tap_a
skew 0.32 ns and tap_b 0.37 ns, utilization 52.98% and 51.74% at the
floorplan, idle over full 4.9%, and flat timing in both modes at slow and fast.
The trunk report with the power figure is ``trunk_report.txt``.

Weaknesses
----------

- The top's port buffers are kept from every repair after the clock tree, so
  none can be resized there. Some ``sg13g2_buf_1`` output buffers drive about
  0.21 pF, under the 0.3 pF limit.
- The top's setup slack fell from +0.384 ns to +0.263 ns with these changes.
  The worst path (``u_regs.addr_q[2]`` to ``rdata_q[30]``, a read multiplexer
  with slews near 1 ns) reads +0.836 ns in the flow's own extraction. The
  share of each change in the loss was not measured.
- The top's hold ECO runs with no margin, because the stage's 0.10 ns margin
  added about 3,800 buffers. Hold at sign-off is +0.054 ns.
- The bench's latency figure counts from a derived FIFO read that assumes an
  open front-end gate, so it reads one cycle over the pipeline.

From a clean checkout
---------------------

``make signoff SIGNOFF_CORES=6`` ran in a fresh clone of commit d3fddd5 with an
empty build folder (29 minutes). Its layouts equal the ones above line for
line, and the sign-off command's ``record`` check found every figure equal to
``signoff.csv``. The summary it printed::

  pcr_slice: SIGNOFF OPEN pcr_slice (not signed off): 28 passed; open: mutants
  pcr_top: SIGNOFF OPEN pcr_top (not signed off): 29 passed; open: mutants, levels
  check-scan: PASS
  check-xprop: PASS
  check-clocks: PASS
  check-utilization: PASS
  check-power: PASS
  trunk-report: PASS
  check-flat-timing: PASS

.. image:: pcr_slice_routed.png
   :width: 320

.. image:: pcr_top_routed.png
   :width: 640
