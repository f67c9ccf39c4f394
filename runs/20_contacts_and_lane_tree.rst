Enclosed gate contacts and the lane's memory leaves
===================================================

Two changes to the flow rebuilt both levels and both revisions. A new step
clears the V0.M1.AUX.3 pattern that the deck had flagged in the lane and in
revision B's top, and the lane's tree now keeps the memories' clock pins as
its own sinks, which halved the lane's clock spread and added 35 ps of
setup slack.

Enclosed gate contacts
----------------------

The deck's V0.M1.AUX.3 rule wants an M1 edge flush with every V0 contact.
The router does not see V0, because the technology LEF has no such layer,
and where its M1 reaches a stock cell's pin stub from both sides it can
close in on the contact under the stub. A search of the whole GDS with this
rule alone had found two such places in the lane of L8 (pin A2 of two
OAI22x1 in orientation MX, ``_37142_`` and ``_41344_``, repeated in every
lane instance) and two in B12's top (pin B of two OR2x2).

A table of every signal pin's contacts is now taken from the kit's cell
layouts (4,785 contacts in 606 masters, ``flow/pin_contacts.py``). From the
routed database alone, ``enclosed_contacts`` places the contacts of every
routed pin and flags one that the pin's own M1 and the router's M1 cover on
all four sides. Each flagged contact gets a temporary M1 routing
obstruction on the side where the router's M1 covers least of it, and its
net is routed again. The lane does this in a stage of its own between the
ECO and the final layout (``access_fix``), and each ECO round of the top
after its routing. Both fail while a contact stays enclosed, and the lane's
stage also on router violations, opens and negative slack.

Run L9 is L8 with the new stage. It found the two known places, barred M1
on their left sides, and routed the two nets again::

    enclosed_contacts_in 2 _37142_/A2 _41344_/A2
    contacts_barred 2
    nets_rerouted 2
    router_violations 0
    antenna_violations 0
    open_nets 0
    enclosed_contacts_out 0

The stage's own timer read +6.2 ps of setup at SS and +10.2 ps of hold at
FF before and after, and the final layout's figures equal L8's recorded
ones. Run S17,
the lane's whole sign-off of L9, ended SIGNOFF OPEN on the partial run alone
with S11's figures (+22.1 ps, +9.3 ps, 90.1 mW).

Runs A15 and B13 are the two revisions of the top on the lane of L9. A15's
ECO rounds found no enclosed contact. B13's first round found one, pin B of
``_47128_`` (OR2x2), barred M1 below it and routed the net again with no
router violation. B12's other place, ``_59638_``, was not formed, since the
routes differ. The rule alone over each whole GDS:

.. list-table::
   :header-rows: 1

   * - layout
     - before
     - after
   * - lane
     - 2 (L8)
     - 0 (L9), 0 (L10)
   * - revision A, lanes included
     - 8 (A14, all in the lanes)
     - 0 (A15), 0 (A16)
   * - revision B, lanes included
     - 10 (B12)
     - 0 (B13), 0 (B14)

The search found the known places on the old databases, so the check is
seen to fail on a bad input. Neither A15 nor B13 was signed off, because
the lane changed again.

The lane's memory leaves
------------------------

Flat timing of the hierarchy (H11) spread each lane's registers over
65.5 ps at SS, more than the project's 60 ps bound for the whole hierarchy.
A probe of L8's final database with its parasitics at SS found most
registers within 28.9 ps (1st to 99th percentile), and the late ones all
below the branches that feed the memories.

The lane's tree stage took the memories' clock pins off the clock net before
the build and hung each on the nearest register leaf after it, to keep the
builder from clocking them early on a tree of their own. Each memory loads
its leaf like about 100 registers, so on the routed lane the 116 registers
that shared a leaf with a memory came at 445.6 ps while the other 10,996
lay within 29.6 ps. The ECO then moved each memory to a copy of its leaf
buffer and hung the copy higher up the branch, which loaded that branch:
``clknet_6_17_0_clk``, a BUFx4 that had driven one buffer 8 um away, also
took the copies for ``u_bank0`` 45 um away and for ``u_cbuf0``, its delay
rose from 36 to 57 ps, and the 45 registers below it moved about 32 ps
later. Under the skew limit that the lane's tree is now built with
(30 ps), the builder gives each memory a leaf of its own within the registers' arrivals, so the
detour is gone and the memories are sinks like the registers.

