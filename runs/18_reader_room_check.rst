Reader room check and both revisions keeping their logic
=========================================================

The lane front's unit testbench had failed from seeds 7 and 10 since it was
first run from twelve seeds. That failing test is the reason for the one RTL
change since freeze, and with it every level was built and signed off again.
The same rebuild brought back the setting that keeps the synthesized logic
in both revisions of the top, now with a step that keeps hold repair from
padding port inputs past their setup budget.

The reader's room check
-----------------------

The select stage idled 68 cycles (seed 7) and 108 cycles (seed 10) inside
codeblocks whose circular buffer lies in one buffer word, Ncb 67 and 72 bits
with E above 31,000. A trace of seed 10 in ``cb_reader`` showed the read
port free while no read was issued::

    cycle  fetch_go space_ok occupancy occupancy_next read_now bits_avail need_total p_fire
    19831         1        1        12             13        1        216        128      1
    19832         0        0        13             12        1        224        128      1
    19833         1        1        12             12        0        232        128      1
    19837         1        1        12             12        1        120        128      0

The queue's room check was a register set from the next cycle's occupancy
against 12 of its 16 words, so that the request of the next cycle always
found room. Such a buffer yields only Ncb bits a read, and a selected word
then uses 1.8 to 1.9 queue words, each held about seven cycles from its
request to the word that consumes it. Twelve words cover about 1.73 a cycle,
so every few cycles one read was skipped and four cycles later one output
word was missing. Commit b101655 makes the check exact for the request of
its own cycle (occupancy plus the request's bound within 16). It can never
overrun the queue, and it never holds back a read that the old check let
through.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``make unit``, lane front, seeds 7 and 10
     - FAIL, 68 and 108 idle cycles
     - pass, no idle cycle
   * - ``make unit``, every other bench and seed
     - pass
     - pass
   * - ``make bench``
     - 11 of 12 pass, partial 155.6 bits a cycle
     - the same
   * - lane synthesis
     - 31,581 cells
     - 31,599 cells, +38 ps estimated
   * - ``make equiv-lane``
     - equivalent
     - equivalent

A sweep of single contexts at full ready (outside the tree) found two other
kinds of codeblock that idle with or without the change: filler segments
that need more than one read for a selected word (Zc 10, Ncb 264, F 136),
which the single-port buffer cannot serve, and Zc 6, Ncb 196, F 48 to 55,
at 2.2 queue words a selected word. Both are listed in the verification
plan's known misses. No bench run draws them.

Lane L8
-------

The lane was placed and routed again from the new netlist with the flow of
its last layout. Two stages needed a change.

- The detailed route left three V3 spacing markers at the pins of
  ``u_bank1``'s macro, and the marker repair, which reroutes the markers'
  own nets, left four nets open. With the nets within 1 um rerouted as well
  two markers stayed; within 2 um (``FIX_WINDOW``) the repair ended with no
  violation after one call.
- The ECO stopped on its clock-pin slew check: the copies of the split
  clock leaves took each leaf's own BUFx4, which left ``u_bank2``'s clock
  pins at 96.8 ps at TT. A macro's copy is now a BUFx12f, as in the top's
  ECO, and the worst clock pin read 40.5 ps after the split.

Run S11 is the lane's whole sign-off with ``--record``. It ends SIGNOFF OPEN
on the partial run alone (bench, coverage, mutants, gatesim), as S6 did::

    PASS  slack        36 of 36 items passed, 404 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1240 s
    SIGNOFF OPEN dlbp_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Setup is +22.1 ps at SS and hold +9.3 ps, power 90.1 mW (an estimate).

Keeping the logic in both revisions
-----------------------------------

Revision B's frozen logic check had failed on B8 against A7 because the
timing repair rebuilt cones of logic in each revision on its own. Keeping
the synthesized logic in every repair of both revisions had passed that
check in trial B9, which then missed setup by 23.0 ps on pass-through inputs
that hold repair at FF had padded with ten buffers. The setting is back in
the top's stages, and the top's ECO now takes hold buffers out of any port
path that is short of its setup margin at SS, the most SS delay for the
least FF delay first, as long as hold keeps its margin at SS and FF. A probe
of that step on B8's second ECO database took out 7 buffers and raised
setup from +7.9 to +10.6 ps with hold unchanged, before rerouting.

Trial A9 (the old lane, the logic kept, the new step) came out as A8: no
port path was short in either ECO round, and it ended at +14.2 ps setup and
+15.0 ps hold in the flow's timer. Trial B10 on A9's chains took 18 hold
buffers out in its first ECO round and left 55 port paths short by up to
26 ps; it was stopped there, because the new lane made it obsolete.

Runs A10 and B11 are the two revisions on the lane of L8, with the logic
kept and the new step, both with the flow of commit 82b8b83; B11 stitches
A10's chains. Both routed with no overflow at route start and no router
violation. The step took 2 and 3 hold buffers out of A10's port paths in
its two rounds and none out of B11's.

.. image:: 18_top_a10_final.png

A frozen-only sign-off of B11 against A10 passed every item::

    pass ports: 0 changes
    pass pin_order: 0 changes
    pass logic: 0 changes

Sign-off of revision A
----------------------

Run S12 is the whole sign-off of A10 with ``--record``. It ends SIGNOFF
FAIL::

    FAIL  drc          3 of 4 items passed, 2582 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row dlbp_top:drc:rule/V0.M1.AUX.3: remove the row
    FAIL  clocks       13 of 16 items passed, 4946 s
            fail port_skew/func/SS/clk: 0.069628 ns (at most 0.05), u_pt_stage1.q[280]$_DFF_P_/CLK at 0.7683, mean 0.6987; 81 of 1618 port registers over
            fail port_skew/func/TT/clk: 0.058039 ns (at most 0.05), u_pt_stage1.q[280]$_DFF_P_/CLK at 0.5575, mean 0.4995; 81 of 1618 port registers over
            fail port_skew/func/FF/clk: 0.052457 ns (at most 0.05), u_pt_stage1.q[280]$_DFF_P_/CLK at 0.4377, mean 0.3852; 71 of 1618 port registers over
    SIGNOFF FAIL dlbp_top (not signed off): 21 passed; failed: drc, clocks; open: bench, coverage, mutants, gatesim, ir, levels

The DRC item fails only because its pending row matched nothing: the 327
windows that the deck drew held no V0.M1.AUX.3 marker. The row is now one
of the project's own, since the pattern was not searched for in the whole
GDS. Setup is +1.1 ps at SS (``pt_in[370]`` to the first pass-through
stage), hold +11.9 ps, power 440.4 mW and IR drop 6.45% (VDD) and 6.81%
(VSS), the last two estimates.

The port skew is new. The lane of L8 has a tree 33 ps longer than L7's
(395.3 ps against 362.0 ps in its SS view), so the top's tree, balanced to
the lanes, grew two levels. The pass-through's first stage hangs off four
leaves in the west column, and the first ECO round split each of them and
hung the copies on the same branch, so those registers came 70 ps after the
mean. In the flow's own timer, without derates, 81 port registers lie more
than 50 ps after the mean, the same count that sign-off gives.

A trial step in the ECO rounds (A11, on A10's layout) fed each leaf that
clocks a port register more than 25 ps after the mean from the net above its
own driver. It raised 50 leaves in the first round and 20 in the second,
and brought the registers over 50 ps from 81 to 46 (worst 52.3 ps instead
of 92.5 ps) in the flow's timer. The earlier clock left 38 pass-through
inputs short of setup, with 79 hold buffers taken out, and setup ended at
-0.7 ps. A second trial (A12) ran the same step after the first round's
split had been routed and timed, with a bound of 40 ps. It raised 10 and
5 leaves and ended with 161 registers over 50 ps in the flow's timer and
+1.6 ps of hold at FF. Neither step was kept. Port registers that sit this far from the
rest of the tree need their own branch from a level that the split does not
load, which is the next change.

Flat timing of the hierarchy on A10 (H9, from S12's netlist and
parasitics) meets setup (+11.4 ps) and hold (+9.3 ps) and reads a skew of
114.1 ps over all registers at SS, against 70.6 ps on A7.

Sign-off of revision B
----------------------

Run S13 is the whole sign-off of B11 against A10 with ``--record``::

    signoff run -j 8 signoff/dlbp_top_b.toml --out build/signoff/top_b_whole --record

It ends SIGNOFF FAIL on its DRC row alone, which, as in S12, matched no
marker in the 300 windows drawn::

    PASS  frozen       3 of 3 items passed, 659 s
    FAIL  drc          3 of 4 items passed, 2614 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row dlbp_top*b:drc:rule/V0.M1.AUX.3: remove the row
    PASS  clocks       16 of 16 items passed, 5227 s
    SIGNOFF FAIL dlbp_top-b (not signed off): 23 passed; failed: drc; open: bench, coverage, mutants, gatesim, ir, levels

Revision B's frozen logic, open since S9, passes. Its port registers lie
within 42.2 ps of the mean. Setup is +5.1 ps at SS (``pt_in[347]`` to the
first pass-through stage), hold +13.6 ps, power 447.7 mW, and IR drop 6.88%
(VDD) and 9.10% (VSS), the last two estimates. Flat timing of the hierarchy
(H10) meets setup (+4.9 ps) and hold (+2.7 ps at FF) and reads a skew of
122.8 ps over all registers at SS.

The project's own checks pass on both revisions: ``make check-revisions``
(lane GDS byte-identical, no west, east or south pin moved, north pins
moved by -14.04 um in order), the floorplan check, the scan shift of all
chains of both levels, the reset X check of the RTL and of the final
netlists with its fault case, and the SLVT share (lane 1.4%, revision A
5.2%, revision B 8.5%). ``make handoff`` wrote both revisions' sets. A fresh
clone of commit 82b8b83 passed ``.ci/run`` with an empty HOME in 9 minutes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - S8 (A7)
     - S12 (A10)
     - S10 (B8)
     - S13 (B11)
   * - setup at SS
     - +14.0 ps
     - +1.1 ps
     - +9.0 ps
     - +5.1 ps
   * - hold
     - +13.1 ps
     - +11.9 ps
     - +13.9 ps
     - +13.6 ps
   * - port registers over 50 ps
     - 0
     - 81
     - 0
     - 0
   * - frozen logic against revision A
     - n/a
     - n/a
     - 2,161 changes
     - 0 changes
   * - IR drop, VDD and VSS
     - 6.37%, 6.78%
     - 6.45%, 6.81%
     - 6.47%, 8.43%
     - 6.88%, 9.10%
   * - power
     - 435.9 mW
     - 440.4 mW
     - 442.0 mW
     - 447.7 mW
   * - skew over the hierarchy (H7 to H10)
     - 70.6 ps
     - 114.1 ps
     - 80.8 ps
     - 122.8 ps

Not run: the deck's V0.M1.AUX.3 rule over the whole GDS of either level,
and a second synthesis of the top to see that it repeats. The top was
synthesized with the placed lane's slow view of L8 and came to 39,154
cells (38,286 with L7's).
