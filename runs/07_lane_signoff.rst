Lane final layout and sign-off
==============================

The routed lane of run C was taken unchanged through a final stage, streamed
to GDS and given timing views of its routed layout, and then signed off whole
(run S1). Sign-off fails on three faults of the layout, which need an ECO on
the routed lane, and on the checks that wait for the ``partial`` run.

.. image:: 07_lane_routed.png
   :width: 360

Final stage, GDS and views
--------------------------

``make final-lane`` writes ``final.odb`` and ``final.def`` from the routed
database before extraction, since extraction drops the router's patches.
``final.v`` leaves out the 570,526 fill cells and 3,505 taps and holds the
45,885 logic cells and 10 macros. ``final_lvs.v`` keeps every cell with its
supply pins. The kit has one set of extraction rules, so ``final.spef`` is
read for SS, TT and FF alike.

``make gds-lane`` streams ``final.def`` with ``flow/gds_merge.py`` in
KLayout, with the platform's layer map and the kit's R, L and SL cell
layouts. The kit ships no layout for ``fakeram_256x128`` and
``fakeregfile_128x64``, so each stands in the GDS as an empty cell of its
own name, as the stock flow allows with its list of cells that may stay
empty. Sign-off's drc and lvs take them as black boxes by their LEF pins::

   note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64

The script stops when any other cell stays empty. Given only the R cell
layouts, it named every L and SL cell and wrote no GDS. A hardened block is
merged with ``--block-gds``, which copies the block's own cell tree. Tried on
the top's placed DEF with ``final.gds``, the four lane instances are one
cell, equal to the lane's cell in its shapes and its 1,111,342 instances.

``make lane-final-views`` writes the abstract and the SS, TT and FF Liberty
into ``build/flow/dlbp_lane/final_views``, one session a corner, with the
tree propagated, ``final.spef`` read and no driving cell on the ports. The
abstract is byte for byte the placed lane's, which the top is placed with,
because it blocks every used layer over the whole die. Each view has its own
corner's delays (first table entry, ps):

.. list-table::
   :header-rows: 1

   * - view
     - clock tree, max
     - clock tree, min
     - worst clock to output
     - worst setup
   * - SS
     - 395.3
     - 313.6
     - 555.5 (``scan_out[4]``)
     - -27.9 (``rst_n``)
   * - TT
     - 288.8
     - 222.6
     - 411.7 (``scan_out[4]``)
     - -24.0 (``rst_n``)
   * - FF
     - 229.3
     - 171.6
     - 328.6 (``scan_out[4]``)
     - -13.7 (``rst_n``)

The lane's tree is 29.6 ps shorter at SS and 23.0 ps shorter at FF than in
the views from its global route (``lane-tree-views``), against which the
top's tree was balanced.

Sign-off
--------

``signoff run signoff/dlbp_lane.toml --out build/signoff/lane_whole -j 4``
took 23 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - run S1
     - figure
   * - design, lock, size, equiv, rtl, crossings
     - pass
     - 31,571 cells, 11,113 registers proved
   * - structure
     - fail, then pass
     - 5 unread inputs, listed afterwards
   * - bench
     - open
     - ``partial`` 152.7 of 249.5 bits a cycle
   * - coverage, mutants
     - error
     - cannot start while ``partial`` fails
   * - gatesim
     - fail
     - ``partial`` alone, on both netlists
   * - placement, grid, macros, routing
     - pass
     - 0 router violations, 355,159 um of wire
   * - power, ir
     - pass
     - 88.9 mW at TT (81.7 mW in the SRAMs), drop 0.43% (at most 0.75%)
   * - drc, lvs
     - pass
     - 0 markers outside the kit's stock rules, 0 opens and shorts
   * - slack
     - fail
     - setup +17.0 ps SS, hold -0.3 ps FF
   * - clocks
     - fail
     - clock pin slew 92.3 ps at TT (at most 60)
   * - electrical
     - fail
     - 4 ports without a buffer
   * - record
     - error
     - no row for the lane in ``runs/signoff.csv``

The report's failing lines::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000277 ns (at least 0), u_front.u_reader.g_record[0].stored[254]$_DFF_P_/QN
                to u_front.u_reader.segment[7]$_DFFE_PP_/SI; 1 of 23210 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 92.273 ps (at most 60), u_front.start_select[5]$_DFF_P_/CLK; 255 of 11113 pins over
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: cbw_valid, ctx_push_valid,
                scan_out[0], scan_out[6]
   FAIL  structure    5 of 6 items passed
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": ctx_push_slot[2],
                ctx_push_slot[3], ctx_recall_slot[2], ctx_recall_slot[3], test_mode

The unread inputs follow from the design. The slot ports carry four bits for
up to 16 cache entries, and with four entries only bits 1:0 are read. The
lane's clock gates take their test enable from ``scan_en``, so nothing in the
lane reads ``test_mode``. Both are listed under ``[[allow]]`` with their
reasons, and ``--only structure`` then passed (``lane_structure``).

The hold miss is a scan path between two gated branches of the reader's
tree. The capture clock passes ``u_fetch_gate`` 32 ps after the launch clock
leaves ``u_record_gate``, and the path has 37 ps of delay. The flow's timer
reads +1.3 ps on the same parasitics, so the hold repair's 10 ps margin was
spent in routing. The clock slew miss lies behind eight leaf buffers of the
lane's tree (BUFx12f with 16 to 43 sinks), which give 72 to 92 ps at TT. The
four ports reach no single flop or buffer: ``cbw_valid`` feeds
an AND2 with ``cbw_ready``, ``ctx_push_valid`` feeds the push clock gate and
a hold buffer, and ``scan_out[0]`` and ``scan_out[6]`` share their flop's
output with hold buffers. Each of the three needs an ECO on the routed lane
(a hold buffer, split leaves, port buffers), so they stand in
``signoff/pending`` with the checks that wait for the ``partial`` run. With
those rows, ``--only slack,clocks,electrical,record`` and ``--only
coverage,mutants,gatesim`` each end with every failing check open. The
second of these ran after the scheduler's change to background recalls, and
``partial`` then gave 155.6 bits a cycle in place of 152.7.

Not checked
-----------

DRC ran on 48 of the die's 240 windows, and 18,900 markers in the 12 rules
that stock blocks break too were not judged. LVS extracts no device on
ASAP7: it traces the metal and vias to the cells' pins. Power and IR drop
rest on the SRAMs' stated power and are estimates, as is every path through
the SRAMs. Coverage and mutants have not run for the lane. The top has not
been signed off against these views.
