Revision B's north strip
========================

Revision B takes 6% of revision A's height off the north edge. With the
outline of runs R12 to T6 (218.43 um high), that left the north strip 7.02 um
of rows above the lanes. Revision B placed and routed globally, but its
detailed route never closed, on either power grid:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - global route overflow
     - router calls (violations)
     - left over lane 2's north edge
   * - B2
     - T2's
     - 20 tracks
     - 6,449, 788, 596, 504, 158, 158
     - 123 of 158 (99 M7 shorts)
   * - B3
     - T6's
     - 24 tracks, all on M6
     - 18,688, 934, 613, 582, 532, 532
     - 477 of the 508 in the last report (201 M7 shorts, 76 V6 cut spacing)

B3's route stage then stopped on an extraction error (RCX-0577), which was
not looked into, because its wiring was not kept.

Cause
-----

Every marker lay between x = 360 and 470 um and y = 185 and 205 um, where
lane 2's north pin fields are (the pair bus at 377 to 407 um, the context
push spread from 332 to 439 um). Global route put the same place at 137% to
143% of what detailed routing fills with ease. The nets there were the
distributor broadcast to lanes 2 and 3 and link 2's context push, as chains
of repair buffers along the strip's lowest rows, for example::

    net5264: rebuffer5264/Y (335.1, 198.2) -> rebuffer21993/A (395.9, 198.7), u_lane2/cbw_data[44]
    net7389: rebuffer7389/Y (458.4, 199.8) -> g_link[2].push_data_q[172]/D (445.4, 200.3)

The placement shows why (``14_revision_b_b3_placed.png``, the input slice
in blue). In T6 the north strip held 1,336 of the input slice's 1,343 cells
and 564 of the distributor's 576. In B3 it held 244 and 78. The rest went
to the channels between lanes 0, 1 and 2, so the broadcast to lanes 2 and 3
started west of lane 2 and crossed its pin field in the strip's bottom rows.

.. image:: 14_revision_b_b3_placed.png

Three changes were judged at global route first, each on B3's netlist. None
helped:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - worst spot
   * - B3 as built
     - 24
     - 143%
   * - pair buses and context push allowed on M4 to M7 (from M6 and M7)
     - 22
     - 142%
   * - M8 pairs at a 20.88 um pitch, so that no pair lies over the strip's
       lowest rows (B5)
     - 74
     - 148%
   * - the input slice and the distributor fenced into the north strip (B6)
     - 1,799
     - 193%, in the channels that took the context table and the links

The fence kept every other cell out of the strip, which moved the problem
into the channels. The strip itself is too thin for the pin escapes and the
logic that has to stand by them.

Fix
---

The north strip is sized for revision B (``flow/top_floorplan.py``): it
keeps 20.25 um of rows after the cut, the strip that revision A had in runs
R12 to T6. Revision B's outline is then T6's (677.916 x 218.430 um), and
revision A grows to 677.916 x 232.470 um (2.92:1), whose 6% cut is 14.04 um
(52 rows). The plan gives the derivation (Floorplan, section Outline at
RTL freeze).

Results
-------

Runs A7 and B7 are the first on the new outlines, both with T6's flow and
7 threads. Revision B's placement is T6's again, and A7 keeps the whole input
slice and distributor in its north strip (``14_revision_b_a7_placed.png``).

.. image:: 14_revision_b_a7_placed.png

.. list-table::
   :header-rows: 1

   * - figure (flow's timer)
     - B3 (7.02 um strip)
     - B7 (revision B)
     - A7 (revision A)
   * - global route overflow at route start
     - 24 tracks
     - 41 tracks
     - 3 tracks
   * - router calls (violations)
     - 18,688 to 532
     - 19, 5, 2, 0
     - 0
   * - final setup at SS
     - not reached
     - +11.4 ps
     - +16.6 ps
   * - final hold at FF
     - not reached
     - +15.0 ps
     - +14.8 ps
   * - logic cells, hold buffers
     - n/a
     - 82,348, 27,317
     - 78,705, 26,941

``make check-revisions`` on A7 and B7::

    die: A 677.916 x 232.470 um, B 677.916 x 218.430 um
    west pins: 512, 0 moved
    east pins: 595, 0 moved
    south pins: 360, 0 moved
    north pins: 267 in A, 267 on B's north edge
    north pins moved by 0.000 um in x and -14.040 um in y
    blocks: 4 in A, 4 in B
    gds: dlbp_lane and 188 structures below it, 100639678 bytes of records in A, 2 without layout (fakeram_256x128, fakeregfile_128x64)
    revision compare: pass

The lane's structures are equal because the GDS merge now splices the
lane's own GDS records into each top as they are. Before, it copied the
lane's shapes into the top's layout and wrote them in an order that
followed the top, so even two tops of revision A differed there.

Not checked here: revision B's whole sign-off is its own run (see the runs
table). B7's detailed route differs from T6's, whose stages ran with other
thread counts, although their global routes were equal.
