Trimming the top's clock tree on the routed layout
==================================================

Flat timing of revision B's hierarchy had failed on the top's port paths
(H14), and the registers of both revisions spread wider than the project's
60 ps bound (H13, H14). Both come from the top's clock tree. It is balanced
on estimated wires, and once routed the top's own registers spread over
68.9 ps (A16) and 94.5 ps (B14) at SS. In B14 the lanes also sat 14 to 41
ps after the top's mean, in the trim's measure below. Flat, the ports' budgets start from the register
nearest the mean of all 59,265 registers, which is a lane register, so in
B14 every port budget moved by that much.

The trim
--------

Each ECO round of the top now trims the routed tree before its repairs
(``flow/clock_trim.tcl``). It reads every register's late arrival at SS on
the round's extracted wires. A window of 40 ps is set below the latest
register of the first measure and stays there. Walking down from the
clock port, the first branch whose registers can all move into the window
by whole BUFx2 stages, with no lane below it, gets that chain at its root.
A branch that cannot move as one is split into its children. Each lane
that is early against the top's mean gets stages ahead of its leaf. A lane
is counted at its pin's arrival plus the latest latency in its view plus
10 ps. Each round is routed and extracted before the next measures, four
rounds a pass, and the trim stops on any router violation.

Runs
----

The settings came from runs that were stopped or judged outside the tree:

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - result
   * - A18, B15
     - the first ECO round alone, outside the tree, on the routed tops of
       A16 and B14, with a planned 34 ps a stage and lanes aimed at the
       window's middle
     - A: 664.1 to 737.0 ps became 681.3 to 737.0 ps in three rounds, with
       setup +11.0 ps and hold +15.0 ps; a stage ahead of a lane's leaf
       moved it 24 to 26 ps
   * - A19
     - the same in the flow, 25 ps a stage, to the final layout; B16, its
       revision B, was stopped in its first ECO round for the next change
     - flat timing on the flow's parasitics (H15): the top's registers over
       46.6 ps, but the lanes 4 to 24 ps after the top's mean, setup -2.9 ps
       at SS and hold -1.9 ps at FF on port paths, skew 63.1 ps
   * - A20, B17
     - lanes aimed at the top's mean with a 10 ps offset; a late lane's leaf
       skipped the buffer that fed it
     - A20 stopped on an open: the stage put ahead of lane 0's leaf, in the
       row under the lane's edge, was left with its input unreached. B17
       ran away: a skipped leaf hung on a net 170 um away, stages came out
       up to 36% longer than planned, and the latest register went from
       764.0 to 814.3 ps, taking the window with it
   * - A21, B18
     - the window fixed, stages 2 um outside the lanes, a branch moved only
       while 1.4 steps a stage stay under the window's top, no skipping
     - A21's second ECO round stopped on a delay buffer name that its first
       round had taken; B18 was stopped with it
   * - B19
     - with the names fixed
     - its first round stopped after repairing a walled-in gate contact (see
       below), on a variable that the access hook overwrote
   * - B20
     - with that fixed
     - its second round stopped on 24 tracks of global route overflow
       after its first trim, against the ECO's bound of 10; the trim's
       routes now take the route stage's bound of 60

Runs A22 and B21 are the two revisions with the trim, from the routed tops
of A16 and B14. The trim's own measure, late arrivals at SS:

.. list-table::
   :header-rows: 1

   * - measure
     - A22 first round, start
     - A22 final
     - B21 first round, start
     - B21 final
   * - top registers
     - 664.1 to 737.0 ps
     - 685.8 to 737.1 ps
     - 667.9 to 764.0 ps
     - 712.7 to 765.8 ps
   * - registers before the window
     - 8,174
     - 1,611
     - 5,635
     - 1,498
   * - mean of the top
     - 694.9 ps
     - 709.4 ps
     - 723.1 ps
     - 737.4 ps
   * - lanes 0 to 3
     - 706.5, 685.0, 699.6, 697.1 ps
     - 706.1, 710.8, 698.9, 723.4 ps
     - 763.8, 737.7, 736.6, 741.3 ps
     - 762.9, 737.2, 736.1, 741.1 ps
   * - delay buffers
     - 0
     - 60
     - 0
     - 153

About 1,600 of A22's registers stay early, on branches whose latest
register leaves no room for a whole stage. Lane 3 took a stage in the
second round for 12.7 ps and came out 14 ps late. Revision B's lane 0 is
left about 27 ps late.

