Fenced clock leaves
===================

Revision A's sign-off S12 failed on port skew: 81 of the pass-through's
first-stage registers were clocked up to 69.6 ps after the mean at SS,
against 50 ps. The cause was where the top's tree buffers sit, not how deep
the tree is, and the fix is in the flow alone. Revision A now passes port
skew with 27.8 ps.

Cause
-----

A probe outside the tree traced every first-stage register's clock path on
A10's final database, with S12's SS parasitics and no derates. The late
registers hang off four leaves, ``clkbuf_leaf_114_clk`` to ``_117_``, and
their split copies, all fed by ``clkbuf_18_5__f_clk``::

    leaf                          sinks  leaf input   register
    clkbuf_leaf_110_clk            20    680.3 ps     719.6 ps   neighbouring branch
    clkbuf_leaf_114_clk            10    718.4 ps     780.6 ps
    clkbuf_leaf_114_clk_split6     11    718.3 ps     782.2 ps
    clkbuf_18_5__f_clk (BUFx8)      8 loads, input at 630.3 ps

The first stage is fenced beside the ``pt_in`` pins (x 1.08 to 11.88 um,
y 76.41 to 159.30 um). The tree builder and the legalizer keep every cell
that is not a member of the fence out of it, so the global-route database
already had the four leaves at y 75.87 um, on the row below the fence and
50 um from their registers, which lie at y 121 to 136 um. Their long wires
put the leaves over the ECO's slew bound, so the first ECO round split each
of them and hung the copies on the same BUFx8, which then drove eight
leaves instead of four.

Fix
---

Two changes, both in commit 14bde62:

- The first ECO round hangs the copies of register leaves on a copy of
  their source's buffer, fed from the net above (``split_branches`` in the
  round's summary).
- A tree buffer whose loads all belong to one fence joins that fence and is
  placed at the middle of its loads, after the tree is built, after it is
  balanced on the global routes and after the ECO's split
  (``fence_clock_buffers``).

Run A13 had the first change alone. The three copies went to their own
branch and their registers came to about 720 ps in the flow's timer, but
the leaves that kept the other halves moved to the middle of their halves
and were legalized on the row above the fence, now 85 um from their source,
and their registers read 760 to 762 ps. Its sign-off was stopped after ten
minutes and its final figures were not kept.

Run A14 has both. 66 tree buffers joined the two pass-through fences at the
global route, the leaves sit at their registers, and no register leaf was
split in either ECO round::

    clkbuf_leaf_114_clk   at 3.56 134.19   21 sinks, centre 3.21 134.09
    clkbuf_18_5__f_clk    at 5.83 129.06    4 loads, centre 5.82 129.06

In the flow's timer the first stage's registers now arrive at 692.6 to
722.9 ps, final setup is +17.1 ps at SS and hold +14.9 ps at FF. Run B12 is
revision B with the same flow, on A14's scan chains: 86 tree buffers joined
its fences, and it ended at +11.6 ps and +14.9 ps.

Sign-off of revision A
----------------------

