Lane ECO on the routed layout
=============================

The routed lane of run C failed three layout checks in sign-off run S1: clock
pin slew at TT, hold at FF on one scan path, and four ports without a buffer
of their own. A scripted ECO stage, ``make eco-lane``, mends all three on the
routed database and writes ``eco.odb``, from which ``final-lane``,
``gds-lane`` and ``lane-final-views`` now start. Run E2 is the stage as it
stands, signed off whole in run S3. Run E1, signed off in S2, differed only
in where the memories' new clock buffers were hung.

The stage
---------

``flow/lane_eco.tcl`` reads ``route_fix.odb``, extracts it and times SS, TT
and FF in one session. It then edits the netlist in two rounds, each inside
an incremental global route:

#. Clock leaves and port buffers. The new and moved cells are legalized with
   every other cell locked, the rows are filled again, the wires of every
   touched net are destroyed and the nets are routed again in detail, with
   the memories' M5 pin strips of the route stage. The lane is extracted and
   the clock pins are measured. The stage stops there if a clock pin is over
   ``CLOCK_SLEW_LIMIT`` (60 ps) at TT.
#. Hold repair at every corner on the extracted wires, then the same
   legalization, fill and routing of the touched nets.

Its settings are make variables of ``mk/final.mk``:

.. list-table::
   :header-rows: 1

   * - variable
     - value
     - use
   * - ``CLOCK_SPLIT_SLEW``
     - 50 ps
     - leaves whose worst clock pin is over this at TT are split
   * - ``CLOCK_SLEW_LIMIT``
     - 60 ps
     - the specification's clock pin slew at TT, above which the stage fails
   * - ``PORT_BUFFER``
     - BUFx2_ASAP7_75t_R
     - the cell of each new port buffer
   * - ``ECO_HOLD_MARGIN``
     - 10 ps
     - hold slack that the repair aims for at every corner
   * - ``ECO_CORNERS``, ``ECO_THREADS``
     - SS TT FF, 6
     - corners timed in the session, and threads

The whole lane is then checked by the router's check-only mode, and any
violation stops the stage. ``eco.odb``, ``.def`` and ``.v`` are written before
extraction, and ``eco.spef``, ``eco_timing.rpt`` and ``eco_summary.txt``
after it. The stage also fails on a clock pin over the limit or on negative
slack at any corner after the last extraction. It takes under two minutes on
six threads, and gave the same figures on two.

The check of the clock pins was seen to fail once: with
``CLOCK_SLEW_LIMIT=10`` the stage stopped after the first round and set
``eco.odb`` aside::

   [ERROR FLW-0081] clock pin slew 48.9 ps at TT on u_cbuf1.wdata_q\[95\]$_DFF_P_/CLK, 11123 of 11131 pins over 10 ps

Clock leaves
------------

Every leaf net of the registers' clock pins is measured at TT, and each whose
worst pin is over ``CLOCK_SPLIT_SLEW`` (50 ps) is split. The bound is 10 ps
below the specification's 60 ps, because sign-off read 92.3 ps where the
stage reads 91.6 ps and rerouting moves the figure too. At SS the same pins
are about 1.3 times slower (120.2 ps), and SS has no limit of its own.

Nine leaves were over the bound, all BUFx12f with 15 to 42 sinks and each with
one memory on it (72.6 to 91.6 ps, and 55.9 ps on the leaf of
``u_cbuf0``). A ``fakeregfile_128x64`` puts 25 fF on each of ``rclk`` and
``wclk``, as much as about 100 register clock pins together. The leaves are
BUFx12f already and the load to be taken off is one memory, so each leaf was
split by its sinks rather than upsized: the registers stay on the
leaf's buffer, which moves to their centre, and each memory gets a BUFx12f of
its own just outside the macro's pin edge. A leaf of registers alone would be
halved along the longer side of its sinks. After the split the worst clock
pin is 48.9 ps at TT (``u_cbuf1.wdata_q[95]``, on a leaf that was not over the
bound) and no pin is over 60 ps. At SS, 33 pins are over 60 ps, up to
70.9 ps.

Memory clock latency
--------------------

The memories' clock pins sat on the slowest leaves and set the views'
``max_clock_tree_path``, which the top's tree is balanced against. In E1 the
new buffers hung on the net that fed the leaf, and the memories came only
6 ps earlier (414 ps at SS with the late derate, against a register mean of
368 ps). In E2 each memory's buffer hangs on the net up its own branch whose
arrival, plus the delay that the leaf stage had, comes nearest the registers'
mean. The search stops at the first cell that is no buffer, so no memory
leaves its clock gate. The memories of E2 then lie at 347 to 362 ps, except
``u_cbuf0`` at 329 ps and ``u_cbuf1`` at 388 ps, whose leaf was not split.
The latest register (394 ps) now sets the maximum.

Clock tree paths in the final views (first table entry, ps):

.. list-table::
   :header-rows: 1

   * - view
     - S1, max
     - S1, min
     - E1, max
     - E1, min
     - E2, max
     - E2, min
   * - SS
     - 395.3
     - 313.6
     - 380.5
     - 301.5
     - 362.0
     - 284.1
   * - TT
     - 288.8
     - 222.6
     - 273.3
     - 216.7
     - 260.4
     - 204.8
   * - FF
     - 229.3
     - 171.6
     - 213.6
     - 167.9
     - 203.3
     - 160.6

The maximum came down by 33 ps at SS. The spread between the two hardly
changed (78 ps against 82), because ``u_cbuf0`` now comes early and sets the
minimum.

