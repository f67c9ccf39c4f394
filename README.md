# Fritzlar-DLBP

Fritzlar-DLBP is the downlink rate-match, interleave and scramble engine of a
base-station baseband SoC. It takes LDPC-encoded codeblocks (base graph 1) from
the encoder pool on a 256-bit AXI4-Stream, selects, interleaves and scrambles
them as 3GPP TS 38.212 (sections 5.4.2 and 5.5) and TS 38.211 (section 5.2.1)
describe, and sends the codewords to the modulation mapper on a second 256-bit
stream. Four lane partitions (`dlbp_lane`) do the work at 64 bits a cycle each,
and the top (`dlbp_top`) holds the context table, the scheduler, the output
packer, the APB registers and the two stages of a 512-bit pass-through bus. It
is built in ASAP7 at 1.000 ns at the slow corner, with 46 SRAM macros.

![The final top, run T6](runs/13_top_final.png)

The top after detailed routing and its two ECO rounds (run T6): the four
lanes as blocks under the dense M9 supply straps, with the staging SRAMs
in the south strip and the context table in the east column.

## Targets and results

The RTL is frozen: its function has not changed since commit d7ffbb7, and
a change to it now needs a reason from a report, a review or a failing test.
The die outline that the frozen RTL's cell areas give, for both revisions,
is in the plan (Floorplan, section Outline at RTL freeze).

The figures come from that RTL and from the runs named in the last column,
whose records are in `runs/`. Timing is at the slow corner with 5% OCV and
the specification's uncertainty, on sign-off's extracted parasitics. Every
figure that times through the SRAMs rests on their typical-only views, and
power and IR drop rest on the SRAMs' stated power, so these are estimates.
The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 1.000 ns at SS, 30 ps setup and 10 ps hold uncertainty | lane +18.5 ps, top +9.3 ps | S4, S7 |
| hold | no negative slack at any corner | lane +9.7 ps, top +14.4 ps | S4, S7 |
| flat timing of the hierarchy | setup and hold met | met at every corner and mode; skew over all registers 96.5 ps against the project's 60 ps (open) | R12 |
| sustained throughput | 256 bits a cycle (`bench_peak_bits_per_cycle`) | 256 | bench run `workload`, S4 |
| payload bound with short beats | 98% of the bound in the `partial` run | 155.6 of 249.5 bits a cycle (open) | bench run `partial` |
| lane size | about 26,000 cells, sign-off ceiling 78,000 | 31,581 synthesized (4 cache entries) | S4 |
| top size | about 19,000 cells of its own, sign-off ceiling 57,000 | 38,353 synthesized; 82,352 placed with 27,318 hold buffers | T6 |
| partition utilization | 52% | 52.4% after placement | L7 |
| die outline | about 3:1, from 52% partition utilization | 677.916 x 218.430 um (148,077.2 um2, 3.10:1) | R12 |
| channels between lanes | at most 12 um | 10.6 to 11.1 um | T10 |
| west and east pins | below 94% of the die height | met (floorplan check) | R12 |
| SLVT share | at most 32% a level | lane 1.0%, top 5.6% of the final netlists' cells | E2, R12 |
| pass-through latency | exactly two cycles | two cycles in every bench run | bench |
| power | no limit | lane 88.96 mW, top with its lanes 440.9 mW (estimates) | S4, S7 |
| static IR drop | 0.75% lane, 1.75% top | lane 0.43%; top 6.44% VDD and 9.06% VSS, from 13.9% and 14.4% on T2 (open) | S6, S7 |
| DRC | the kit's deck, no class beyond a stock block's | lane passed; top V0.M1.AUX.3 1 marker inside a stock cell (open) | S6, S7 |
| slew, load, port buffers | Liberty's limits, a buffer at each port | passed at both levels | S6, S7 |
| clock-pin slew | 60 ps at TT | passed at both levels; port register skew within 50 ps | S6, S7 |
| routing | no router violation | 0 at both levels | S6, T6 |
| LVS | sign-off | passed at both levels | S6, S7 |
| reserved M6 band over the lanes | broadcast and context push without overflow | 55% to 72% of the band's tracks used, no overflow | G3 |
| outline change (revision B) | north strip 6% of the height | 677.916 x 205.200 um; placed and globally routed, detailed route left 158 violations over lane 2's north edge (open) | B2 |

## Status

Both levels reach GDS from a clean checkout with `make`, with the four lane
instances in the top's GDS as copies of the lane's own, and both have been
through a whole sign-off in both modes: the lane ends SIGNOFF OPEN (S6). The
top's run S7 on run T6 passed timing, clocks, electrical, LVS, crossings
and equivalence, failed DRC on one marker, and stays open on the IR drop,
on the partial run and on the lane's own OPEN verdict (runs/13_top_grid.rst).
Coverage and mutants run in CI at both levels.
Closed: the trial netlist's placement targets at both levels, the flow to
GDS with scan, clock trees and routing, the lane's layout checks, flat
timing of the hierarchy, RTL freeze and the outline. Open, each with its
figure in `signoff/pending`, the review table or the run records:

