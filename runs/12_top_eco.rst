Top ECO with clock, port and slew repair
========================================

Sign-off's electrical and clock checks on run T2 failed on three counts that
the top's two ECO rounds did not yet cover: 49 pins over the 320 ps slew limit
at SS (7 at TT and FF), the output ``scan_out[13]`` driven straight from the
lane pin ``u_lane1/scan_out[5]``, and a clock pin slew at TT of 92.9 ps
against 60 (39 of 14,904 pins over). Run E3 repeats both rounds of
``flow/top_eco.tcl`` on a copy of T2's routed top with all three repairs
added. Route, global route and placement are T2's.

Causes
------

The flow's timer read 4 of the 49 slew misses. The nets behind them are held
by case analysis (``scan_en`` and ``test_mode``), and the timer gives a net
held constant no ramp from its driver. It read 63.6 ps at
``u_distributor.g_pair[1].data_q[140]$_DFF_P_/SE``, where sign-off read
419.7 ps. With the two ports freed it read 458.4 ps there, 48 pins over the
limit at SS, and about 10% more than sign-off on every scan enable net.

The other misses lie on five pass-through nets of about 300 um, from a
BUFx12f at the west edge to one buffer. Both extractions agree (3.79 kOhm and
67 to 70 fF on ``net12928``), but the flow's timer reads 0.6 to 0.75 times
sign-off's slew on such wires (339.6 ps against 586.4 at
``max_length14620/A``).

Each clock leaf over 50 ps at TT held one SRAM beside its registers, or
13 to 14 registers spread over a wide area. The flow read 93.6 ps at
``u_out_slice.main_deadline[14]$_DFFE_PP_/CLK``, and sign-off read 92.9 ps
at the same pin.

The stage
---------

Each round now works in two steps, each inside an incremental global route,
with SS, FF and TT timed in one session:

#. Clock leaves over ``CLOCK_SPLIT_SLEW`` (50 ps) at TT are split as in the
   lane's ECO, with every SRAM on its own copy of the leaf buffer and a leaf of
   registers alone halved. Every input and output port whose net lacks a
   buffer of its own gets a ``PORT_BUFFER`` at its pin, marked dont-touch.
   The edits are legalized, routed and extracted.
#. With the scan controls freed, nets that reach beyond ``MAX_WIRE_LENGTH``
   lose their wires, and the nets with a pin over the slew or load limit less
   20% are repaired by ``repair_design`` with the same margins. All other
   nets are held dont-touch for that call. The constraints are read again,
   and setup and hold are repaired as before.

The round stops on a clock pin over ``CLOCK_SLEW_LIMIT`` at TT after the
last extraction. That check was seen to fail with ``CLOCK_SLEW_LIMIT=10``::

   [ERROR FLW-0072] clock pin slew 53.3 ps at TT on u_stage2.u_macro/rclk, 14853 of 14918 pins over 10 ps

Two trials came before E3. In the first, ``repair_design`` ran on every net
with a 35% margin. Its own aim at block pins, which no limit asks for,
buffered 3,093 nets into and over the lanes, and the global route was 859
tracks over (726 on M6). In the second, the lanes' pin nets and the shorter
pass-through spans were kept out. The repair still buffered 902 nets near
the lanes, and the route was 452 tracks over. In E3 only the 63 nets that
break a limit less the margin are open to the repair. It added 77 buffers,
and the global route had no overflow.

Results
-------

The first round split 8 leaves, added 13 port buffers (12 inputs and
``scan_out[13]``), cut the 9 long nets and repaired 63 nets with 77 buffers.
The second split one more leaf (50.2 ps) and repaired 2 nets. Both detailed
routes ended with no violation. Hold repair placed 10,424 and 1,979 buffers,
against 11,010 and about 1,470 on T2. The final layout has 81,734 logic cells
(T2: 81,724).

