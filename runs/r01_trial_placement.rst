Trial placement of both levels
==============================

Commit f2cb555, ``make place-slice``, ``make abstract-slice`` and
``make place-top`` with 4 threads. The whole run takes about a minute.

This run set the slice queue depth and checked the floorplans and the placed
timing before any clock tree.

Size
----

The slice was synthesized at each accepted queue depth before the outline was
set. Counts include the four bank macros.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Synthesized slice cells
   * - 8
     - 7,578
   * - 16
     - 10,202
   * - 24
     - 12,872
   * - plan
     - 16,000

Depth 24 comes nearest the plan and is now the default. The slice stays about
20% under the planned 16,000 cells at the largest accepted depth. The top's
own logic is 26,044 synthesized cells against 14,000 planned. The tap FIFOs
(16 entries of 115 bits in each tap) and the bearer enable table (512
registers) take most of it. No function was padded or cut to move either
count.

Placed timing
-------------

Both levels meet setup with scan flops, clock gates, derates and the
uncertainty. The worst paths at both levels are SRAM read data into its
register, as the plan expected::

  u_bank_3.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.803
  u_match.read_data_q[192]/D (sg13g2_sdfrbpq_1)                   6.965
  slack (MET)                                                     0.779

  u_stats.u_stats_ram_1.u_macro/A_DOUT[9] (RM_IHPSG13_2P_512x32)  6.919
  u_stats.p2_read_q[41]/D (sg13g2_sdfrbpq_1)                      7.063
  slack (MET)                                                     0.712 (top, worst)

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Setup WNS
     - Hold at ideal clocks
     - Global route overflow
   * - pcr_slice
     - 1091.5 x 1493.1
     - 58.5% placed (53% target at the floorplan)
     - +0.779 ns
     - -0.633 ns (SRAM input hold)
     - 0, 12.8% of tracks used
   * - pcr_top
     - 4500.0 x 1905.1
     - 61.8% placed, slices counted as macros
     - +0.712 ns
     - -0.469 ns
     - 0, 23.4% used, tightest gcell 118% above the statistics memories

The outlines are smaller than the plan's 1.2 x 1.65 mm slice and 5.0 x 2.0 mm
die, because the slice has fewer cells than planned. The spine grew from
300 um to about 410 um because the top's own logic is larger.

.. image:: pcr_slice_placed.png
   :width: 320

.. image:: pcr_top_placed.png
   :width: 640

Not run
-------

Clock trees, routing, extraction, hold repair and sign-off timing. The top
was timed with a model of the placed slice with ideal clocks.