- The `partial` run reaches 155.6 of 249.5 bits a cycle. The in-order
  stream waits on a lane whose two codeblock slots are full while other
  lanes run dry, and no rule change that was estimated reaches 98% of the
  bound with two slots a lane (Verification, section Known misses).
  Because one run fails, sign-off's mutant, coverage and gate-level checks
  cannot finish, at either level.
- The top's IR drop. Sign-off draws each lane's current at the middle of
  each of its 0.12 um M5 straps and each SRAM's at its centre. M8 pairs
  across the lanes' mid-height, a dense M9 and straps over the SRAMs took
  the lanes' pins from 97 mV to 44 mV (runs T4 to T6,
  runs/13_top_grid.rst), but a stack beside the middle of such a strap
  still leaves about 5% against the top's 1.75%. Four grids have missed it.
- One V0.M1.AUX.3 marker inside a stock cell, in a different cell each run,
  cause not found; the deck reads a sample of the top's windows.
- The top's clock tree places its registers 600 to 930 ps after the clock
  pin and meets hold only with about 27,000 hold buffers, and the skew
  over the hierarchy is 96.5 ps. Reordering the chains by clock leaf did
  not help.
- For Qm 6 two codeblocks above E = 30,720 follow each other with a gap
  (review finding Q6).
- The lane's front unit bench starves its select stage in Verilator for
  seeds 7 and 10, where Ncb is only 67 to 211 bits and E is large.
- Revision B is placed and globally routed, but its thin north strip
  pushes the input slice and the distributor into the channels, and the
  detailed route stops at 158 violations over lane 2's north edge (run B2,
  on the grid of T2). `make check-revisions` compares the two revisions'
  pins, lanes and lane GDS; it has not run on a routed B, and the GDS merge
  writes the lane's records in an order that follows the top, so two top
  GDS files of revision A already differ there.
- The hand-off views of both levels are written by `make handoff`; the
  top's come from run T2's layout so far.

The figures above come from commit d7ffbb7's RTL. The lane's come from the
flow of commit 3461ac5 (runs S4 and S6). The top's layout figures come from
run T6, made with the flow of commit c524c7a, which later commits change
only in documents and records; its sign-off is run S7 on that layout.

## Building

The flow needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, which judges every level and must be on the path.

| command | what it does |
|---|---|
| `make ci` | the landing checks (this is the test command of `.ci/run`) |
| `make vectors`, `make vectors-check` | the reference model's test vectors |
| `make model` | the two Murphi models of the ownership protocol and the lane pipeline (needs rumur; outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make equiv-lane`, `make equiv-top` | equivalence of each synthesized netlist with the RTL |
| `make equiv-lane-placed` | equivalence of the placed lane, scan chains and repair buffers included, with the RTL |
| `make place-lane`, `make place-top` | floorplan, scan and placement of each level |
| `make check-floorplan`, `make flat-timing` | floorplan targets of the placed layouts, and timing across the lane boundaries |
| `make groute-lane`, `make route-lane`, `make route-fix-lane`, `make check-route-fix-lane` | the lane's clock tree, hold repair, global and detailed route, the scripted repair of router markers, and the check of the routed lane |
| `make groute-top`, `make lane-tree-views` | the top's clock trees and global route, and lane views that count the lane's tree |
| `make early-lane`, `make early-top` | sign-off's checks of constraints and taps before routing |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim-lane`, `make scan-sim-top` | a pattern shifted through every scan chain of the placed netlists |
| `make pictures` | layout pictures of the placed levels |
| `make eco-lane`, `make final-lane`, `make gds-lane`, `make lane-final-views` | the scripted ECO on the routed lane, its final layout, GDS, abstract and timing views |
| `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top's hold repair and detailed route, its two ECO rounds, final layout and GDS with the lanes' GDS |
| `make hier-timing` | flat timing, clock insertion delay and skew of the whole hierarchy at every corner and mode |
| `make handoff` | the hand-off views and set of the lane and of the top in `TOP_OUT` (revision `TOP_REVISION`), with pin maps and checksums; it stops when a file is missing |
| `make signoff` | the whole sign-off of each level, then the project's own checks; fails at the end if any failed |

`build/` holds everything that is built. The documents are in `doc/`: the
plan, the ports and registers, the design review, the verification plan and
the integration notes. The tool that runs each step, with its version, is
listed in `tools/README.rst`.
