First placement of both levels
==============================

The first synthesized netlists (8 cache entries, the RTL before commit
65a05b0 landed) were taken through floorplan, scan insertion and global
placement at both levels. Timing is read at the slow corner with ideal
clocks, 5% OCV, a 10% derate on the SRAMs and 30 ps of setup uncertainty,
before any repair.

No picture of this run was kept. The pictures of the next round show the
same arrangement: in the lane, the front's cells gather around the codeblock
buffer macros in the north half and the back's between the row banks on the
west and east edges, and in the top the distributor and scheduler sit in
the north strip and the packer in the south strip between the staging
macros.

Lane
----

The only failing paths were a ripple carry chain of 14 full adders that forms
the filler start from 20 Zc and F::

  Startpoint: u_front.s2_filler[0]
  Endpoint:   u_front.s3_fs[13]
  ...  _36231_/CON (FAx1_ASAP7_75t_R)   912.1
                                        -37.5   slack (VIOLATED)

Synthesis mapped the subtraction onto full adders. It lies in the start
pipeline of a codeblock, outside the pointer loop, so it can be split over
stages.

Top
---

The worst paths were the context push from the context table in the east
column to lane 0, about 600 um in one cycle (-330 ps), the scheduler's match
to its decision (-284 ps, logic depth), the pass-through between its two
stages, 670 um with no repair buffers yet (-278 ps), and an APB command into
the scheduler's match (-234 ps, about 20 logic levels). Two flops at the
reset synchronizers' first stages were unconstrained, because rst_n and
presetn carried a maximum delay but no input delay, so the place stage's
checks stopped the run.

The push and write-back were given a register beside the table and another
beside each lane, the scheduler gathers the matching tag into registers
before it decides, and the reset inputs got input delays beside their
bounds. The pass-through is left to the repair of the placement stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - outline (um)
     - 144.9 x 160.1
     - 684.8 x 220.3
   * - utilization
     - 52.6%
     - 70.8% (lanes as macros)
   * - placed cells
     - 35,520
     - 53,094
   * - setup WNS (ps)
     - -37.5
     - -330.2
   * - setup TNS (ps)
     - -70.7
     - -20,428.8
   * - worst hold (ps)
     - -8.0
     - -9.6
   * - congestion
     - 133% at one spot, 2% of the die over 100%
     - 121% at one spot, 10% of the die over 100%

Hold was read before the clock tree, at input ports only. No routing, DRC,
power or IR check was run.
