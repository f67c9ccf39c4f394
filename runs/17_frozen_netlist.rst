Revision B's frozen netlist
===========================

Revision B is placed and routed again from the netlist that revision A was
built from, so its sign-off configuration now has a ``[frozen]`` table. It
starts from revision A's final DEF and keeps the ports, the north pins'
order and the logic, where only sizes, buffers, inverter pairs, cloned
gates and swaps of like pins may differ. Before this, the check read
"the configuration freezes nothing".

Scan chains
-----------

A probe of the table on B7 against A7 (``--only frozen``) passed the ports
and the pin order and failed the logic::

    pass ports: 0 changes
    pass pin_order: 0 changes
    fail logic: 14483 changes: ctx_wb_valid[0] (its cell or an input differs), ...

The top holds 14,899 scan flops. Revision B had stitched its own chains by
location after its own first placement, so nearly every flop's scan input
came from another flop than in revision A. Revision B's placement now takes
revision A's chain file (``flow/scan_order.py``), after checking that it
lists the same flops on the same clocks, the same chain counts and free
scan ports. Spoiled chain files (a renamed flop, other chain counts) make it
stop. The lane's placement script changed with it, so the lane's placement
was run again; it came out byte for byte the same, and no later lane stage
ran.

Run B8 is revision B with revision A's chains and the flow of commit
168447b, on 7 threads. Its global route had no overflow at route start (B7
had 41 tracks), and the router ended with no violation after one call. The
placement picture of the final layout is ``17_top_b8_final.png``.

.. image:: 17_top_b8_final.png

Against A7 the logic still failed, on fewer registers::

    fail logic: 2161 changes: g_lane[1].u_packer.desc_out[0] (its logic differs from remap20029.Y on), ...

Every named register sits beside a cone of logic that the timing repair
rebuilt (its cells are named ``remap``). A7's final netlist holds 829 such
cells and B8's 375, each revision's own.

Both revisions keeping their logic
----------------------------------

The place-and-route tool can keep the synthesized logic in its repair and
only size and buffer. A trial on A7's floorplan through global route left
no such cell and lost 6 ps of setup slack there (+15.5 ps against
+21.7 ps). Runs A8 and B9 then took both revisions to their final layouts
with that setting in every stage of the top that repairs timing, B9 with
A8's chains. The frozen check of B9 against A8 passed in full::

    pass ports: 0 changes
    pass pin_order: 0 changes
    pass logic: 0 changes

A8 closed in the flow's timer, but B9 ended 23.0 ps short of setup at SS. Its worst paths run
from ``pt_in`` to the first pass-through stage through ten hold buffers that
the hold repair at FF had added, against a 15 ps earlier capture clock::

     550.0 1281.9 v input external delay
      40.2 1325.6 v hold36718/Y (BUFx4_ASAP7_75t_R)
      ...
      35.1 1692.3 v hold67753/Y (BUFx2_ASAP7_75t_R)
       0.4 1692.7 v u_pt_stage1.q[285]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
     -23.0   slack (VIOLATED)

This padding is not B9's alone. A count of the hold buffers in front of
each of the 512 first-stage pass-through flops, made outside the tree on
the final netlists, gives 3,667 in A7, 3,531 in B8, 3,621 in A8 and 4,040
in B9, mostly seven or eight a flop. S10's own path reports show why. The
port delays count from a reference pin at the mean clock arrival, and the
first-stage flops in the west column move against it from corner to
corner: at FF ``u_pt_stage1.q[270]`` is clocked 87 ps after the reference
(433 ps against 346 ps), so hold repair adds seven buffers, while at SS
``u_pt_stage1.q[496]`` is clocked 67 ps before it (666 ps against 734 ps),
where those buffers cost 290 ps and leave 9 ps of setup slack. The input slice's
flops at the north pins are the same case: at A7's global route, before
any hold repair, the 40 worst hold endpoints at FF are 21 input slice and
19 first-stage pass-through flops, at -83 ps. Clock paths to the port
flops that track the mean over the corners are the next fix, before the
logic setting is tried again.