Port buffers
------------

An input port gets a buffer of its own where it meets more than one cell, or
one cell that is neither a register nor a buffer. An output port gets one
where its driver has other loads. Inverters count as buffers, since S1 passed
``rst_n`` and ``ctx_wb_ready``, each on one inverter. The rule found 18 ports,
the four of S1 among them. Each got a BUFx2_ASAP7_75t_R by its pin:

.. list-table::
   :header-rows: 1

   * - ports
     - loads before
   * - ``cbw_valid``
     - an AND2 with ``cbw_ready``
   * - ``ctx_push_valid``
     - the push clock gate's enable and a hold buffer
   * - ``ctx_push_slot[0]``, ``ctx_push_slot[1]``
     - two BUFx4 each
   * - ``scan_en``
     - two scan enables and an inverter
   * - ``scan_out[0]``, ``scan_out[6]``
     - the last scan flop, which also drives a hold buffer
   * - ``scan_out[5]``, ``cbw_ready``, ``ctx_wb_valid``, ``sch_work[1]``,
       ``[3]``, ``[5]``, ``[7]``, ``[10]``, ``[12]``, ``[14]``, ``[15]``
     - a buffer or inverter that also drives logic inside the lane

The rows along the top edge are full near the pins, so five input buffers
stand 7.7 to 10.0 um from their ports.

Hold
----

Hold is repaired at every corner with a 10 ps margin on extracted wires, after
the clock edits are routed. In the route stage, repaired at global route,
10 ps of margin left 1.3 ps once extracted. Here the repair sees the real
wires, and the margin covers the routing of its own cells and the difference
between the stage's timer and sign-off's (1.6 ps at FF in S1). It added
1,234 buffers and resized 133 cells. After routing, FF hold was 10.6 ps in the
stage, so the hold cells' routing took nothing back. On the routed lane before the
ECO, 194 endpoints at FF lay under 10 ps of hold slack and 22 under 5 ps.

Routing
-------

Both incremental global routes ended without overflow. The first round
routed 66 nets again. Its first router call ended at its
round limit with 5,785 markers and the second call cleared them. The second
round routed 2,751 nets, the hold cells' and those whose wires the repair had
removed, with no marker in the first call. The check of the whole lane found
no violation, and ``check_antennas`` found none.

Results
-------

``signoff run signoff/dlbp_lane.toml --out build/signoff/lane_whole -j 4``
took 23 minutes on E2 (run S3). Placement, grid, macros, routing, drc, lvs,
power and ir passed, and so did every item of slack, clocks and electrical.
Those three checks still failed, on their five rows in ``signoff/pending``
alone, which sign-off asked to remove because nothing failed under them. The rows
are removed, and ``--only slack,clocks,electrical`` on the same layout
(``lane_eco_check``) then passed all three.

.. list-table::
   :header-rows: 1

   * - figure
     - run C, S1
     - E1, S2
     - E2, S3
   * - setup SS (ps)
     - +17.0
     - +19.0
     - +18.5
   * - hold FF (ps)
     - -0.3
     - +10.5
     - +9.7
   * - setup / hold TT (ps)
     - +122.0 / +8.2
     - +118.7 / +20.6
     - +116.6 / +19.6
   * - clock pin slew TT (ps)
     - 92.3, 255 pins over 60
     - 49.0, none over 60
     - 49.0, none over 60
   * - port skew SS (ps)
     - 24.0
     - 16.3
     - 17.9
   * - ports without a buffer
     - 4
     - 0
     - 0
   * - placed cells
     - 45,885
     - 47,130
     - 47,146
   * - cell area (um2)
     - 7,476.2
     - 7,573.2
     - 7,574.6
   * - wire (um)
     - 355,159
     - 356,389
     - 356,485
   * - power at TT (mW)
     - 88.9
     - 88.9
     - 89.0
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path is still ``rst_n`` into ``u_back.u_out.word_return``.
The worst hold at FF now ends on ``u_cbuf0.wdata_q[114]``, whose leaf was
split. S3's lines for the three checks::

   FAIL  slack        36 of 38 items passed
           fail pending/hold/func/FF: nothing fails under the pending row dlbp_lane:slack:hold/func/FF: remove the row
   FAIL  clocks       10 of 12 items passed
           fail pending/slew/func/TT: nothing fails under the pending row dlbp_lane:clocks:slew/func/TT: remove the row
   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row dlbp_lane:electrical:port_buffers: remove the row

   pass hold/func/FF: 0.009651 ns (at least 0), u_front.u_writer.beat_data[114]$_DFF_P_/QN to u_cbuf0.wdata_q[114]$_DFF_P_/D
   pass slew/func/TT: 48.998 ps (at most 60), u_cbuf1.wdata_q[95]$_DFF_P_/CLK; 0 of 11113 pins over

The lane is still not signed off. The bench, coverage, mutant and gate-level
checks wait for the ``partial`` run (155.6 of 249.5 bits a cycle), and
``record`` for a whole run with ``--record`` once they pass.

Not checked
-----------

The stage times the three corners in one session, and its figures differ
from sign-off's, which times one corner a session: SS setup 12.4 ps against
18.5, FF hold 10.6 ps against 9.7. The top has not been placed or timed against the
new views, so what the lower ``max_clock_tree_path`` gains there is not
known, and the early ``u_cbuf0`` (329 ps at SS against a mean of 368) was
left as it is. DRC ran on 48 of the die's 240 windows, and 19,117 markers in
the 12 rules that stock blocks break too were not judged.
