Top grid for the lumped drop
============================

Run T2 read an IR drop of 13.85% on VDD and 14.41% on VSS against the
top's 1.75%. Its worst nodes were the four lanes' supply pins. Sign-off's
drop analysis draws a hardened block's current at the middle of each of its
supply pin shapes, so each lane's 127 mA entered at y = 117.99 um, 4.7 mA
on each of its 27 M5 straps a net. The M8 straps of the 20 um mesh crossed
those straps 5 um and 15 um from the middle, and a 0.12 um M5 strap has
about 3.9 ohm/um, so one segment from T2's current report carried most of
the drop::

    M5,84.7320,113.0800,M5,84.7320,117.9900,3.225e-03

The path above the stack was resistive too. M8 and M9 read 0.401 ohm a
square at sign-off, so a 1.6 um M9 strap has 0.25 ohm/um, and each bump fed
one such strap, 11.9 mA on its first segment.

Changes
-------

Run T4 changed the grid alone (``flow/top_grid.tcl``):

- M8 carries a pair of 0.8 um straps, VDD and VSS 1 um apart, every 20 um,
  and one pair straddles the lanes' mid-height, so that each lane strap has a
  stack 0.9 um from its middle. The number of stacks over the lanes is the
  same as T2's.
- M9 carries 2 um straps 3 um apart, VDD and VSS in turn (M9's widest strap
  and the spacing that the deck asks between wide straps). A bump's pad now
  covers two or three straps of its net.

T4 routed with no overflow and no router violation, and the two ECO rounds
of T2's flow ended at setup +6.2 ps and hold +15.1 ps at FF. The lanes' pins
fell from 97 mV to 44 mV, but the four staging SRAMs became the worst nodes:
an SRAM's current is drawn at its centre on one 0.096 um M4 bar, and only
one top M5 strap crossed each of them. Run T5 gave each SRAM M5 straps of its
own at 1.08 um, each with a stack to the M8 pair above. Read on T5's route
(before its ECO rounds), the SRAMs fell to 4.7% at most, and the worst node
moved to a buffer in the channel between lanes 1 and 2 at the foot of the
reserved band, 20 um along M5 from the nearest stack, because the band's M8
blockage spanned the channels as well. Run T6 blocks M8 over each lane alone.

.. list-table::
   :header-rows: 1

   * - worst drop, sign-off's ``ir``
     - T2
     - T4
     - T5 (route)
     - T6
   * - VDD
     - 13.85% at the lanes
     - 9.98% at ``u_stage3``
     - 19.16% at ``load_slew14208`` (channel)
     - 6.44% at ``max_length15433`` (channel, S7)
   * - VSS
     - 14.41% at the lanes
     - 16.15% at ``u_stage1``
     - 16.51% at ``max_length16607`` (channel)
     - 9.06% at ``load_slew13890`` (west column, S7)
   * - lane pins, VDD / VSS (mV)
     - 97 / 101
     - 44 / 43
     - 44 / 43
     - 44 / 43
   * - staging SRAMs, VDD / VSS (mV)
     - up to 50
     - up to 70 / 113
     - up to 29 / 33
     - up to 29 / 33

A second M8 pair, reversed and one strap further out, would put a stack on
both sides of every lane strap's middle. The grid generator placed only one
strap of it and gave no message, so it was left out.

.. figure:: 13_top_final.png

   Run T6 after its ECO rounds: the dense M9 straps over the whole die, the
   four lanes and the staging SRAMs in the south strip.

What stays
----------

Even with a stack 0.9 um from the middle of each lane strap, 4.3 mA through
that stack (six cuts a via layer, about 4.8 ohm) and the 0.9 um of M5 leave
about 36 mV at the pin, 5% of the supply. The top's 1.75% is not in reach
while a lane's current is drawn at the middle of straps 0.12 um wide. In the
layout the lane's cells draw their current all along the straps, which
stacks every 20 um feed. This is the fourth grid that missed the limit
(T1, T3, T2 and the runs here), and the row in ``signoff/pending`` keeps
the best figure with this cause.

Sign-off of T6
--------------

Run S7 signed off T6 whole (``signoff run -j 6 ... -D layout=build/flow/top_t6
--record``). The ECO rounds' slew, port and clock repairs held there:

.. list-table::
   :header-rows: 1

   * - check
     - S5 (R12)
     - S7 (T6)
   * - setup at SS, func (ps)
     - +15.2
     - +9.3
   * - hold, worst corner (ps)
     - +8.9
     - +14.4 (FF)
   * - slew pins over at SS
     - 220
     - 0
   * - ports without a buffer
     - 3
     - 0
   * - clock pin slew at TT
     - 87.7 ps, 58 pins over
     - passed, with the port registers' skew
   * - DRC
     - M6.W.2 499, V6.S.1-2-3 33,152, V0.M1.AUX.3 1
     - V0.M1.AUX.3 1
   * - IR drop, VDD / VSS
     - 17.12% / 16.31%
     - 6.44% / 9.06%

The one DRC marker lies inside an OR2x2 at (317.75, 42.26), a V0 whose
width differs from the M1 over it. S5 and T2 each had one such marker, in
an OAI21x1 and an AO21x1. The deck reads 300 of the top's 1,496 windows, so
others may lie outside them. The bench, coverage, mutant and gate-level
checks stay open on the ``partial`` run, as at the lane, and the levels
check stays open because the lane's own run ends ``SIGNOFF OPEN``. Power
was 440.9 mW. S7 took 112 minutes with six jobs and ended::

    SIGNOFF FAIL dlbp_top (not signed off): 20 passed; failed: drc, clocks, electrical; open: bench, coverage, mutants, gatesim, ir, levels

The clocks and electrical checks failed only on their pending rows, under
which nothing fails any more; the rows are removed.
