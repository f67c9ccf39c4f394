Top detailed route and ECO
==========================

The top was taken from its global route through hold repair, detailed
routing and two ECO rounds on the routed database (``route-top`` and
``eco-top``). The RTL is that of commit d7ffbb7 (38,353 synthesized cells),
with the encoder stream registered at its pins. Runs R1 to R10 took the
lanes' timing views from the lane's tree (``lane-tree-views``), and R11 those
of the routed lane. R9 and R11 have no router violation and meet setup and
hold in the flow's own timer on extracted parasitics.

.. image:: 10_top_routed.png
   :width: 800

The routed top of R11 after its two ECO rounds: the four lanes as blocks,
the M8 and M9 mesh (green), the band over the lanes' north edge and the
pass-through on M6 across the lanes below it.

Router violations without overflow
----------------------------------

The first detailed routes ended far from clean although global route showed
no overflow on any layer::

   Violations left: 109636 Short on M6, 29814 Cut Spacing on V6, 26418 Short on M7, ...
     804 at ( 145.40 208.44 ) - ( 150.89 209.70 ): more nets than tracks
   [WARNING DRT-9910] 278271 violations are left after 1 rounds; this layout does not close.

The markers lay almost all in the north strip and in the band over the
lanes' north edge (213,000 of 282,000 above y = 180 um in R4). Two causes
were found.

The pass-through. A third of the ``pt_in`` and ``pt_out`` pins lay at the
heights of the band that the floorplan reserves for the distributor
broadcast and the context push, and the placer gathered the stage flops at
the ends of their fences (171 stage 1 flops below y = 40 um and 341 above
160 um in R1). In R1 the pass-through had 23,489 um of M6 guides in the
north strip against 11,992 um over the lanes. The stage fences now span only
the pins' heights, each stage flop moves to its pin's row before the clock
tree, and the pins lie below the band. After the move alone (R8) the
pass-through still crossed the band at 400 nets a lane, because of the pins.

The mesh's via stacks. Under every M8 strap a via stack drops to each M5
strap, 5.4 um apart, so no horizontal M6 wire can pass under the strap. The
global router saw only the stacks that cross its gcell edges. In R8 the
"more nets than tracks" boxes lay exactly under the north strip's M8 straps
(y 203.1 to 204.8 um). Global route now takes 70% of the M6 capacity away
under the straps. With this cut and the pass-through still in the band
(R5), global route showed 20 tracks of overflow, so both fixes are needed.

Hold and the ECO rounds
-----------------------

The top's tree puts its registers 600 to 930 ps after the clock pin, because
it balances them against the lanes' registers (the lanes' views give 418 ps
inside the lane). With 5% OCV on each side, an input port's hold against the
mean arrival loses about 80 ps to derating alone, and the tree's own skew
adds to it. Hold repair in the route stage stopped at its buffer limit
(12,903 buffers) with -36.9 ps left at SS. Extracted, setup fell from +27.9 ps
on the global routes to -87.8 ps on a share comparison in the scheduler::

   727.7  727.7   clock network delay (propagated)     u_scheduler.share_q[3][0]
   631.4 1631.4   clock network delay (propagated)     u_scheduler.move_ok_q[12]
   -87.8   slack (VIOLATED)

The ECO stage repairs setup and hold on the extracted wires with a 15 ps
hold margin and room for 40% more buffers, legalizes only new and resized
cells, destroys the wires of every net that reaches them and routes those
again. Two rounds closed both corners.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - hold buffers
     - router violations
     - setup SS (ps)
     - hold SS / FF (ps)
   * - R1
     - first route stage
     - 0
     - 13,611
     - 278,268
     - extraction refused
     -
   * - R4
     - R1 without the buses kept to M6 and M7 (trial)
     - 0
     - 13,614
     - 246,664
     - extraction refused
     -
   * - R5
     - M6 cut by 0.7 under the straps
     - 20, then 39 after hold repair
     - 14,814
     - not routed
     -
     -
   * - R8
     - stage flops at their pins' rows
     - 1 to 9 after hold repair
     - 13,765
     - 195,379
     - extraction refused
     -
   * - R9
     - pins below the band, M6 cut by 0.7
     - 0
     - 13,315
     - 0
     - -87.8
     - -36.9 / -27.4
   * - R9, ECO 1
     - repair on the extracted routes
     - 3 (cleared by the router)
     - 25,165
     - 0
     - -9.3
     - +1.0 / -1.2
   * - R9, ECO 2
     - second round
     - 0
     - 28,044
     - 0
     - +1.4
     - +19.9 / +15.0
   * - R11
     - R9's settings with the routed lane's views (the make defaults)
     - 22, then 47 after hold repair
     - 13,219
     - 0
     - -34.4
     - -37.2 / -41.5
   * - R11, ECO 1
     - repair on the extracted routes
     - 2 (cleared by the router)
     - 25,507
     - 0
     - +0.7
     - +29.1 / +14.7
   * - R11, ECO 2
     - second round, final layout and GDS
     - 0
     - 26,776
     - 0
     - +0.7
     - +29.0 / +13.5

R10, with the cut at 1.0, also routed with no violation; 0.7 is kept. R11
is the flow as make runs it, with the routed lane's views, and is the one
that was signed off. Its global route left 22 tracks over, and hold repair
47, in gcells scattered over the die, and the detailed router cleared them
without a violation. The route stage therefore starts with up to 60 tracks
over by default. This departs from starting detailed routing only from a
global route without overflow, and rests on R11 alone.

Each global route stage took about 4 minutes, the hold repair and detailed
route about 12, and each ECO round 4 to 8 minutes, at 5 to 6 threads.

Not run or not checked
----------------------

- R1 to R10 were built against lane views written from the lane's global
  route, whose latency is 23 to 30 ps longer than the routed lane's. R11
  reads the views of the routed lane after its ECO.
- 26,776 to 28,044 hold buffers are a third of the top's cells. They follow from the
  tree's insertion delay and skew (272 ps over the top's own registers in
  flat timing of G6), which was not reworked.
- The runs R2, R3, R6 and R7 were variants of the same settings that
  stopped before detailed routing and are not listed.
- Commands: ``make groute-top route-top eco-top final-top gds-top
  TOP_ROUTE_OUT=build/flow/top_r9 LANE_VIEW_DIR=build/flow/top_lane_views``,
  with ``TOP_ROUTE_START_SLACK=-1000 TOP_ROUTE_START_OVERFLOW=50`` so that
  the trial runs went into detailed routing whatever their start. R9 started
  at +27.9 ps setup and -35.9 ps hold with no overflow, which the stage's
  default start limit of -40 ps now lets through. R11 is
  ``make place-top groute-top route-top eco-top final-top gds-top`` with the
  defaults but ``TOP_ROUTE_START_OVERFLOW=60``, which is now the default.
- The lane was changed again by its ECO while R11 ran, so the top's GDS
  holds the lane's layout of its last ECO run before R11's merge (see the
  lane's ECO record).
