Revision B's own ECO round
==========================

The layout pass of the first-beat ownership change left revision B worse on
three figures that were already stated (runs/22_first_beat_ownership.rst).
Flat timing of B23's hierarchy (H19) missed hold on ``m_axis_tdata``
outputs, by 10.8 ps at FF and 1.8 ps at TT, where B21 had met it (H17).
Its registers spread over 64.7 ps at SS, from 63.0 ps on H17, and the VSS
drop of its sign-off (S26) rose to 8.18%, from 6.86% on S22. Revision A
meets flat hold on the same netlist (H18). This record traces the three
causes and the round that mends them in revision B's layout alone.

Causes
------

Hold. The reference of the port budgets is the register nearest the mean
clock arrival. In the top's own sessions that is a top register, in flat
timing of the hierarchy a lane register. The worst path, read both ways on
B23's second ECO round::

    flat (sign-off's parasitics, FF)   u_out_slice CLK 344.1  reference CLK 405.7 (u_lane0)  pessimism removed  4.1  slack -10.8
    the round's session (FF)           u_out_slice CLK 341.5  reference CLK 392.7 (packer)   pessimism removed 36.2  slack +31.7

The output registers and the packer's reference share the clock tree down
to the south strip, so the top's timers give back 36 ps of the 5% OCV on
that path, and flat timing gives back 4 ps against a lane register that
shares only the trunk. The top's repair therefore never saw the miss. On
the flow's own extraction the same flat path read -0.7 ps, 10.1 ps more
than on sign-off's, and the other short outputs differed by 9.3 to 10.9 ps.

Skew. The latest register of the hierarchy at SS was one
``u_context_table.push_data`` flop, 9.3 ps after every other (729.1 ps
against 719.8 ps). It hangs alone on the clock gate ``u_icg_part6``, which
a BUFx4 leaf (``clkbuf_leaf_368_clk``) with no other load feeds, one
stage of 39 ps at SS below the leaf above it. Lane 2 sets the
low end (664.4 ps), and the top's own registers begin at 667.2 ps.

VSS drop. The worst points lie in the west column, along its east edge at
x = 9 to 12 um, in two clusters of slew buffers on the pass-through nets
(about 370 at y = 70 to 80 um and 460 at y = 150 to 170 um)::

    y (um)   x 0-2   2-4   4-6   6-8   8-10  10-12   (VSS, mV)
    72        42.0         47.4          52.4
    160       43.6  47.1  48.5  50.9  55.9  57.2

The column's ground current returns to the first column of VSS bumps, 30 to
40 um east, over the single 0.8 um M8 strap of each pair (0.5 ohm/um). The
reserved band cuts the pairs at 158.89 and 178.89 um to stubs that end at
x = 10.08 um, so the column's north end reaches M8 only over M9. The VDD
bumps stand 10 to 20 um from the column, and VDD read 34.7 mV at the same
point.

The round
---------

Revision B now has a third ECO round of its own (``flow/top_eco_b.tcl``,
stage ``top_eco_b``), after the two that both revisions run. Revision A's
stages and stamps are unchanged, so A24 and its sign-off S24 stand.

- Flat timing of the hierarchy on the second round's layout, at FF and TT
  on the flow's extraction, gives every output's hold slack
  (``top_eco_b_flat.txt``). Each output under 30 ps there gets a minimum
  output delay in the round's session that asks the hold repair for its
  shortfall at the corner where it is shortest. The flat check itself and
  its choice of reference are unchanged.
- A latest register that stands more than 5 ps after every other, on a
  branch whose first buffer above it has no other load, loses that buffer.
- Every free M8 track between the pairs, from the die's west edge to the
  VSS M9 strap at 45.08 um, gets a 0.8 um VSS strap joined by a via to each
  VSS M9 strap that it crosses: 98 straps and 784 vias. Nothing below M8
  changes, so no via stack enters the reserved band or the M6 and M7
  tracks.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - result
   * - trial
     - the round with a 10 ps target
     - stopped before its repair, once its flat timing read -0.7 ps on
       ``m_axis_tdata[98]`` at FF, where sign-off's parasitics had read
       -10.8 ps
   * - trial
     - a 25 ps target with the largest gap of FF and TT, then 20 ps at the
       shortest corner, both with the lane ECO's route step
     - stopped in detailed routing at 4,000 to 4,900 markers. That step
       puts an M5 strip over the pins of every block, and at the top the
       lanes are blocks whose pins span their whole width. The round got a
       route step of its own with strips over the memories alone.
   * - B24
     - 20 ps at the shortest corner, the round's own route step
     - routed with no marker. 101 outputs padded, 922 hold buffers. On the
       flow's extraction flat hold was met (+10.0 ps at FF, a lane path),
       but 11 outputs that had stood over 20 ps fell to 13.0 to 20 ps: the
       flat check's reference moved to a register on another branch of the
       tree, with 7 ps less shared path. The padded outputs came out at up
       to 55 ps (``m_axis_tdata[98]``, asked for 20.7 ps more, got 56 ps),
       and legalization had moved 226 of the new cells more than 12 rows.
       Sign-off's power and IR checks alone on B24 (S27, ``--only
       power,ir``) read VSS 6.07%, at a lane strap, and 33.9 mV at worst in
       the west column.
   * - B25
     - 30 ps, to cover both the extraction's 10 ps and the reference's 7 ps
     - routed with no marker. 135 outputs padded, 1,165 hold buffers,
       83,276 logic cells, SLVT 9.2%. On the flow's extraction flat hold
       met at every corner and mode, the mapper outputs at 23.4 ps or more
       at FF, the registers over 51.5 ps at SS.