Runs S21 and S22 are the whole sign-offs of A22 and of B21 against A22,
with ``--record``. Both end SIGNOFF OPEN on the same items as S19 and S20,
and revision B's frozen table passes::

    PASS  slack        36 of 36 items passed, 2840 s
    PASS  clocks       16 of 16 items passed, 4491 s
    SIGNOFF OPEN dlbp_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, levels

    PASS  frozen       3 of 3 items passed, 428 s
    PASS  clocks       16 of 16 items passed, 4648 s
    SIGNOFF OPEN dlbp_top-b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir, levels

.. list-table::
   :header-rows: 1

   * - figure at SS
     - S19 (A16)
     - S21 (A22)
     - S20 (B14)
     - S22 (B21)
   * - setup, hold
     - +12.6 ps, +11.5 ps
     - +19.3 ps, +14.2 ps
     - +13.4 ps, +12.8 ps
     - +7.5 ps, +11.6 ps
   * - port skew
     - 41.4 ps
     - 27.5 ps
     - 40.9 ps
     - 22.2 ps
   * - clock skew over the top's registers
     - 68.9 ps
     - 53.0 ps
     - 94.6 ps
     - 54.2 ps
   * - placed cells, hold buffers
     - 80,816, 28,743
     - 82,149, 30,016
     - 80,385, 26,892
     - 82,157, 28,377
   * - power (estimate)
     - 439.3 mW
     - 439.3 mW
     - 437.3 mW
     - 437.1 mW
   * - IR drop VDD, VSS (estimate)
     - 6.41%, 6.94%
     - 6.41%, 6.93%
     - 6.42%, 6.87%
     - 6.42%, 6.86%

Runs H16 and H17 time each hierarchy flat from S21's, S22's and S18's
netlists and parasitics, in both modes at SS, TT and FF. Revision A meets
every check, with the skew over all registers under the project's 60 ps.
Revision B now meets setup and hold in every mode and corner, but its
skew is 63.0 ps, because lane 0, which the trim leaves when it is late,
sits 22 ps after the top's mean:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - H13 (A16)
     - H16 (A22)
     - H14 (B14)
     - H17 (B21)
   * - setup, worst corner
     - +6.1 ps
     - +10.9 ps
     - -12.2 ps
     - +0.1 ps
   * - hold, worst corner (FF)
     - +4.1 ps
     - +9.1 ps
     - -6.7 ps
     - +5.4 ps
   * - top registers' clock arrival
     - 626.0 to 694.9 ps
     - 641.9 to 694.7 ps, mean 665.8 ps
     - 625.6 to 720.1 ps
     - 668.7 to 722.9 ps, mean 694.5 ps
   * - lanes' means
     - not kept
     - 660.3 to 680.5 ps
     - not kept
     - 692.2 to 716.3 ps
   * - skew over all registers
     - 73.4 ps
     - 54.1 ps
     - 107.5 ps
     - 63.0 ps

H17's worst setup path (+0.1 ps) runs from ``pt_in[43]`` through eight
hold buffers to the first pass-through stage. The whole GDS of A22
and of B21, lanes included, holds no V0.M1.AUX.3 marker, and the project's
own checks pass on both (revision compare, floorplan, SLVT share 4.2% and
7.1%, scan shift through all 40 chains, reset X check).

.. image:: 21_top_a22_final.png

Pin contacts
------------

The pin-contact repair now takes a contact that is walled in again, or
whose net the wiring check reports open, into another pass with its next
side barred, and stops when no side is left. On L8's routed lane it barred
the same two contacts as L9 in one pass, with L9's slack. With a hook that
reported both nets open after every pass, it barred the right sides in a
second pass and then stopped (FLW-0109). On L10's ECO database, which holds
no enclosed contact, it wrote the same database, DEF and netlist byte for
byte. In B19, B20 and B21 the first ECO round found pin B of ``_47128_`` (OR2x2)
walled in, as B13 had, barred M1 below it and routed the net in one pass
with no violation and no open.

Not run
-------

The top's trim was judged in ``func`` at SS and FF on the flow's
parasitics (H15) before the sign-offs; shift mode and TT were timed only
in the flat runs after them. A22 was built by the flow of commit edb9fa8.
The ECO rounds run again by the flow of commit 0407d65, in the build
folder and in a folder of their own, wrote the same database byte for byte
(the final stage's stamp, a digest of it, stayed as it was), so A22 is the
layout of the final flow too.
