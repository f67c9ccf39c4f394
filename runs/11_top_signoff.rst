Top sign-off on the rebuilt layout
==================================

Runs R12 and R13 rebuilt both levels from a clean checkout with
``make -j2 gds-top lane-final-views`` (24 and 27 minutes). The lane came out
identical to run E2. The top differed from run R11 in its route, since the
global router and the repairs run on several threads: global route left 61
tracks over on M6, hold repair placed 13,169 buffers, and the detailed router
finished with no violation. The two ECO rounds then gave the figures below.
R13 repeated R12 exactly.

============================= ========= =========
top, flow's timer             R11       R12, R13
============================= ========= =========
setup at SS (ps)              +0.7      +8.9
hold at SS (ps)               n/a       +24.0
hold at FF (ps)               +13.5     +9.6
hold buffers                  n/a       27,030
logic cells                   n/a       79,585
router violations             0         0
============================= ========= =========

Sign-off
--------

Run S4 signed off the lane whole with ``--record`` (23 minutes), and run S6
repeated it on R13's lane (25 minutes). Every layout and timing check
passed. The bench, coverage, mutant and gate-level checks stay open on the
``partial`` run, as listed. S6 ended ``SIGNOFF OPEN``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN dlbp_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Run S5 was the top's first whole sign-off on a routed layout (R12, four
jobs, 91 minutes). Timing passed at every corner and in both modes: setup
+15.2 ps and hold +8.9 ps on sign-off's own extraction. Power was 437.7 mW
with the lanes' own figures. The checks that failed are these, each now a
row in ``signoff/pending``:

============ ============================================================
check        finding
============ ============================================================
electrical   ``u_context_table.u_cg_push.u_icg_part3/SE`` 1.13 ns at SS
             against 0.32 ns, 220 pins over at SS, 74 at TT and 39 at FF.
             ``apb_psel``, ``presetn`` and ``s_axis_tvalid`` reach logic
             without a buffer.
drc          M6.W.2 499 markers, V6.S.1-2-3 33,152 markers,
             V0.M1.AUX.3 one marker at (283.48, 14.98)
clocks       clock-pin slew at TT 87.7 ps against 60 ps at
             ``g_lane[0].u_packer.out_desc_credit``, 58 of 14,904 pins over
ir           VDD 17.12% (120 mV), VSS 16.31%, against 1.75%
levels       the lane's report read by the top (S4) was not signed off
============ ============================================================

Diagnosis
---------

The slew misses are all on scan enable nets. The tree stage copies a clock
gate whose registers spread over the strips, one copy for every 55 um
square of registers, and each copy took its original's enable net. That net
is a leaf of the enable's buffer tree near the original, so it now ran up
to the far side of a strip unbuffered. The three ports lost the buffers that
placement's repair gave them when later repairs resized and removed cells.

Both DRC rules come from the via stacks between the top's M5 straps and the
M8 straps, in the top's grid and over the lanes. A stack took the full
width of the 1.6 um M8 strap, so its M6 landing was 1.57 um tall (M6 allows
0.64 um), and its V6 cuts stood 34 nm apart (the rule is 45 nm). One stack
read back from the layout at (314.58, 145.08)::

    VSS M6 314.52 144.294 314.64 145.866
    VSS via via6_7_120_1600_24_2_66_66 314.52 144.294 314.64 145.866

The IR drop is set by the path from the bumps to the lanes' M5 straps. The
M8 and M9 straps stood 20 um apart for each net, each bump fed the grid at
one point of one M9 strap, and the kit's upper metals are resistive. Over
the lanes the current reaches each lane's M5 straps only at the stacks
under the M8 straps. The worst nodes were the lanes' supply pins, and 1.21
million of the top's 2.55 million grid nodes were over 1.75%, up to 9.9% in
the west column.

Flat timing of the hierarchy on R12's final layout (``make hier-timing``,
48 seconds) met setup and hold at every corner and in both modes (SS +8.9
and +24.0 ps, TT +144.3 and +13.2 ps, FF +210.5 and +1.7 ps). Its skew
over every register was 96.5 ps at SS against the project's bound of 60
ps: the top's registers are clocked 666.5 to 763.0 ps after the clock pin,
the lanes' 671 to 743 ps.

A trial that failed
-------------------

