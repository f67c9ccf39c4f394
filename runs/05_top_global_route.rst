Top clock trees and global route
================================

The top of run T10 was taken through the new stage ``groute-top``: trees for
``clk`` and ``pclk`` with the SRAMs' clock pins hung on the register tree and
the lanes balanced by the internal latency of their views, setup repair with
propagated clocks and the constraints read again, then global route on M1 to
M7 with the pair buses, the context push and the pass-through held to M6 and
M7. Hold repair was not run.

Lane views
----------

Against the lane's views as the flow writes them (run G1), from the placed
lane before its tree, the lane's ``clk`` pin carries no latency and the load
of every register clock pin in the lane::

  pin("clk") { capacitance : 1730.9993; ...
    timing_type : max_clock_tree_path;  cell_rise(scalar) { values("0.00000"); }

The leaves that drive the four lane pins reached 2,454 ps of slew and the tree
grew 36 levels deep, with 1.1 to 1.2 ns of latency. The reset bound, which
counts from the registers' mean arrival, then failed first (``rst_n`` into
``u_core_reset.u_sync.meta``, -329.9 ps). Views written from the lane's
global-route database with its tree counted (``lane-tree-views``, run G3)
give the ``clk`` pin 2.45 fF and 418 to 475 ps of internal latency at SS.
The lanes' registers then land within -22 to -1 ps of the top's mean
arrival, so the lanes are balanced.

The top's own tree
------------------

What is left is the spread of the top's own registers, which arrive from
about 620 to 1,052 ps, and the clock gates, which see ``clk`` up to 386 ps
before their last register::

  setup  m_axis_tready -> u_out_slice.u_cg_skid.u_icg/ENA      -62.8 ps
  hold   s_axis_tdata  -> u_in_slice.g_entry[*].data_q         -261.5 ps (SS)

Both come from registers at the ports that are clocked far from the mean
arrival that the port budgets count from.

Two causes were found. Many of the top's 125 clock gates drive registers
spread across a whole strip (each input-buffer entry's gate drives 257
registers over 326 um), so the tree under a gate is 4 to 5 buffers and about
300 ps deep and the builder clocks the gate that far ahead of its
registers. And the builder estimates clock wires on M5, while the router put
much of the tree on lower layers, so the north strip came out 100 to 200 ps
later than built. The stage now copies every gate whose registers spread
beyond one 55 um square, one copy placed among the registers of each further
square (59 gates gained 169 copies), holds the clock nets above the leaves
on M5 to M7, and rebalances the tree on the routed parasitics after the
first global route (run G6). The top's own registers then arrive within 770
to 872 ps. Setup still fails by 43.4 ps, on ``s_axis_tvalid`` into the copied
gates of the input buffer, which the enable reaches through about 340 ps of
repeaters while each copy is up to 160 ps ahead of its registers. The worst
hold is ``pt_in[332]`` into ``u_pt_stage1`` at SS (-139.3 ps) and a lane's
write-back into ``g_link[2].wb_data_q`` at FF (-98.8 ps). The copied gates
were not proved against the RTL, and the clock slew after rebalancing was not
checked.

Reserved M6 band
----------------

The band is the top 40 um of each lane, 625 M6 tracks, with M1 to M5 closed
by the lane. In G3 the busiest vertical line through it carries 344, 391, 451
and 383 nets on M6 over lanes 0 to 3 (55% to 72%), of which 87 to 180 are
pair-bus nets and 47 to 183 context-push nets. No gcell of the band
overflows, so the reservation of review finding R9 holds in revision A. The
pass-through takes 58 to 103 of those tracks. The router's tightest spot on
the die, 138%, lies at the top of lane 2's band.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lane views
     - setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - overflow M1 to M7
     - clk skew (ps)
     - clk latency (ps)
   * - G1
     - placed lane
     - -329.9 / -51,572
     - -318.3 / -225.1
     - 0 on every layer
     - 492.9
     - 970 to 1,551
   * - G3
     - lane with its tree
     - -62.8 / -9,638
     - -261.5 / -182.4
     - 0 on every layer
     - 386.4
     - 348 to 1,052
   * - G6
     - lane with its tree, gates split at 55 um
     - -43.4 / -1,391
     - -139.3 / -98.8
     - 0 on every layer
     - 234.6
     - 287 to 866

Flat timing of G3 with the lane's global-route netlist in each lane, at SS
with parasitics estimated from placement, gives -38.2 ps of setup
(``u_lane3`` to ``scan_out[28]``) and -99.3 ps of hold (a lane's write-back
into ``g_link[2].wb_data_q``) across the lane boundaries. The overflow and
band counts come from the global-route guides. Hold repair, detailed
routing, DRC, extraction, power and IR were not run, and revision B was not
routed.
