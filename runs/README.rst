Runs
====

Every run that decided something, at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, a 10% derate on the SRAMs and 30 ps of setup uncertainty.
Before the clock tree, clocks are ideal and hold is read at input ports
only. Congestion is the router's estimate of the worst spot against the
capacity that detailed routing fills with ease. Figures that time through
the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - L0
     - lane, 8 entries
     - global placement
     - -37.5
     - -70.7
     - -8.0
     - 133% at one spot
     - not routed
     - 23,199
     - `First placement <01_first_placement.rst>`_
   * - T0
     - top
     - global placement, stopped at its checks
     - -330.2
     - -20,428.8
     - -9.6
     - 121% at one spot
     - not routed
     - 150,861
     - `First placement <01_first_placement.rst>`_
   * - L6
     - lane, 4 entries
     - placement with repair
     - +51.7
     - 0
     - -9.7
     - 136% at one spot
     - not routed
     - 22,578
     - `Placement with repair <02_placement_repair.rst>`_
   * - T8
     - top
     - placement with repair
     - -66.6
     - -540.4
     - -4.6
     - 121% at one spot
     - not routed
     - 147,678
     - `Placement with repair <02_placement_repair.rst>`_
   * - L7
     - lane, 4 entries
     - placement with repair
     - +67.4
     - 0
     - -9.8
     - 139% at one spot
     - not routed
     - 22,578
     - `Placement with setup met <03_placement_met.rst>`_
   * - T9
     - top
     - placement with repair
     - +6.6
     - 0
     - -4.6
     - 122% at one spot
     - not routed
     - 147,678
     - `Placement with setup met <03_placement_met.rst>`_
   * - R6
     - lane, 4 entries
     - global route after the clock tree
     - +22.5
     - 0
     - -115.8
     - 0 tracks (119% at one spot)
     - not routed
     - 22,650
     - `Lane global route <04_lane_global_route.rst>`_
   * - T10
     - top
     - placement with repair, against the lane of R6
     - +37.8
     - 0
     - -4.5
     - 121% at one spot
     - not routed
     - 147,678
     - `Lane global route <04_lane_global_route.rst>`_
   * - G3
     - top
     - global route after the clock trees, no hold repair
     - -62.8
     - -9,638
     - -261.5
     - 0 tracks (138% at one spot)
     - not routed
     - 147,678
     - `Top clock trees and global route <05_top_global_route.rst>`_
   * - F2
     - lane, 4 entries
     - detailed route, extracted
     - +17.0
     - 0
     - +1.3
     - 0 tracks
     - 1 router violation
     - 22,650
     - `Lane hold repair and detailed route <06_lane_detailed_route.rst>`_
   * - C
     - lane, 4 entries
     - detailed route with the marker repaired
     - +17.0
     - 0
     - +1.3
     - 0 tracks
     - 0 router violations
     - 22,650
     - `Lane hold repair and detailed route <06_lane_detailed_route.rst>`_
   * - G6
     - top
     - global route, gates split, tree rebalanced, no hold repair
     - -43.4
     - -1,391
     - -139.3
     - 0 tracks
     - not routed
     - 147,678
     - `Top clock trees and global route <05_top_global_route.rst>`_
   * - S1
     - lane, 4 entries
     - sign-off of the final layout (route of C unchanged)
     - +17.0
     - 0
     - -0.3 (FF)
     - 0 tracks
     - 0 router violations, 0 deck markers outside the stock rules
     - 22,650
     - `Lane final layout and sign-off <07_lane_signoff.rst>`_
   * - E2
     - lane, 4 entries
     - ECO on the routed lane (split clock leaves, port buffers, hold repair), signed off as S3
     - +18.5
     - 0
     - +9.7 (FF)
     - 0 tracks
     - 0 router violations, 0 deck markers outside the stock rules
     - 22,650
     - `Lane ECO on the routed layout <08_lane_eco.rst>`_
   * - R1
     - top
     - detailed route, first stage
     - not extracted
     - not extracted
     - -11.7 (before routing)
     - 0 tracks
     - 278,268 router violations
     - 148,077
     - `Top detailed route and ECO <09_top_route.rst>`_
   * - R9
     - top
     - detailed route, pass-through below the band, M6 cut under the straps
     - -87.8
     - -539.5
     - -36.9
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Top detailed route and ECO <09_top_route.rst>`_
   * - R9 ECO 2
     - top
     - two ECO rounds on the routed top, final layout and GDS
     - +1.4
     - 0
     - +15.0 (FF)
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Top detailed route and ECO <09_top_route.rst>`_
   * - R11
     - top
     - the make flow with the routed lane's views: route, two ECO rounds, final layout and GDS
     - +0.7
     - 0
     - +13.5 (FF)
     - 47 tracks before detailed routing, cleared
     - 0 router violations
     - 148,077
     - `Top detailed route and ECO <09_top_route.rst>`_
   * - R12
     - top
     - a clean rebuild of both levels with make: route, two ECO rounds, final layout and GDS
     - +8.9
     - 0
     - +9.6 (FF)
     - 61 tracks before detailed routing, cleared
     - 0 router violations
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - S4
     - lane
     - whole sign-off of the final lane
     - +18.5
     - 0
     - +9.7
     - 0 tracks
     - passed
     - 22,650
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - S5
     - top
     - whole sign-off of R12; fails on slew, port buffers, DRC, clock-pin slew, IR drop and levels
     - +15.2
     - 0
     - +8.9
     - 0 tracks
     - M6.W.2 499, V6.S.1-2-3 33,152, V0.M1.AUX.3 1
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - scan reorder
     - top
     - hold repair at route, stopped at its buffer limit; not kept
     - n/a
     - n/a
     - -117.7 (FF)
     - 69 tracks, over the stage's bound of 60
     - not routed
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - R13, S6
     - both
     - R12 rebuilt with make, the same figures; the lane signed off whole again, SIGNOFF OPEN
     - +8.9 top, +18.5 lane
     - 0
     - +9.6 (FF) top, +9.7 lane
     - 61 tracks before detailed routing, cleared
     - lane passed
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - T1
     - top
     - M8 and M9 at 8 um with narrow stacks; global route, stopped at 203 tracks over on M6
     - n/a
     - n/a
     - n/a
     - 203 tracks
     - not routed
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - T3
     - top
     - M8 and M9 at 10 um; stopped after hold repair at 102 tracks over
     - +2.1
     - n/a
     - -43.1
     - 102 tracks
     - not routed
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - T2
     - top
     - M8 and M9 at 20 um with narrow stacks, enable and port fixes: route, two ECO rounds, final layout and GDS
     - +1.0
     - 0
     - +14.8 (FF)
     - 36 tracks before hold repair, none after
     - 0 router violations
     - 148,077
     - `Top sign-off on the rebuilt layout <11_top_signoff.rst>`_
   * - E3
     - top
     - T2's route again through both ECO rounds with split clock leaves, port buffers and slew repair: final layout and GDS
     - +0.2
     - 0
     - +13.6 (FF)
     - none
     - 0 router violations
     - 148,077
     - `Top ECO with clock, port and slew repair <12_top_eco.rst>`_
   * - T4
     - top
     - M8 pairs across the lanes' mid-height and dense M9, T2's ECO rounds: final layout and GDS
     - +6.2
     - 0
     - +15.1 (FF)
     - none at route start
     - 0 router violations
     - 148,077
     - `Top grid for the lumped drop <13_top_grid.rst>`_
   * - T5
     - top
     - T4 with M5 straps and stacks over each SRAM; detailed route, read for IR drop only
     - n/a
     - n/a
     - n/a
     - none at route start
     - 8 router violations
     - 148,077
     - `Top grid for the lumped drop <13_top_grid.rst>`_
   * - T6
     - top
     - T5 with the band's M8 blockage over the lanes alone, and the ECO rounds of E3 with leaf upsizing and a 10 ps setup margin: final layout and GDS
     - +11.1
     - 0
     - +15.0 (FF)
     - 41 tracks at route start
     - 0 router violations
     - 148,077
     - `Top grid for the lumped drop <13_top_grid.rst>`_
   * - H6
     - both
     - flat timing of the hierarchy on T6 and the final lane, every corner and mode (``make hier-timing``); skew over all registers 70.1 ps at SS, against 60
     - +10.3
     - 0
     - +10.6 (FF)
     - n/a
     - n/a
     - 148,077
     - none
   * - B2
     - top, revision B
     - T2's flow on the 7.02 um north strip: detailed route stopped
     - n/a
     - n/a
     - n/a
     - 20 tracks
     - 158 router violations
     - 139,108
     - `Revision B's north strip <14_revision_b.rst>`_
   * - B3
     - top, revision B
     - T6's flow on the 7.02 um north strip: detailed route stopped
     - n/a
     - n/a
     - n/a
     - 24 tracks
     - 532 router violations
     - 139,108
     - `Revision B's north strip <14_revision_b.rst>`_
   * - B5, B6
     - top, revision B
     - B3 with M8 pairs at 20.88 um (B5), or the input slice and distributor fenced into the strip (B6): global route only
     - n/a
     - n/a
     - n/a
     - 74 and 1,799 tracks
     - not routed
     - 139,108
     - `Revision B's north strip <14_revision_b.rst>`_
   * - A7
     - top
     - revision A on its 232.47 um outline with T6's flow: route, two ECO rounds, final layout and GDS
     - +16.6
     - 0
     - +14.8 (FF)
     - 3 tracks at route start
     - 0 router violations
     - 157,595
     - `Revision B's north strip <14_revision_b.rst>`_
   * - B7
     - top, revision B
     - revision B on T6's outline with its 21.33 um north strip: route, two ECO rounds, final layout and GDS
     - +11.4
     - 0
     - +15.0 (FF)
     - 41 tracks at route start
     - 0 router violations
     - 148,077
     - `Revision B's north strip <14_revision_b.rst>`_
   * - H7
     - both
     - flat timing of the hierarchy on A7 and the final lane, every corner and mode (``make hier-timing``); skew over all registers 70.6 ps at SS, against 60
     - +18.8
     - 0
     - +10.6 (FF)
     - n/a
     - n/a
     - 157,595
     - none
   * - S8
     - top, revision A
     - whole sign-off of A7 with --record: SIGNOFF OPEN
     - +14.0
     - 0
     - +13.1
     - 0 tracks
     - V0.M1.AUX.3 1
     - 157,595
     - `Sign-off of both revisions <16_revision_signoff.rst>`_
   * - S9
     - top, revision B
     - whole sign-off of B7 with --record: SIGNOFF FAIL on failures that had rows for revision A only
     - +7.9
     - 0
     - +14.4
     - 41 tracks at route start
     - V0.M1.AUX.3 1
     - 148,077
     - `Sign-off of both revisions <16_revision_signoff.rst>`_
   * - B8
     - top, revision B
     - revision B with revision A's scan chains (flow of 168447b, 7 threads): route, two ECO rounds, final layout and GDS; frozen logic against A7: 2,161 changes
     - +7.9
     - 0
     - +14.2 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - A8
     - top, revision A
     - trial: revision A with the synthesized logic kept in every repair, to the final layout; not kept
     - +14.3
     - 0
     - +15.0 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - B9
     - top, revision B
     - trial: revision B with the logic kept and A8's chains; frozen logic against A8: 0 changes; not kept
     - -23.0
     - -421.9 (last ECO round)
     - +0.6 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - S10
     - top, revision B
     - whole sign-off of B8 with --record, against A7: SIGNOFF OPEN
     - +9.0
     - 0
     - +13.9
     - 0 tracks at route start
     - V0.M1.AUX.3 1
     - 148,077
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - H8
     - both
     - flat timing of the hierarchy on B8 and the final lane from S10's netlist and parasitics; skew over all registers 80.8 ps at SS, against 60
     - +14.4
     - 0
     - +9.6 (FF)
     - n/a
     - n/a
     - 148,077
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - A7r
     - top, revision A
     - A7 built again from the synthesized netlist with the flow of this record: every DEF, the final netlist and the GDS byte for byte equal to A7's
     - +16.6
     - 0
     - +14.8 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Revision B's frozen netlist <17_frozen_netlist.rst>`_
   * - A9
     - top, revision A
     - trial: the logic kept and the port-path hold trim, on the lane of L7; no port path short, the same final layout as A8
     - +14.2
     - 0
     - +15.0 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - B10
     - top, revision B
     - trial: the same on A9's chains; 18 hold buffers taken out, 55 port paths still short in the first ECO round; stopped there, made obsolete by L8
     - n/a
     - n/a
     - n/a
     - 0 tracks at route start
     - not finished
     - 148,077
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - L8
     - lane, 4 entries
     - the lane from the reader's new room check to its final layout (marker repair over 2 um, strongest copies for the macros' split clock leaves)
     - +6.2
     - 0
     - +10.2 (FF)
     - 0 tracks
     - 0 router violations
     - 22,650
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - S11
     - lane
     - whole sign-off of L8 with --record: SIGNOFF OPEN on the partial run alone
     - +22.1
     - 0
     - +9.3
     - 0 tracks
     - 0 (deck passed)
     - 22,650
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - A10
     - top, revision A
     - the lane of L8, the logic kept and the port-path hold trim, to the final layout
     - +6.0
     - 0
     - +8.2 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - B11
     - top, revision B
     - the same on A10's chains; frozen check against A10: ports, pin order and logic pass
     - +14.6
     - 0
     - +12.8 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - S12
     - top, revision A
     - whole sign-off of A10 with --record: SIGNOFF FAIL on port skew (81 port registers over 50 ps) and a DRC row that matched nothing
     - +1.1
     - 0
     - +11.9
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - A11
     - top, revision A
     - trial: port registers' clock leaves hung a level higher in the ECO rounds; 46 port registers over 50 ps in the flow's timer (81 before); not kept
     - -0.7
     - -1.0 (last ECO round)
     - +12.5 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - A12
     - top, revision A
     - trial: the same step after the first round's split, bound 40 ps; 161 port registers over 50 ps in the flow's timer; not kept
     - +8.5
     - 0
     - +1.6 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - H9
     - both
     - flat timing of the hierarchy on A10 and the lane of L8 from S12's netlist and parasitics; skew over all registers 114.1 ps at SS, against 60
     - +11.4
     - 0
     - +9.3 (FF)
     - n/a
     - n/a
     - 157,595
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - S13
     - top, revision B
     - whole sign-off of B11 with --record, against A10: SIGNOFF FAIL on a DRC row that matched nothing; frozen ports, pin order and logic pass
     - +5.1
     - 0
     - +13.6
     - 0 tracks at route start
     - 0 in the drawn windows
     - 148,077
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - H10
     - both
     - flat timing of the hierarchy on B11 and the lane of L8 from S13's netlist and parasitics; skew over all registers 122.8 ps at SS, against 60
     - +4.9
     - 0
     - +2.7 (FF)
     - n/a
     - n/a
     - 148,077
     - `Reader room check and both revisions keeping their logic <18_reader_room_check.rst>`_
   * - A13
     - top, revision A
     - trial: the first ECO round's copies of register leaves on a branch of their own; the other halves' leaves legalized 85 um from their source, first stage up to 762.4 ps in the flow's timer; sign-off stopped after ten minutes, final figures not kept
     - +11.6 (first ECO round)
     - 0
     - +14.0 (FF, first ECO round)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - A14
     - top, revision A
     - tree buffers of fenced registers join the fence (66 at the global route), flow of commit 14bde62, to the final layout
     - +17.1
     - 0
     - +14.9 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - B12
     - top, revision B
     - the same on A14's scan chains (86 tree buffers joined its fences), to the final layout
     - +11.6
     - 0
     - +14.9 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - S14
     - top, revision A
     - whole sign-off of A14 with --record: port skew passes (27.8 ps); SIGNOFF FAIL only on the pending port skew row, which matched nothing and was removed
     - +17.1
     - 0
     - +12.8
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - H11
     - both
     - flat timing of the hierarchy on A14 and the lane of L8 from S14's netlist and parasitics; skew over all registers 99.6 ps at SS, against 60
     - +17.5
     - 0
     - +9.3 (FF)
     - n/a
     - n/a
     - 157,595
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - S15
     - top, revision B
     - whole sign-off of B12 with --record, against A14: SIGNOFF FAIL on one V0.M1.AUX.3 marker in the drawn windows (now pending); frozen ports, pin order and logic pass; port skew 38.7 ps
     - +6.8
     - 0
     - +13.4
     - 0 tracks at route start
     - 1 in the drawn windows
     - 148,077
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - H12
     - both
     - flat timing of the hierarchy on B12 and the lane of L8 from S15's netlist and parasitics; skew over all registers 96.1 ps at SS, against 60
     - +9.8
     - 0
     - +7.1 (FF)
     - n/a
     - n/a
     - 148,077
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - S16
     - top, revision A
     - whole sign-off of A14 with --record, repeated after the port skew row was removed: SIGNOFF OPEN
     - +17.1
     - 0
     - +12.8
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `Fenced clock leaves <19_fenced_clock_leaves.rst>`_
   * - L9
     - lane, 4 entries
     - L8 with the new pin-contact stage between the ECO and the final layout: 2 enclosed contacts barred and their nets rerouted, final layout as L8
     - +6.2
     - 0
     - +10.2 (FF)
     - 0 tracks
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 2 to 0
     - 22,650
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - S17
     - lane
     - whole sign-off of L9 with --record: SIGNOFF OPEN on the partial run alone, S11's figures
     - +22.1
     - 0
     - +9.3
     - 0 tracks
     - 0 (deck passed)
     - 22,650
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - A15
     - top, revision A
     - the lane of L9 and the pin-contact step in both ECO rounds (none found), to the final layout; not signed off
     - +11.0
     - 0
     - +15.1 (FF)
     - 0 tracks at route start
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 0
     - 157,595
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - B13
     - top, revision B
     - the same on A15's scan chains; the first ECO round barred one contact (_47128_/B) and rerouted its net; not signed off
     - +11.9
     - 0
     - +14.0 (FF)
     - 0 tracks at route start
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 0
     - 148,077
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - L10
     - lane, 4 entries
     - the memories' clock pins kept as sinks of the tree, from the global route to the final layout; register arrivals over 30.5 ps at SS in the ECO's timer, no leaf split, no enclosed contact
     - +50.6
     - 0
     - +10.0 (FF)
     - 0 tracks
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 0
     - 22,650
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - S18
     - lane
     - whole sign-off of L10 with --record: SIGNOFF OPEN on the partial run alone
     - +56.9
     - 0
     - +9.1
     - 0 tracks
     - 0 (deck passed)
     - 22,650
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - A16
     - top, revision A
     - the lane of L10, flow unchanged, to the final layout
     - +13.8
     - 0
     - +14.9 (FF)
     - 0 tracks at route start
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 0
     - 157,595
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - B14
     - top, revision B
     - the same on A16's scan chains, to the final layout
     - +15.3
     - 0
     - +15.1 (FF)
     - 0 tracks at route start
     - 0 router violations; V0.M1.AUX.3 over the whole GDS 0
     - 148,077
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - S19
     - top, revision A
     - whole sign-off of A16 with --record: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); port skew 41.4 ps
     - +12.6
     - 0
     - +11.5
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - A17
     - top, revision A
     - trial outside the tree: the top's tree on extraction-rule estimates with the SRAMs kept as sinks; 21 tracks of overflow on M6 at the global route, the first ECO round stopped on an M6 short and an open left by the pin-contact step
     - +33.8 (route)
     - 0
     - -43.3 (route)
     - 21 tracks
     - 2 after the first ECO round
     - 157,595
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - S20
     - top, revision B
     - whole sign-off of B14 with --record, against A16: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); frozen ports, pin order and logic pass; no DRC marker in the drawn windows; port skew 40.9 ps
     - +13.4
     - 0
     - +12.8
     - 0 tracks at route start
     - 0 in the drawn windows
     - 148,077
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - H13
     - both
     - flat timing of the hierarchy on A16 and the lane of L10 from S19's and S18's netlists and parasitics; lane registers over 30.8 ps, all registers over 73.4 ps at SS, against 60
     - +6.1
     - 0
     - +4.1 (FF)
     - n/a
     - n/a
     - 157,595
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - H14
     - both
     - flat timing of the hierarchy on B14 and the lane of L10 from S20's and S18's netlists and parasitics: top port paths miss setup and hold against a lane register's clock; all registers over 107.5 ps at SS
     - -12.2
     - -103.8
     - -6.7 (FF)
     - n/a
     - n/a
     - 148,077
     - `Enclosed gate contacts and the lane's memory leaves <20_contacts_and_lane_tree.rst>`_
   * - A18
     - top, revision A
     - trial outside the tree: the first ECO round with the trim (34 ps planned a stage, lanes to the window's middle) on A16's routed top; top registers 681.3 to 737.0 ps (late, SS) from 664.1 to 737.0
     - +11.0
     - 0
     - +15.0 (FF)
     - 0 tracks
     - 0 router violations
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - B15
     - top, revision B
     - the same trial on B14's routed top; top registers 708.3 to 764.0 ps from 667.9 to 764.0
     - +11.7
     - 0
     - +14.9 (FF)
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - A19
     - top, revision A
     - the trim in the flow (25 ps a stage, lanes to the window's middle), to the final layout
     - +10.6
     - 0
     - +15.0 (FF)
     - 0 tracks
     - 0 router violations
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - H15
     - both
     - flat timing of A19 and the lane of L10 on the flow's parasitics, func at SS and FF: top registers over 46.6 ps, lanes 4 to 24 ps after the top's mean, skew 63.1 ps
     - -2.9
     - -7.9
     - -1.9 (FF)
     - n/a
     - n/a
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - A20
     - top, revision A
     - lanes to the top's mean; stopped in the third trim round on an open at a delay buffer under lane 0's edge
     - n/a
     - n/a
     - n/a
     - 0 tracks
     - 1 open
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - B17
     - top, revision B
     - the same; a skipped lane leaf and long stages took the latest register from 764.0 to 814.3 ps; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - A21
     - top, revision A
     - window fixed, stages outside the lanes; the second ECO round stopped on a delay buffer's name (B18 stopped with it)
     - n/a
     - n/a
     - n/a
     - 0 tracks
     - 0 router violations
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - B19
     - top, revision B
     - the first ECO round repaired a walled-in contact and stopped on a variable that the access hook overwrote
     - n/a
     - n/a
     - n/a
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - B20
     - top, revision B
     - the second ECO round stopped on 24 tracks of global route overflow after its first trim
     - +17.5 (first round)
     - 0
     - +12.4 (FF)
     - 24 tracks
     - n/a
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - A22
     - top, revision A
     - the trim in both ECO rounds, to the final layout; 60 delay buffers; top registers 685.8 to 737.1 ps (late, SS), 30,016 hold buffers
     - +20.8
     - 0
     - +15.1 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - B21
     - top, revision B
     - the same on A16's scan chains; 153 delay buffers; top registers 712.7 to 765.8 ps (late, SS), 28,377 hold buffers
     - +7.8
     - 0
     - +12.5 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - S21
     - top, revision A
     - whole sign-off of A22 with --record: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); port skew 27.5 ps, clock skew 53.0 ps
     - +19.3
     - 0
     - +14.2
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - H16
     - both
     - flat timing of the hierarchy on A22 and the lane of L10 from S21's and S18's netlists and parasitics: met at every corner and mode; all registers over 54.1 ps at SS, against 60
     - +10.9
     - 0
     - +9.1 (FF)
     - n/a
     - n/a
     - 157,595
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - S22
     - top, revision B
     - whole sign-off of B21 with --record, against A22: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); frozen ports, pin order and logic pass; port skew 22.2 ps, clock skew 54.2 ps
     - +7.5
     - 0
     - +11.6
     - 0 tracks at route start
     - 0 in the drawn windows
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - H17
     - both
     - flat timing of the hierarchy on B21 and the lane of L10 from S22's and S18's netlists and parasitics: setup and hold met at every corner and mode; all registers over 63.0 ps at SS, against 60, with lane 0 22 ps after the top's mean
     - +0.1
     - 0
     - +5.4 (FF)
     - n/a
     - n/a
     - 148,077
     - `Trimming the top's clock tree on the routed layout <21_clock_trim.rst>`_
   * - L11
     - lane, 4 entries
     - the lane of L10 built again from a clean tree on a new machine, flow of commit 1ca583f, to the final layout; the same figures as L10
     - +50.6
     - 0
     - +10.0 (FF)
     - 0 tracks
     - 0 router violations
     - 22,650
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - S23
     - lane
     - whole sign-off of L11 with --record, the top's RTL of c338181 and the new tests around the lane: SIGNOFF OPEN on the partial run alone
     - +56.9
     - 0
     - +9.1
     - 0 tracks
     - 0 (deck passed)
     - 22,650
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - A23
     - top, revision A
     - the RTL of c338181, its top synthesized with the lanes as bare boxes (38,551 cells); routed with no violation, stopped in its first ECO round
     - -81.7 (route end)
     - -504.9
     - -45.6
     - 0 tracks at route start
     - 0 router violations at route end
     - 157,595
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - B22
     - top, revision B
     - revision B of A23: detailed route stopped at 159 violations (68 shorts) on M6 at lane 0's west edge and in the north band; extraction refused the layout
     - not timed
     - n/a
     - n/a
     - 1 track at route start
     - 159 router violations
     - 148,077
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - A24
     - top, revision A
     - the top synthesized with the lane's view (38,527 cells), flow of commit 9dc2585, to the final layout; trim left the top's registers over 707.1 to 759.3 ps at SS
     - +11.5
     - 0
     - +6.9 (FF)
     - 0 tracks at route start
     - 0 router violations
     - 157,595
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - B23
     - top, revision B
     - revision B of A24 on A24's scan chains, to the final layout; the final stage read -1.5 ps of hold at FF on m_axis_tdata[98] against its own reference register
     - +14.4
     - 0
     - -1.5 (FF, flow's reference)
     - 0 tracks at route start
     - 0 router violations
     - 148,077
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - S24
     - top, revision A
     - whole sign-off of A24 with --record: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); port skew 24.0 ps, clock skew 47.5 ps
     - +16.6
     - 0
     - +7.1
     - 0 tracks at route start
     - 0 in the drawn windows
     - 157,595
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - S25
     - top, revision B
     - sign-off of B23's parasitics, slack, corners and clocks alone (--only): every item passed; port skew 21.8 ps, clock skew 61.9 ps
     - +11.2
     - 0
     - +14.2
     - n/a
     - not run
     - 148,077
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - H18
     - both
     - flat timing of the hierarchy on A24 and the lane of L11 from S24's and S23's netlists and parasitics: met at every corner and mode; all registers over 54.9 ps at SS, against 60
     - +7.0
     - 0
     - +4.6 (FF)
     - n/a
     - n/a
     - 157,595
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - S26
     - top, revision B
     - whole sign-off of B23 with --record, against A24: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); frozen ports, pin order and logic pass; port skew 21.8 ps, clock skew 61.9 ps
     - +11.2
     - 0
     - +14.2
     - 0 tracks at route start
     - 0 in the drawn windows
     - 148,077
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - H19
     - both
     - flat timing of the hierarchy on B23 and the lane of L11 from S26's and S23's netlists and parasitics: setup met; hold -10.8 ps at FF and -1.8 ps at TT on m_axis_tdata outputs; all registers over 64.7 ps at SS, against 60
     - +9.8
     - 0
     - -10.8 (FF)
     - n/a
     - n/a
     - 148,077
     - `The top after the ownership, APB answer and filler changes <22_first_beat_ownership.rst>`_
   * - B24
     - top, revision B
     - trial: B23's second round and revision B's own round with a 20 ps flat target: 101 outputs padded, 922 hold buffers; on the flow's extraction flat hold met, but 11 unpadded outputs fell to 13.0 to 20 ps as flat timing's reference moved
     - +13.8
     - 0
     - +13.6 (FF)
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Revision B's own ECO round <23_revision_b_round.rst>`_
   * - S27
     - top, revision B
     - sign-off's power and IR checks alone on B24 (--only power,ir): VDD 6.42%, VSS 6.07% at a lane strap, west column 33.9 mV at worst
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 148,077
     - `Revision B's own ECO round <23_revision_b_round.rst>`_
   * - B25
     - top, revision B
     - revision B's own round with a 30 ps flat target: 135 outputs padded, 1,165 hold buffers, one clock buffer taken out, 98 VSS straps on M8; to GDS
     - +13.6
     - 0
     - +13.6 (FF)
     - 0 tracks
     - 0 router violations
     - 148,077
     - `Revision B's own ECO round <23_revision_b_round.rst>`_
   * - S28
     - top, revision B
     - whole sign-off of B25 with --record, against A24: SIGNOFF OPEN (bench, coverage, mutants, gatesim, ir, levels); frozen ports, pin order and logic pass; port skew 21.7 ps, clock skew 52.4 ps; IR 6.42% VDD and 6.07% VSS
     - +14.5
     - 0
     - +12.9
     - 0 tracks at route start
     - 0 in the drawn windows
     - 148,077
     - `Revision B's own ECO round <23_revision_b_round.rst>`_
   * - H20
     - both
     - flat timing of the hierarchy on B25 and the lane of L11 from S28's and S23's netlists and parasitics: met at every corner and mode, mapper outputs +18.3 ps at FF; all registers over 55.2 ps at SS, against 60
     - +11.3
     - 0
     - +9.1 (FF)
     - n/a
     - n/a
     - 148,077
     - `Revision B's own ECO round <23_revision_b_round.rst>`_
