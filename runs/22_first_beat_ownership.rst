The top after the ownership, APB answer and filler changes
==========================================================

Commit c338181 changed the top's RTL in four places (a context owned from
its codeblock's first beat, the APB answer kept across a core reset, the
filler check's sum, the owned scan's width), so both revisions of the top
were placed and routed again from a new synthesis, and every level was
signed off again. The lane's RTL did not change. The build machine was new,
so the lane was built again from its committed flow first.

The lane
--------

L11 is the lane of L10 built again from a clean tree with the flow of commit
1ca583f, whose lane stages are those of L10, and no later commit changes
them. Its final layout
gives the same figures as L10 (+50.6 ps of setup at SS and +10.0 ps of hold
at FF in the flow's timer, 46,406 cells), and its whole sign-off S23 ended as
S18 did::

    SIGNOFF OPEN dlbp_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

with +56.9 ps of setup, +9.1 ps of hold, 89.5 mW and 0.43% of IR drop. The
lane's testbench is the top's, so S23 ran the new RTL of the top around the
lane and the new tests. Its bench fails only on the partial run, at 155.6
bits a cycle as before.

A synthesis that missed the lane's view
---------------------------------------

The first top of the new RTL, A23, was synthesized in the same make that
placed the lane, and the top's synthesis read the lane's timing view only
if the file existed when make started. It did not, so the top was
synthesized with the lanes as bare boxes (38,551 cells). A23 routed with no
violation and was stopped in its first ECO round. Its revision B, B22,
stopped after detailed routing with 159 violations, 68 of them shorts,
nearly all on M6 at lane 0's west edge (x = 12.8 um, y 60 to 180 um) and
in the north band::

    [WARNING DRT-9910] 159 violations are left after 5 rounds; this layout does not close.
    [ERROR RCX-0577] 115 faults of the layout; no parasitics are kept.

The shorts lie on the pass-through nets where they leave the west column
for M6 over lane 0, between slew buffers in the column and the repeaters
in the first channel. The west column of B22 held 4,082 hold buffers and
745 slew buffers against 3,771 and 656 in A23, in a column 14 um shorter.
The records of A22 and B21 came from a top synthesized with the lane's view
in a used tree, so a clean build could not give them. Commit 9dc2585 makes
the view an order-only prerequisite of the top's synthesis, which then gave
38,527 cells, and both revisions were built again from it. B22's shorts were
not traced further.

The new tops
------------

A24 and B23 are both revisions on that netlist with the flow of commit
9dc2585. Both routed, and both ECO rounds ended with no router violation:

.. list-table::
   :header-rows: 1

   * - figure
     - A22
     - A24
     - B21
     - B23
   * - router violations at route end
     - 0
     - 0
     - 0
     - 1
   * - setup after the ECO, SS (ps)
     - +19.3 (S21)
     - +11.5
     - +7.5 (S22)
     - +14.4
   * - hold after the ECO, FF (ps)
     - +14.2 (S21)
     - +6.9
     - +11.6 (S22)
     - -1.5
   * - logic cells
     - 82,149
     - 79,683
     - 82,157
     - 82,112
   * - hold buffers
     - 30,016
     - 26,122
     - 28,377
     - 25,885
   * - SLVT share
     - 4.2%
     - 4.9%
     - 7.1%
     - 9.3%

The setup misses at A24's route end were the scheduler's move check
(``share_q`` to ``move_ok_q``, -81.7 ps) and the APB core's read multiplexer
(``word`` to ``read_q``, -37.4 ps), both older logic, and the ECO's repair
closed them. The trim left the top's registers of A24 over 707.1 to 759.3
ps at SS in its measure, with lane 2 18.5 ps after the top's mean, and B23's
over 712.5 to 764.8 ps.

B23's final stage read -1.5 ps of hold at FF on ``m_axis_tdata[98]``, whose
output register's clock came 53 ps before the register that the final
stage's constraints took as reference. Sign-off's own timing of B23 (run
outside the whole sign-off, ``--only parasitics,slack,corners,clocks``)
passed all 36 slack items, so the flow's figure rests on its choice of
reference register, and no ECO was made for it.

Sign-off
--------

S23 is described above. S24 signed off A24 whole with ``--record``::

    SIGNOFF OPEN dlbp_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, levels

Timing passed at every corner and in both modes, +16.6 ps of setup at SS and
+7.1 ps of hold at FF, with the port registers within 24.0 ps of the mean
and the top's clock over 47.5 ps. The open items are those of S21: the
partial run and the checks that wait for it, the lane's verdict, and the IR
drop (6.41% VDD and 6.59% VSS, 437.5 mW). The new tests passed in the bench,
in the gate-level runs of the synthesized and the final netlist, and in the
equivalence of both netlists with the RTL.

S25 timed B23 alone (``--only parasitics,slack,corners,clocks``, while S24
ran), to see whether the final stage's hold figure would stand: every item
passed, with +11.2 ps of setup, +14.2 ps of hold, port registers within
21.8 ps of the mean and the top's clock over 61.9 ps. S26 then signed off
B23 whole with ``--record``::

    SIGNOFF OPEN dlbp_top-b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir, levels; not applicable: antenna, rebuilt, faults, record

Timing, the frozen table (ports, north pin order and logic, 0 changes each) and every layout check passed, with +11.2 ps of setup, +14.2 ps of hold, port registers within 21.8 ps of the mean and the top's clock over 61.9 ps, as in S25. The IR drop read 6.42% VDD and 8.18% VSS, and power 443.0 mW.

H18 timed A24's hierarchy flat on S24's and S23's netlists and parasitics,
and met setup and hold at every corner and mode (+7.0 ps at SS, +4.6 ps of
hold at FF), with all 59,309 registers over 54.9 ps at SS: the top's over
662.1 to 709.6 ps and lane 2's 683.9 to 714.7 ps. H19 did the same for
B23:

    mode  corner  setup_wns  hold_wns  clk_skew
    func  ss            9.8      13.7      64.7
    func  tt          134.0      -1.8      47.7
    func  ff          198.3     -10.8      42.3

(the shift mode gives the same hold and skew). The hold misses are five
``m_axis_tdata`` outputs at FF and one at TT, against a register of lane 0
as the budgets' reference. Their output registers in ``u_out_slice`` sit 22
ps before the mean at FF (356.6 ps against 378.9 ps), and the 5% OCV on the
clock paths that they do not share with the lane register takes the rest.
The skew runs from lane 2's earliest register (664.4 ps) to the top's
``u_context_table.push_data`` (729.1 ps). The top's own registers spread
over 61.9 ps at SS, wider than the trim's 40 ps window, because about 2,300
of them stay below the window on branches whose latest register cannot
move. Lane 2 sits 11.5 ps before the top's mean, under the half stage
(12.5 ps) at which the trim delays a lane, since one BUFx2 stage moves a
lane by about 25 ps. B21 had missed the same bound at 63.0 ps (H17).
Neither was mended here. A lane stage of about half that delay, and a
trim that can also pull the latest leaves earlier, are the next things to
try.

.. list-table::
   :header-rows: 1

   * - figure
     - S21, H16 (A22)
     - S24, H18 (A24)
     - S22, H17 (B21)
     - S26, H19 (B23)
   * - setup, SS (ps)
     - +19.3
     - +16.6
     - +7.5
     - +11.2
   * - hold (ps)
     - +14.2
     - +7.1
     - +11.6
     - +14.2
   * - port register skew (ps)
     - 27.5
     - 24.0
     - 22.2
     - 21.8
   * - IR drop, VDD and VSS
     - 6.41%, 6.93%
     - 6.41%, 6.59%
     - 6.42%, 6.86%
     - 6.42%, 8.18%
   * - power (mW)
     - 439.3
     - 437.5
     - 437.1
     - 443.0
   * - flat setup and hold (ps)
     - +10.9, +9.1
     - +7.0, +4.6
     - +0.1, +5.4
     - +9.8, -10.8
   * - skew over all registers, SS (ps)
     - 54.1
     - 54.9
     - 63.0
     - 64.7

What was not checked
--------------------

The search of each whole GDS for the V0.M1.AUX.3 pattern, which A22 and B21
had, was not repeated for A24 and B23, because its script lay outside the
tree and did not survive the machine. Sign-off's DRC of the drawn windows
passed, and the flow's pin-contact step found three enclosed contacts in
A24's first ECO round and one in B23's and cleared each of them.