Of the 12,371 sinks behind R12's hold buffers, 8,216 are scan inputs and
2,597 data inputs, most of them in the packers (about 4,000), the input
slice (1,293) and the pass-through's first stage (1,016). A trial reordered
the top's scan chains by clock leaf after the tree, which cut the chain
links between leaves from 9,583 to 2,007. Hold repair at route still
stopped at its buffer limit (13,096 buffers), hold was -117.7 ps (``pt_in``
to ``u_pt_stage1`` at FF, the first stage clocked 60 ps after the mean) and
global route left 69 tracks over, so the stage stopped. R12 had -18.2 ps
at that point. The reorder was not kept.

Trial of a denser mesh
----------------------

Trial T1 changed the grid and the two causes of the slew misses together.
The M8 and M9 straps stood 8 um apart for each net, the stacks from M5 to
M8 took at most six cuts a layer at a 78 nm pitch, and M6 under the M8
straps was held back by 0.3 in place of 0.7, the share that the new
landings take. A copied clock gate took its scan enable from the net of its
own registers, and each ECO round gave a buffer at its pin to an input that
had lost one. Read back from T1's floorplan, every M6 landing was 0.054 by
0.444 um, none over 0.64 um, and the V6 cuts stood 78 nm apart::

    via6_7_120_1600_6_1_78_78 5566
    M6 shapes 5566 taller than 0.64: 0

Global route then left 203 tracks over on M6 (61 in R12), the tightest
spots at the west edge of the second lane under the band, 121% to 124% of
what detailed routing fills::

    groute_layer M6 resource 3292673 demand 1188365 usage_pct 36.09 overflow 203

The route stage takes at most 60, so T1 stopped there. The mesh at 8 um
takes too many M6 tracks over the lanes for the via stacks it adds. Trial
T3, at 10 um, left 81 tracks over at global route and 102 after hold
repair, and stopped too.

Trial T2 kept the mesh at 20 um with the narrow stacks and the other
changes of T1. Global route left 36 tracks over and none after hold
repair, but hold repair stopped at its buffer limit 111.9 ps short, on the
encoder stream's pin registers (``s_axis_tdata[152]`` to
``u_in_slice.pin_data[152]``), where R12 had stopped 18.2 ps short. With
the route stage's start bound at -120 ps the two ECO rounds finished it:

============================= ========= =========
top, flow's timer             R12       T2
============================= ========= =========
setup at SS after route (ps)  -1.2      -17.0
hold at SS after route (ps)   -26.1     -117.7
setup at SS, final (ps)       +8.9      +1.0
hold at SS, final (ps)        +24.0     +26.0
hold at FF, final (ps)        +9.6      +14.8
hold buffers                  27,030    26,237
input buffers added by ECO    none      12
router violations             0         0
============================= ========= =========

The feed points now follow the pads: every M9 strap of the net under a
16 um pad, at points 2 um apart (765 for VDD and 720 for VSS on T2's
layout, written by ``make bumps``).

Sign-off's electrical, power and IR checks ran on T2 alone, each with its
own output folder (30 and 16 minutes). The three input ports are buffered,
and the slew misses fell from 220 pins to 49 at SS. What remains are long
enable and repair nets, and one output without a buffer::

    fail slew/func/SS: 49 pins over; worst u_scheduler.u_cg_lookup.u_icg/SE 0.8273 ns (at most 0.32), max_length14620/A 0.5864 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[13]
    PASS  power        4 of 4 items passed
    fail drop/VDD: 13.852 % (at most 1.75), 97 mV at u_lane0 (84.732, 117.99)
    fail drop/VSS: 14.406 % (at most 1.75), 101 mV at u_lane0 (84.54, 117.988)

Power was 436.3 mW. The drop fell from 17.1% to 13.9% with the bumps fed
over their pads. Its worst nodes lie at the middle of the lanes' M5 supply
straps: the check draws each lane's current there, about 4.7 mA a strap,
and the nearest stacks stand 5 and 15 um away along a 0.12 um strap of
about 3.9 ohm/um. Away from the lanes the top's own cells reach 4.7% (west
column) and the SRAM ``u_stage3`` 7.2%, so the top's grid misses the limit
on its own too.

The kit's DRC deck, run by hand on T1's floorplan streamed to GDS (mesh,
stacks and taps, no placed cells), found no marker in five hours on one
thread. No routed top with the narrower stacks has been through the deck.

Not run: the top's whole sign-off after any of these changes, hier-timing
on sign-off's own parasitics, and a clock-pin slew repair, which needs a
slew bound in the tree stage.

.. image:: 11_top_final.png
   :width: 800

The final top of R13, with the lanes as blocks and the 20 um M8 and M9 mesh.
