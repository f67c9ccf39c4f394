Placement with setup met at both levels
=======================================

The third round placed both levels from the RTL of commit 55dda5a, the first
whose lane and top carry the pipelining of the long paths that the second
round found, with the place stage of that round. Both levels meet setup at
the slow corner after placement with ideal clocks, and flat timing of the
placed hierarchy finds no miss across a lane boundary.

.. image:: 03_lane_placed.png
   :width: 320

.. image:: 03_top_placed.png
   :width: 640

What changed
------------

In the lane the read pointer's jump flag, amounts and thresholds became
registers loaded when a codeblock is taken on, and the row assembly and the
column reader got duplicated select registers. In the top the distributor
drives the lanes from one beat register per pair of lanes, the armed-bit
lookup takes two cycles, and the APB read multiplexer is registered. The
worst endpoints are now::

  lane  u_front.u_reader.p_cross$_DFF_P_/D        941.57  874.20   67.37 (MET)
  top   u_scheduler.move_ok_q[9]$_SDFF_PP0_/D     932.88  926.32    6.57 (MET)

Flat timing with the four lanes linked into the top, parasitics estimated
from each level's DEF, gives its least setup slack into lane 0 (30.3 ps) and
out of lane 3 (27.1 ps). The broadcast into lane 3, which missed by 6.8 ps
in the second round, now has 62.7 ps.

The placed lane's netlist, with its scan chains and repair buffers, was
proved equal to the RTL with scan_en and test_mode held at 0 (16 s). The
early sign-off of both levels (constraints, exceptions, taps) passed every
check it runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane L7
     - top T9
   * - synthesized cells
     - 31,591
     - 37,604
   * - placed cells (taps left out)
     - 34,447
     - 52,758
   * - outline (um)
     - 142.9 x 158.0
     - 676.8 x 218.2
   * - utilization
     - 52.5%
     - 70.9% (lanes as macros)
   * - setup WNS (ps)
     - +67.4
     - +6.6
   * - setup TNS (ps)
     - 0
     - 0
   * - worst hold (ps)
     - -9.8
     - -4.6
   * - SLVT share
     - 1.6%
     - 7.2%
   * - congestion
     - 139% at one spot on the north edge, 2% of the die over 100%
     - 122% at one spot, 10% of the die over 100%

What is open
------------

The router's estimate says the lane may not route: one spot on the north
edge, where the pins above the east codeblock buffer come down, asks for
139% of the easy capacity. The top's margin of 6.6 ps lies on the scheduler's
move test. Hold was read before the clock tree. The clock trees, routing,
DRC, power and IR were not run, and the top's placed netlist was not proved
against the RTL.