The setting was therefore taken out of the flow again (commits 4d85a92 and
38c1e38), and revision A stays A7 and revision B stays B8. The frozen logic
item stays open in ``signoff/pending`` with this cause. Keeping the logic in
both revisions needs the hold padding on the pass-through inputs mended
first, and then a whole sign-off of both revisions.

.. list-table::
   :header-rows: 1

   * - figure (flow's timer)
     - A7
     - B7
     - B8
     - A8 (trial)
     - B9 (trial)
   * - chains
     - own
     - own
     - A7's
     - own
     - A8's
   * - cells of rebuilt cones in the final netlist
     - 829
     - not counted
     - 375
     - 0
     - 0
   * - overflow at route start
     - 0
     - 41
     - 0
     - 0
     - 0
   * - router calls (violations)
     - 0
     - 19, 5, 2, 0
     - 12,150, 0
     - 0
     - 1, 0
   * - final setup at SS
     - +16.6 ps
     - +11.4 ps
     - +7.9 ps
     - +14.3 ps
     - -23.0 ps
   * - final hold at FF
     - +14.8 ps
     - +15.0 ps
     - +14.2 ps
     - +15.0 ps
     - +0.6 ps
   * - logic cells
     - 78,705
     - 82,348
     - 84,322
     - 76,831
     - 82,127
   * - hold buffers
     - 26,941
     - 27,317
     - 28,778
     - 25,822
     - 27,100
   * - frozen logic against revision A
     - n/a
     - 14,483 changes (A7)
     - 2,161 changes (A7)
     - n/a
     - 0 changes (A8)

Sign-off of B8
--------------

Run S10 is the whole sign-off of revision B on B8, against A7::

    signoff run -j 8 signoff/dlbp_top_b.toml -D layout=build/flow/top_b8 -D revision_a=build/flow/top_a7 --out build/signoff/top_b_whole_b8 --record

It took 86 minutes and ended SIGNOFF OPEN, with every failure under a row
of ``signoff/pending``::

    OPEN  frozen       2 of 3 items passed, 553 s
    OPEN  drc          3 of 4 items passed, 2278 s
            fail rule/V0.M1.AUX.3: 1 of '...' at (599.59, 203.72) in dlbp_top
            note: the deck ran on 300 of the die's 1496 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 2561 s
    PASS  lvs          7 of 7 items passed, 4487 s
    OPEN  ir           0 of 2 items passed, 4728 s
            fail drop/VDD: 6.4711 % (at most 1.75), 45.3 mV at pass_through_u_pt_stage2_q_237___DFF_P__1 (319.194, 84.51)
            fail drop/VSS: 8.4263 % (at most 1.75), 59 mV at load_slew14878 (11.286, 163.08)
    PASS  routing      6 of 6 items passed, 5184 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN dlbp_top-b (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, ir, drc, levels

Setup is +9.0 ps at SS and hold +13.9 ps at FF, power 442.0 mW. Power and
IR drop rest on the SRAMs' stated power and typical-only views, so they are
estimates. The first attempt of this run, on B7, stopped when the build
disk filled and was not repeated.

The project's own checks on B8 pass except the skew: ``make
check-revisions`` against A7 (no west, east or south pin moved, 267 north
pins moved by -14.04 um in order, lane GDS byte-identical), the scan shift
of all 40 chains, the reset X check of the final netlists and the SLVT
share (8.7% of 84,322 cells). The flat timing of the hierarchy (H8, from
S10's netlist and parasitics) meets setup (+14.4 ps) and hold (+9.6 ps),
and reads a skew of 80.8 ps over all registers against the project's
60 ps, with the top's own registers clocked 655.8 to 731.0 ps.

Repeating A7
------------

Run A7r built revision A again from the synthesized netlist with the flow
of this record's commits (7 threads, revision A's branch of the chain
step). Every stage's DEF, the final netlist and the GDS came out byte for
byte equal to A7's. Synthesis was not run again.