On a copy of L8's placement the register spread after global route fell
from 104.0 to 32.6 ps. Run L10 is the lane from the global route on with
the change:

.. list-table::
   :header-rows: 1

   * - figure, lane
     - L8 / S11
     - L10 / S18
   * - register clock arrival at SS, ECO's timer
     - not kept
     - 354.6 to 385.1 ps (30.5 ps)
   * - leaves split by the ECO
     - 9
     - 0
   * - hold cells added by the ECO
     - not kept
     - 1,173
   * - setup at SS, sign-off
     - +22.1 ps
     - +56.9 ps
   * - hold, sign-off
     - +9.3 ps
     - +9.1 ps
   * - cell area
     - 7,672.8 um2
     - 7,533.3 um2
   * - power (estimate)
     - 90.1 mW
     - 89.5 mW

The detailed route left three markers, and the marker repair one, which the
ECO's reroute cleared. The new routes formed no enclosed contact, so L10's
``access_fix`` stage wrote the ECO's database unchanged. Run S18, the lane's
whole sign-off of L10, ends SIGNOFF OPEN on the partial run alone::

    PASS  slack        36 of 36 items passed, 413 s
    PASS  drc          3 of 3 items passed, 1085 s
    SIGNOFF OPEN dlbp_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

.. image:: 20_lane_l10_final.png

Runs A16 and B14 are the two revisions of the top on the lane of L10, with
the top's flow unchanged. The top's tree is balanced to the lane's new view.

