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

Run S9 is the whole sign-off of revision B on run B7's layout, with the same
limits, ``-j 8`` and ``--record``::

    signoff run -j 8 signoff/dlbp_top_b.toml -D layout=build/flow/top_b7 --out build/signoff/top_b_whole_b7 --record

It took about 110 minutes and ended SIGNOFF FAIL, because ``signoff/pending`` held
no rows under revision B's name (``dlbp_top-b``): the rows of revision A
cover ``dlbp_top`` alone. Every failure is one that revision A has too::

    FAIL  bench        15 of 16 items passed, 108 s
    FAIL  gatesim      22 of 24 items passed, 299 s
    FAIL  drc          3 of 4 items passed, 2341 s
            fail rule/V0.M1.AUX.3: 1 of '...' at (317.75, 42.26) in dlbp_top
    PASS  slack        36 of 36 items passed, 3218 s
    PASS  lvs          7 of 7 items passed, 3359 s
    FAIL  ir           0 of 2 items passed, 4442 s
            fail drop/VDD: 6.4306 % (at most 1.75), 45 mV at max_length15433 (319.572, 82.89)
            fail drop/VSS: 9.0811 % (at most 1.75), 63.6 mV at load_slew13890 (11.556, 161.46)
    PASS  clocks       16 of 16 items passed, 5241 s
    PASS  routing      6 of 6 items passed, 5556 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL dlbp_top-b (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, ir, drc; open: levels

The DRC marker is S7's, in the same OR2x2, and the IR drop is S7's within
0.02 points, because revision B has T6's outline, grid and bumps. Rows for
revision B were added after the run under ``dlbp_top*b``; a run of the bench
check alone with them reads the partial run as open. The whole run was not
repeated, so S9's verdict stands as FAIL in the record.

.. list-table::
   :header-rows: 1

   * - figure
     - S8 (revision A, A7)
     - S9 (revision B, B7)
   * - setup at SS
     - +14.0 ps
     - +7.9 ps
   * - hold
     - +13.1 ps
     - +14.4 ps
   * - power
     - 435.9 mW
     - 440.9 mW
   * - IR drop VDD, VSS
     - 6.37%, 6.78%
     - 6.43%, 9.08%
   * - V0.M1.AUX.3 markers
     - 1
     - 1
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF FAIL, every failure now pending
