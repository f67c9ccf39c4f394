Placement with repair, four cache entries
=========================================

The second round took the four-entry lane and the pipelined top through a
place stage that ends the way a placement normally does: scan stitching,
repeaters on the pass-through, repair of slew, capacitance and long wires,
setup repair at the slow corner with the SLVT share held to 32%, and detailed
placement. The RTL was that of the working tree between commits cab28b7 and
0afec0b.

.. image:: 02_lane_placed.png
   :width: 320

.. image:: 02_top_placed.png
   :width: 640

Cells are coloured by unit: in the lane the front is blue and the back
orange, in the top the input slice and distributor blue, the scheduler
green, the context table light green, the APB interface violet, the packer
magenta and the output slice orange. Grey cells are buffers, taps and
wrappers, yellow boxes are SRAMs and the white boxes are the lanes.

Lane
----

The smaller lane shrank from 144.9 x 160.1 um to 141.3 x 156.1 um at the same
utilization, and its north edge became crowded. The router's estimate put
141% of the easy capacity at the spot where the north pins over the
codeblock buffers come down beside the east buffer. Because the buffers' top
edges meet the core edge, those wires can only cross the macros on M5.
Leaving rows above the buffers made it worse (146%), since cells moved into
that strip, and was taken back. Keeping the north pins off the spans over the
two buffers made the lane routable again, still crowded at one spot.

Setup repair closed the lane. The filler-start adder chain of the first round
(-32 ps with four entries) was cured by sizing and about 50 buffers, and the
newer RTL had 52 ps in hand::

  u_front.u_reader.p_pos[9]$_DFF_P_/D      928.87  877.20   51.67 (MET)
  u_front.u_reader.space_ok$_SDFF_PP0_/D   929.15  871.74   57.41 (MET)

Top
---

The reset inputs now have an arrival on their own clock beside their
1,000 ps bound, and no endpoint is left unconstrained. The pass-through
fell off the failing list once every bit got one repeater in each gap
between blocks on M6 and M7 (1,445 repeaters). The pipelined push and
scheduler fell off too. The newest top RTL then missed on logic depth in
the APB read-back multiplexer, the scheduler's armed bit and
``s_axis_tready``::

  u_apb_core.xfer_rdata[12]$_SDFF_PP0_/D   948.15 1014.70  -66.55 (VIOLATED)
  u_scheduler.armed_q$_DFF_P_/D            932.29  986.14  -53.85 (VIOLATED)
  u_in_slice.s_axis_tready$_SDFF_PP0_/D    933.36  969.61  -36.25 (VIOLATED)

Flat timing of the placed hierarchy (the four lanes linked as instances,
parasitics estimated from each level's DEF) found one miss across a lane
boundary: the distributor's broadcast to the far lane,
``u_distributor.cbw_data[45]`` to ``u_lane3``, at -6.8 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - congestion
     - cells
     - SLVT
   * - lane, 8 entries, first place stage
     - 144.9 x 160.1
     - -37.5
     - -70.7
     - -8.0
     - 133%, routable
     - 35,520
     - 0.9%
   * - lane, 4 entries, with repair
     - 142.9 x 158.0
     - +51.7
     - 0
     - -9.7
     - 136%, routable, crowded
     - 34,353
     - 1.1%
   * - top, first place stage
     - 684.8 x 220.3
     - -330.2
     - -20,428.8
     - -9.6
     - 121%
     - 53,094
     - 0.2%
   * - top, pipelined, with repair
     - 676.8 x 218.2
     - -66.6
     - -540.4
     - -4.6
     - 121%, routable
     - 54,032
     - 5.2%

Hold is read before the clock tree, so the input-port misses of up to
-10 ps are left to hold repair after the tree. Routing, DRC, power and IR
were not run. The equivalence of these netlists was not checked in this
round.
