Lane global route
=================

Run L7 placed the lane with setup met, but the router's estimate said it
might not route: one spot on the north edge asked for 139% of the capacity
that detailed routing fills with ease, and a first detailed routing was
foretold to leave 4,323 violations. A new stage, ``groute-lane``, builds the
clock tree (the SRAMs' clock pins hung on ungated leaves of the register
tree), repairs setup with propagated clocks and routes globally on M1 to M5.
On the floorplan of L7 it gave 58 tracks of overflow and -352 ps of setup.
All runs below use the netlist of commit 55dda5a in the same outline.

.. image:: 04_lane_placed.png
   :width: 320

Cause
-----

The two codeblock buffers block M1 to M4 and their tops stood 1.86 um below
the core edge. Every horizontal wire of the north half between the west
channel, the corridor and the east channel had to squeeze through the few
rows above them, which also held cells, or go round their bottoms. The north
pins were spread in a plain order, so the context cache was stretched
across both buffers: 121 nets crossed the west buffer and 212 the east one
in the north half, among them the gated clocks of 992 flops and the cache's
control nets. At global route those detoured, for example::

  push_held -> r_q    421 ps on one INVx1 stage

Fix
---

The north pins now come in three spans, by the unit that reads them (the low
half of the push data west, the load bus and push controls over the
corridor, the written-back half with recall, write-back and status east),
and the buffers stand 6.18 um below the core edge with the rows over them
cut and a hard blockage on that strip, so that it carries wires only.
Neither change is enough alone.

.. list-table::
   :header-rows: 1

   * - run
     - idea
     - setup after placement (ps)
     - placement estimate
     - setup after global route (ps)
     - overflow (tracks)
   * - L7
     - committed floorplan
     - +67.4
     - 139%, not routable
     - -352.3
     - 58
   * - R2
     - 4.02 um strip only
     - +53.2
     - 138%, not routable
     - -94.3
     - 0
   * - R3
     - pin order only
     - +50.7
     - 135%, not routable
     - -329.9
     - 0
   * - R4
     - pin order and 4.02 um strip
     - +70.7
     - 133%, routable
     - +33.0
     - 0
   * - R6
     - pin order and 6.18 um strip (adopted)
     - +61.2
     - 117%, routable
     - +22.5
     - 0

R6 is no better than R4 at global route, but it takes the placement estimate
that the landing path reports from 133% to 117%. Its tightest area after
global route (119%) lies in the south-east logic, and 2% of the die is over
100%.

Tree and hold
-------------

The tree of R6 has 661 buffers, a latency of 369 to 389 ps and 19.4 ps of
skew. Without hold repair the worst hold is -115.8 ps, on input ports into
the cache's first registers (``ctx_recall_slot[1]`` into
``recall_slot_q[1]``), whose clocks come late against the mean arrival that
the port budget counts from. Register to register the worst is -27.2 ps and
into a memory -23.2 ps. Hold repair, detailed routing and DRC were not run.

Top placed again
----------------

The top was synthesized and placed again against this lane's abstract and
views (run T10), because the lane's north pin order changed. Setup is met
with +37.8 ps at the top's own worst endpoint
(``u_context_table.fill_step_words[6]``), and flat timing of the placed
hierarchy gives at least +47.9 ps of setup across the lane boundaries (out
of lane 3). The top synthesized to 37,745 cells and placed to 52,119 (taps
left out), with 7.1% SLVT and the router's estimate at 121% in one spot.

.. image:: 04_top_placed.png
   :width: 640

