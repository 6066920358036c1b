First placements
================

Run ``place-noabc`` took the full RTL at 64 correlators through the flow with ``SYNTH_ARGS = -noabc``,
on the planned 2800 x 1856 um die. Run ``place-abc`` repeated it with the flow's ABC mapping.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-noabc
     - place-abc
   * - placed standard cells, taps aside
     - 65,306
     - 55,908
   * - taps
     - 40,337
     - 40,337
   * - cell area, taps included (um2)
     - 655,000
     - 625,297
   * - utilization of the core less the keep-out
     - 51.7%
     - 51.1%
   * - core_clk setup, ss (ns)
     - +2.199
     - +2.208
   * - axi_clk setup, ss (ns)
     - +3.002
     - +3.044
   * - fe_clk setup, ss (ns)
     - +1.421
     - +1.422
   * - worst hold, ff (ns)
     - +0.117
     - +0.117

Both meet the placed bound (core_clk no worse than -0.64 ns, the other clocks within 5% of the
period) with ideal clocks, 5% OCV (10% on the SRAMs) and the uncertainties. The ABC mapping gives 14%
fewer cells at the same slack, which is nearer the planned cell count, so the flow uses it.

The check script reported the one miss:

::

    check: FAIL utilization: 51.1% of the core less the keep-out (cells 625297 um2, macros 1897943 um2), 46% +- 3 required

The die is therefore enlarged at 1.5:1 until the starting utilization is 46%. A global-route trial on
``place-noabc`` (met1 to met4, no clock tree) gave a total overflow of 17 (met2 13, met1 2, met4 2),
at ``u_region``'s north pin edge near (2540, 897).

Neither run had a clock tree, scan chains or routing, so hold and port budgets are not final.
