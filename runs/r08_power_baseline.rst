Power baseline of release 1.1
=============================

Before any change for release 1.2 we measured where the power of the release
1.1 layout goes at the sustained workload. The layout is that of commit
cd7d7a2 (the routed slice of release 1.0 and the ECO top), rebuilt in the
build cache from that commit. ``make check-power`` ran on it with the
instance report added in 755105f, and ``scripts/power_groups.py`` split every
leaf cell's power by level, kind, unit, regional gate and register group,
with each group's clock and change duties from the same workload run
simulated again. The report is ``runs/r08_power_baseline.txt``. Its sums equal
the router's summary (68.5102 mW of standard cells at full load, 3.0139 mW
idle) to the last digit, and the split by kind equals the summary's
Sequential, Clock and Combinational groups.

The script was seen to fail on six bad inputs: a missing dump, an instance
that the netlists lack, a summary total raised by 1%, a dump cut before the
end of the window, a group with no clock edge in the dump, and a scope that
the dump does not hold.

What the figures say::

  level           cells  sequential  clock gates  clock tree  combinational  standard cells
  top             99768     15.3524       0.1560     14.2053         5.2292         34.9430
  slices (4)     289532     17.8765       0.0000     13.8224         1.8684         33.5673

  slice  u_queue.entry_q[][]     4   1728    6912    8.9832     0.5071  core          0.0001  -
  top    u_stats.u_merge.entry_q[]  1    672     672    1.7317     1.0000  core          0.0000  -
  slice  u_match.read_data_q[]   4    256    1024    1.4489     0.5071  core          0.0129  -

- The slice clock runs in about half the core cycles at full load (regional
  gate open duty 0.47 to 0.54), and the stats and front-end clocks run all
  the time.
- In the slice, the request queue's entries (a third of the chip's flops)
  change in one cycle of ten thousand in which their clock runs, because the
  scheduler takes most requests straight from the input register. They draw
  9.0 mW, 13% of the total.
- The clock trees draw 28.0 mW, and the slice trees 13.8 mW of that, because
  every register's clock pin hangs on a leaf whether it loads or not.

These figures led to the plan in ``doc/power.rst``: local clock gates on the
slice's register enables, which synthesis infers, with the other methods
not taken for the reasons given there.

Review
------

The plan was reviewed by a reviewer with no part in it, from the
requirements, the specification and the plan, with the gated slice's
netlists and reports of that time as evidence. The five findings (PWR-1 to
PWR-5) are in the fourth table of ``doc/design_review.rst``. Their fixes are
in the plan, the flow (banks aimed against the routing drift, the routed
bank check) and the clocks check (``scan_en`` on every gate).

Not run
-------

- The load duty of the ungated groups: the release 1.1 netlists fold every
  enable into its register's data logic, so only the change duty is known
  there. The load duty of the gated groups is their gates' open duty in the
  gated layout (run r10).