.. list-table::
   :header-rows: 1

   * - flow's timer, after the second round
     - T2
     - E3
   * - setup at SS (ps)
     - +1.0
     - +0.3
   * - hold at SS, FF and TT (ps)
     - +26.0, +14.8, not timed
     - +18.2, +13.6, +20.7
   * - clock pin slew at TT (ps)
     - 93.6
     - 53.3
   * - slew and load pins over, scan controls free
     - 48 at SS
     - 0

Sign-off ran ``--only electrical,clocks,timing`` on E3:

.. list-table::
   :header-rows: 1

   * - sign-off
     - T2
     - E3
   * - slew pins over at SS, TT and FF
     - 49, 7, 7
     - 0, 0, 0
   * - worst slew at SS (ns)
     - 0.827
     - 0.291
   * - ports without a buffer
     - 1
     - 0
   * - clock pin slew at TT (ps)
     - 92.9
     - 49.9
   * - port register skew at SS (ps)
     - 48.3
     - 71.3
   * - setup at SS (ps)
     - not run
     - -2.9
   * - hold at SS, TT and FF (ps)
     - not run
     - +17.6, +19.8, +13.1

The electrical check passed every item, and the clock pin slew passed in
both modes (49.9 ps at ``u_pt_stage1.q[306]$_DFF_P_/CLK``). Both checks ask
for their pending rows on slew and port buffers to be removed once the main
layout has the new rounds. The worst slew left is ``max_length15130/A`` at 0.291 ns at SS.

Open
----

The port registers' clock skew failed at SS, TT and FF in the functional
mode (T2 read 48.3 ps at SS against 50)::

   fail port_skew/func/SS/clk: 0.071265 ns (at most 0.05), u_pt_stage1.q[305]$_DFF_P_/CLK at 0.7505, mean 0.6793; 108 of 1618 port registers over

The two register leaves that the first round halved (``clknet_leaf_362_clk``
and ``clknet_leaf_366_clk``) clock ``u_pt_stage1`` and hang on one branch,
``clknet_18_2__f_clk``, whose two new BUFx12f loads made every leaf on it
about 20 ps later. The split of a register leaf must keep its branch's
arrival, as the lane's ECO does for its memories, or upsize the leaf buffer
instead. The rounds do not measure port skew.

Follow-up in run T6
-------------------

The rounds now upsize a leaf of registers alone to BUFx12f instead of
splitting it, so that no new load hangs on its branch, and split only a leaf
that holds an SRAM. On T6's first attempt the SRAMs' own copies were BUFx4,
like their leaves, and the two 25 fF clock pins of a staging SRAM left
97.4 ps at TT, so the round stopped as designed::

   [ERROR FLW-0072] clock pin slew 97.4 ps at TT on u_stage0.u_macro/wclk, 6 of 14918 pins over 60 ps

An SRAM's copy is now the strongest clock buffer. The round then read
47.7 ps at TT with no pin over. Setup is repaired with a 10 ps margin
(``TOP_ECO_SETUP_MARGIN``), which the first round of T6 closed at +11.0 ps
from -74.5 ps after the route. The port skew that T6 gives is in its run
record.

Setup at SS failed by 2.9 ps on four endpoints, where the flow read +0.3 ps::

   fail setup/func/SS: -0.00287 ns (at least 0), m_axis_tready to u_out_slice.m_axis_tdata[135]$_DFFE_PP_/D; 4 of 32833 endpoints miss, by 0.007731 ns in all

The path runs from the input port through three hold buffers
(``hold53838``, ``hold42408``, ``hold50430``) that keep its hold at FF. The
rounds repair setup to 0 ps on the flow's timer, and sign-off reads such
paths a few picoseconds worse. A setup margin in the rounds' repair is the
next step, and has not been tried.

The layout was made before the split gained a guard for a register leaf
with a single sink. That guard changes no step on this design. The DRC,
LVS, antenna and equivalence checks were not run on E3. The run read
the sign-off configuration as it stood in the working tree at 17:46, with
the top's settings moved to a shared file.
