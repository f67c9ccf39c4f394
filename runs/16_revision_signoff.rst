Sign-off of both revisions
==========================

Run S8 is the whole sign-off of revision A on run A7's layout, with
``--record``::

    signoff run -j 8 signoff/dlbp_top.toml -D layout=build/flow/top_a7 --out build/signoff/top_whole_a7 --record

It took 110 minutes and ended SIGNOFF OPEN, with every failure under a row
of ``signoff/pending``. Against S7 on T6, the DRC marker now has its row,
and the worst VSS drop fell from 9.06% to 6.78%, again at a repair buffer
in the west column; the change was not analysed further::

    PASS  lvs          7 of 7 items passed, 1478 s
    OPEN  drc          3 of 4 items passed, 2619 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (372.97, 214.25) in dlbp_top
            note: the deck ran on 327 of the die's 1632 windows; --seed draws others
    PASS  power        4 of 4 items passed, 2940 s
    PASS  electrical   13 of 13 items passed, 3467 s
    PASS  slack        36 of 36 items passed, 3469 s
    PASS  clocks       16 of 16 items passed, 5786 s
    OPEN  ir           0 of 2 items passed, 6073 s
            fail drop/VDD: 6.3656 % (at most 1.75), 44.6 mV at u_lane2 (392.748, 117.99)
            fail drop/VSS: 6.7843 % (at most 1.75), 47.5 mV at load_slew13558 (11.448, 129.06)
    PASS  routing      6 of 6 items passed, 6630 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN dlbp_top (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, drc, levels

.. list-table::
   :header-rows: 1

   * - figure
     - S7 (T6)
     - S8 (A7)
   * - setup at SS
     - +9.3 ps
     - +14.0 ps
   * - hold
     - +14.4 ps
     - +13.1 ps
   * - power
     - 440.9 mW
     - 435.9 mW
   * - IR drop VDD, VSS
     - 6.44%, 9.06%
     - 6.37%, 6.78%
   * - V0.M1.AUX.3 markers
     - 1
     - 1
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN

Power and IR drop rest on the SRAMs' stated power and their typical-only
views, so they are estimates. The bench, coverage, mutant and gate-level
items stay open on the ``partial`` run, and the levels item on the lane's
OPEN verdict (S6), as before.

Run S9, the whole sign-off of revision B on B7, had not finished when this
record was written.