The round's summary of B25::

    branches_pulled 1
      u_context_table.u_cg_push.u_icg_part6_gclk at 764.8 ps, 6.4 ps after the next: clkbuf_leaf_368_clk (BUFx4_ASAP7_75t_R) taken out
    flat_hold_ports_padded 135
    router_calls 0
    ground_straps 98
    ground_vias 784
    eco_ss_setup_worst_slack_ps 13.9
    eco_ff_hold_worst_slack_ps 13.6

Sign-off
--------

S28 signed off B25 whole with ``--record``::

    SIGNOFF OPEN dlbp_top-b (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir, levels; not applicable: antenna, rebuilt, faults, record

Its lines for the checks that the round touches::

    PASS  frozen       3 of 3 items passed, 934 s
    PASS  lvs          7 of 7 items passed, 1401 s
    PASS  grid         7 of 7 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2730 s
            note: the deck ran on 300 of the die's 1496 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 3370 s
    PASS  clocks       16 of 16 items passed, 6300 s
    OPEN  ir           0 of 2 items passed, 6674 s
            fail drop/VDD: 6.4216 % (at most 1.75), 45 mV at u_lane2 (392.748, 117.99)
            fail drop/VSS: 6.0663 % (at most 1.75), 42.5 mV at u_lane1 (238.332, 117.988)

Timing passed at every corner and in both modes, +14.5 ps of setup at SS
and +12.9 ps of hold, with the port registers within 21.7 ps of the mean
and the top's clock over 52.4 ps. The frozen table passed with 0 changes in
ports, north pin order and logic. The open items are those of S26. The VSS
drop is now worst at a lane strap, as on VDD, and the west column's worst
point reads 33.9 mV (``load_slew13294``), from 57.2 mV. The drawn windows
of the DRC need not cover the new straps, so the kit deck's rules for M8,
M9 and V8 were also run by hand on the die's west 52 um of B25's GDS, where
they give no marker. The same clip with a width rule of 900 nm in their
place flags 119 M8 straps, the new ones among them, so the clip holds
them.

Flat timing of the hierarchy on S28's and S23's netlists and parasitics
(H20) passes ``make hier-timing``::

    mode  corner      setup_wns      setup_tns       hold_wns       hold_tns       clk_skew      pclk_skew
    func  ss               11.3            0.0           27.0            0.0           55.2            6.9
    func  tt              134.8            0.0           17.7            0.0           42.7            4.8
    func  ff              198.1            0.0            9.1            0.0           42.2            4.9

The shift mode gives the same hold and skew. The worst hold at FF is a
path inside each lane (+9.1 ps, as in the lane's own sign-off S23), and the
mapper outputs now read +18.3 ps at FF and +37.7 ps at TT. The registers
run from lane 2's earliest (664.4 ps) to ``u_apb_core.g_stage[4].stage_q``
(719.6 ps), and the top's own over 52.3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S22, H17 (B21)
     - S26, H19 (B23)
     - S28, H20 (B25)
   * - setup, SS (ps)
     - +7.5
     - +11.2
     - +14.5
   * - hold (ps)
     - +11.6
     - +14.2
     - +12.9
   * - port register skew (ps)
     - 22.2
     - 21.8
     - 21.7
   * - top's clock skew (ps)
     - 54.2
     - 61.9
     - 52.4
   * - IR drop, VDD and VSS
     - 6.42%, 6.86%
     - 6.42%, 8.18%
     - 6.42%, 6.07%
   * - power (mW)
     - 437.1
     - 443.0
     - 443.2
   * - flat setup and hold (ps)
     - +0.1, +5.4
     - +9.8, -10.8
     - +11.3, +9.1
   * - flat skew over all registers, SS (ps)
     - 63.0
     - 64.7
     - 55.2
   * - logic cells, hold buffers
     - 82,157, 28,377
     - 82,112, 25,885
     - 83,276, 27,050

Power and IR drop rest on the SRAMs' stated power and typical-only views,
so they are estimates.

The kit deck's V0.M1.AUX.3 rule alone, run by hand on the whole GDS of
B25 and of A24 (27 minutes each), gives no marker in either. The same rule
flags a V0 under an M1 twice its width in a two-contact test layout and
passes the other contact, so the run can find the pattern.

Every ECO step of the flow still does work on B25's layout, so no script or
patch became unneeded. The round's own session setup and route step repeat
the first two rounds' (``flow/top_eco.tcl`` and the ECO steps' common
script), because moving them into a shared file would change revision A's
stamps and rebuild A24. Revision A's west column has the same ground path
(6.59% of VSS drop on S24) and did not get the straps.
