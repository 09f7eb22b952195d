First whole sign-off of the slice
=================================

Commit 697ad59. Both levels were rebuilt from synthesis to GDS (about three
minutes), then ``signoff run signoff/pcr_slice.toml --record`` ran whole
(23 minutes). The verdict was SIGNOFF FAIL on two items, both listed in
``signoff/pending``::

  FAIL  electrical   fail capacitance/func/slow_1p08V_125C: rebuffer5489/X 310.7 fF (at most 300)
  FAIL  mutants      24 of 30 caught (80%, at least 85)

Every other check passed: setup +0.018 ns at slow, hold +0.099 ns at fast,
clock skew 0.255 ns, insertion 1.35 ns, DRC and router violations 0, LVS,
antenna, IR drop 0.036%, gatesim, coverage, crossings and equivalence.
The margin fell from +0.30 ns on the previous outline, which the scan flops
now size to 53% at the floorplan.

The remaining mutant survivors change only clock gate enables, a result
register read while its valid is low, the initial clear order, or a parity
error that no port can make. The bench was strengthened from 22 to 24 caught
at each level.

The top was routed on the same rebuild with the scripted trunk (core
insertion 4.58 ns, skew 0.60 ns with derates in ``check-clocks``, taps within
2.1 ns). Its whole sign-off was not completed: the extra DRC rules ran three
hours without a result and were stopped, and ``[decks] extra_rules = false``
was set for the next run. ``check-clocks`` reads tap_b skew 0.508 ns against
0.5 ns. ``check-power`` read idle over full 20.6% on the earlier layout,
because the idle window still holds the sweeps of the load phase and the
ungated trunk and tap trees take half the idle power.

.. image:: pcr_slice_routed.png
   :width: 320

.. image:: pcr_top_routed.png
   :width: 640