Run S19 is the whole sign-off of A16 with ``--record``. It ends SIGNOFF
OPEN on the same items as S16::

    PASS  drc          3 of 3 items passed, 1811 s
    PASS  slack        36 of 36 items passed, 2493 s
    OPEN  ir           0 of 2 items passed, 3189 s
    PASS  clocks       16 of 16 items passed, 4559 s
    SIGNOFF OPEN dlbp_top (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, ir, levels

.. list-table::
   :header-rows: 1

   * - figure, revision A
     - S16 (A14)
     - S19 (A16)
   * - setup at SS, hold
     - +17.1 ps, +12.8 ps
     - +12.6 ps, +11.5 ps
   * - port skew at SS
     - 27.8 ps
     - 41.4 ps
   * - clock skew over the top's registers
     - 74.2 ps
     - 68.9 ps
   * - hold buffers
     - 27,215
     - 28,743
   * - power (estimate)
     - 440.5 mW
     - 439.3 mW
   * - IR drop VDD, VSS (estimate)
     - 6.45%, 6.53%
     - 6.41%, 6.94%

Run S20 is the whole sign-off of B14 against A16 with ``--record``. The
frozen table passes (ports, north pin order and logic, 0 changes each), the
drawn DRC windows hold no marker now, and it ends SIGNOFF OPEN where S15
had failed::

    PASS  frozen       3 of 3 items passed, 369 s
    PASS  slack        36 of 36 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 2665 s
    PASS  clocks       16 of 16 items passed, 3806 s
    OPEN  ir           0 of 2 items passed, 4273 s
    SIGNOFF OPEN dlbp_top-b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir, levels

.. list-table::
   :header-rows: 1

   * - figure, revision B
     - S15 (B12)
     - S20 (B14)
   * - setup at SS, hold
     - +6.8 ps, +13.4 ps
     - +13.4 ps, +12.8 ps
   * - port skew at SS
     - 38.7 ps
     - 40.9 ps
   * - clock skew over the top's registers
     - 79.2 ps
     - 94.6 ps
   * - hold buffers
     - 24,656
     - 26,892
   * - power (estimate)
     - 443.9 mW
     - 437.3 mW
   * - IR drop VDD, VSS (estimate)
     - 6.47%, 8.09%
     - 6.42%, 6.87%
   * - V0.M1.AUX.3 in the drawn windows
     - one
     - none

Flat timing of the hierarchy
----------------------------

Runs H13 and H14 time the whole hierarchy flat from S19's and S20's
netlists and parasitics with S18's lane. Each lane's registers now spread
over 30.8 ps at SS, against 65.5 ps in H11 and H12.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - H11 (A14)
     - H13 (A16)
     - H12 (B12)
     - H14 (B14)
   * - setup, worst corner
     - +17.5 ps
     - +6.1 ps
     - +9.8 ps
     - -12.2 ps (TNS -103.8 ps)
   * - hold, worst corner (FF)
     - +9.3 ps
     - +4.1 ps
     - +7.1 ps
     - -6.7 ps (TNS -19.0 ps)
   * - lane registers' clock arrival
     - 671.7 to 737.2 ps
     - 649.7 to 680.5 ps
     - not kept
     - 702.2 to 733.0 ps
   * - top registers' clock arrival
     - 658.8 to 733.0 ps
     - 626.0 to 694.9 ps
     - not kept
     - 625.6 to 720.1 ps
   * - skew over all registers
     - 99.6 ps
     - 73.4 ps
     - 96.1 ps
     - 107.5 ps

Revision A meets setup and hold at every corner and mode. Revision B does
not. Its failing paths all run between a top port and a top register, and
the constraints place each port's delay at the clock arrival of the
register nearest the mean. Flat, that register is a lane's, and in B14 the
lanes' registers sit about 50 ps after the top's own, so the ports' budgets
move by that much::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_out_slice.m_axis_tdata[52]$_DFFE_PP_
     450.0 1198.2 v input external delay
            -12.2   slack (VIOLATED)

    Startpoint: u_pt_stage2.q[374]$_DFF_P_
    Endpoint: pt_out[374] (output port clocked by clk)
     420.2  420.2   clock network delay (propagated)
            418.9 ^ u_lane2/u_front.u_reader.segment[4]$_DFFE_PP_/CLK
             -6.7   slack (VIOLATED)

S20 times the same ports against the top's own registers and passes them.
Revision B's top tree was balanced to the lane's new view as revision A's
was, but its registers came out 94.5 ps wide and early against the lanes,
where revision A's are centred on them. The cause was not traced, and B14
was not built again. The miss stands in the pending list.

Trial A17: the top's tree on extraction-rule estimates
------------------------------------------------------

The top's own registers spread over 74.2 ps in S16. A probe of A16's
layout found the tree's branches to the north strip read 20 to 85 ps slower
in the tree stage's wire estimate (the kit's layer figures) than in the
extraction of the routed top, so a tree balanced at the build came out wide
once routed. With estimates from the kit's extraction rules and the SRAMs'
clock pins left on the net as at the lane, the probe's global route
forecast a spread of 43.7 ps, with 19 tracks of overflow on M6.

Trial A17 ran revision A with both changes from the tree stage on, outside
the tree, on A16's placement and the lane of L10 (4 threads). The global
route left 21 tracks of overflow on M6, with 13.3% of the die over what
detailed routing fills with ease (3.9% in A16). The detailed route ended
with no violation, at +33.8 ps of setup and -43.3 ps of hold before the
ECO. The first ECO round's hold repair (12,647 cells new, resized or moved)
was routed in three calls that left one M6 short. The pin-contact step then
found one enclosed contact, pin B of ``_50909_`` on net ``_06835_``, barred
M1 below it, and the router could not reach the pin from another side. The
round's extraction stopped on both::

    violation type: Short  srcs: net:net18305 net:net18481  on Layer M6
    violation type: Open   srcs: net:_06835_                on Layer M1
    [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

The change was not taken, and the overflow near the lanes' north edges was
not traced to its cause. The open shows a weakness of the pin-contact step:
it bars one side only and does not try another when the router then leaves
the pin unreached. The step's own check then finds no enclosed contact,
and only the round's extraction stops on the open, as it did here. No run of the flow met it (L9, L10, A15, A16, B13, B14).

.. image:: 20_top_a16_final.png

Not run
-------

The deck's other rules were run on the whole GDS only through sign-off's
drawn windows. The pin-contact search looks at pin contacts of the net
that the router's M1 touches; M1 of another net beside a contact would be
a short, which the router's own check reports.