Run S14 is the whole sign-off of A14 with ``--record``. Port skew passes at
every corner, and the one failing item is the pending row written for the
old miss, which then matched nothing and has been removed::

    PASS  slack        36 of 36 items passed, 3989 s
    FAIL  clocks       16 of 17 items passed, 5743 s
            fail pending/port_skew/*: nothing fails under the pending row dlbp_top:clocks:port_skew/*: remove the row
    SIGNOFF FAIL dlbp_top (not signed off): 22 passed; failed: clocks; open: bench, coverage, mutants, gatesim, ir, levels

Run S16 repeated the whole sign-off of A14 with ``--record`` after the row
was removed. Every figure is S14's, and it ends SIGNOFF OPEN::

    SIGNOFF OPEN dlbp_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, levels

.. list-table::
   :header-rows: 1

   * - figure, revision A
     - S12 (A10)
     - S14 (A14)
   * - port skew at SS, TT, FF
     - 69.6, 58.0, 52.5 ps
     - 27.8, 19.2, 14.6 ps
   * - port registers over 50 ps at SS
     - 81 of 1,618
     - 0 of 1,618
   * - clock skew over the top's registers
     - 113.4 ps
     - 74.2 ps
   * - setup at SS, hold at FF
     - +1.1 ps, +11.9 ps
     - +17.1 ps, +12.8 ps
   * - power (estimate)
     - 440.4 mW
     - 440.5 mW
   * - IR drop VDD, VSS (estimate)
     - 6.45%, 6.81%
     - 6.45%, 6.53%

.. image:: 19_top_a14_final.png

Sign-off of revision B
----------------------

Run S15 is the whole sign-off of B12 against A14 with ``--record``. The
frozen table passes again (ports, pin order and logic, 0 changes each), and
port skew passes with 38.7 ps. It ends SIGNOFF FAIL on one DRC marker in the
drawn windows, the V0.M1.AUX.3 pattern on pin B of an OR2x2 in B12's top::

    PASS  frozen       3 of 3 items passed, 722 s
    FAIL  drc          3 of 4 items passed, 2128 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (394.86, 16.07) in dlbp_top; stock blocks have none
    PASS  clocks       16 of 16 items passed, 4585 s
    SIGNOFF FAIL dlbp_top-b (not signed off): 23 passed; failed: drc; open: bench, coverage, mutants, gatesim, ir, levels

The marker now stands in the pending list with its place.

.. list-table::
   :header-rows: 1

   * - figure, revision B
     - S13 (B11)
     - S15 (B12)
   * - port skew at SS
     - 42.2 ps
     - 38.7 ps
   * - clock skew over the top's registers
     - not kept
     - 79.2 ps
   * - setup at SS, hold at FF
     - +5.1 ps, +13.6 ps
     - +6.8 ps, +13.4 ps
   * - power (estimate)
     - 447.7 mW
     - 443.9 mW
   * - IR drop VDD, VSS (estimate)
     - 6.88%, 9.10%
     - 6.47%, 8.09%
   * - V0.M1.AUX.3 in the drawn windows
     - none
     - one

The top's drop
--------------

Both rails stay near 6.5% against the top's 1.75%. A probe outside the
tree ran OpenROAD's drop analysis on a copy of A10's database with the
sign-off resistances, the instance powers of S12 and the bump feed points,
and matched S12 within 0.6 mV (45.8 against 45.2 mV on VDD, 47.9 against
47.6 mV on VSS). Its branch currents split the worst VDD drop, at the
middle of ``u_lane2``'s strap at (392.75, 117.99), as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - current
     - resistance
     - drop
   * - M5, 0.9 um of the 0.12 um lane strap
     - 3.82 mA
     - 3.47 ohm
     - 13.3 mV
   * - V5, V6 and V7, six cuts each
     - 3.50 mA
     - 4.71 ohm
     - 16.5 mV
   * - M8, V8, M9 and the bumps
     -
     -
     - 16.0 mV

Grid variants were built on the probe's copy and measured there. Stacks of
eight cuts gave 44.4 and 38.0 mV at the lanes; M9 gathered under the bump
columns gave 52.8 and 48.2 mV; extra pairs in the channels helped only the
top's own cells (27.6 to 19.8 mV). Lane straps whose middles lie on the
stacks, with twice as many straps, would bring the lanes to 20.3 and
17.2 mV, still over 12.25 mV, and would need the lane rebuilt. The part
above the stacks alone is larger than the limit, because the analysis draws
each lane strap's current at its middle, and the nearest VDD bump rows lie
18 and 22 um from the lanes' mid-height. No grid change was made. The item
stays open with its figure.

V0.M1.AUX.3 over the whole GDS
------------------------------

The deck's V0.M1.AUX.3 rule, run alone over each whole GDS outside the tree,
found two markers in the lane of L8, on pin A2 of two OAI22x1 in
orientation MX (``_37142_`` and ``_41344_``), repeated in every lane
instance. A14's top adds none of its own. B12's top adds two, on pin B of
an OR2x2 (``_59638_`` and ``_47128_``). The sign-off DRC windows covered
none of them. They stay in the pending list.

Flat timing of the hierarchy
----------------------------

Flat timing of each revision with the lane of L8, from the sign-off
netlists and parasitics, meets setup and hold at every corner and mode. The
skew over all registers fell, but stays over the project's 60 ps, because
each lane's own registers spread over 65.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup at SS
     - hold at FF
     - skew at SS
   * - H9
     - A10
     - +11.4 ps
     - +9.3 ps
     - 114.1 ps
   * - H11
     - A14
     - +17.5 ps
     - +9.3 ps
     - 99.6 ps
   * - H10
     - B11
     - +4.9 ps
     - +2.7 ps
     - 122.8 ps
   * - H12
     - B12
     - +9.8 ps
     - +7.1 ps
     - 96.1 ps

The project's own checks pass on A14 and B12: ``make check-revisions``
(lane GDS byte-identical, no west, east or south pin moved, north pins moved
by -14.04 um in order), the floorplan check, the scan shift of every chain
of the final netlists, the reset X check of both final netlists with its
fault case, and the SLVT share (top 5.7% on A14, 10.6% on B12). The bump
feed points written from the new DEFs are unchanged. A fresh clone of
commit 4eb3c51 passed ``.ci/run`` with an empty HOME in 7 minutes 28
seconds.

The same pattern was then looked for in the routed database itself. A
probe outside the tree listed the kit's gate contacts under every signal
pin and flagged a contact that the pin's M1 and the router's M1 cover on all
four edges. It found the lane's two places and B12's two, and nothing else.
A trial stage on a copy of L8 put a temporary M1 obstruction on one side of
each flagged contact and routed those two nets again: the lane then had no
V0.M1.AUX.3 marker over its whole GDS, no router violation and no open net,
with setup and hold within 0.6 ps. It is not yet a stage of the flow,
because it changes the lane and with it every later stage of both
revisions.

Not run
-------

The lane was not rebuilt, so S11 stands for
it. The pin-access repair was run only on a copy of the lane, and no grid
change for the drop was built in the flow.
