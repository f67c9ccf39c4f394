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

![The final top of revision A, run A24](runs/22_top_a24_final.png)

The top of revision A after detailed routing and its two ECO rounds (run
A24): the four lanes as blocks under the dense M9 supply straps, with the
staging SRAMs in the south strip, the context table in the east column and
the north strip that revision B cuts down.

## Targets and results

The RTL was frozen at commit d7ffbb7. Two changes since answer failing
tests. At commit b101655 the lane's queue room check counts the request of
its own cycle, because the lane front's unit testbench showed the select
stage idling on circular buffers that fit in one buffer word. At commit
c338181 the top counts a context as owned from the first beat of one of its
codeblocks, keeps the APB answer across a core reset, forms the filler
check's sum in 16 bits and sizes the owned scan for 16 cache entries, each
for a test of the testbench that failed before (runs `errors` and `resets`,
and the unit testbench `top_owned_tb`). A further change needs a reason
from a report, a review or a failing test. The die
outlines that the frozen RTL's cell areas give, for both revisions, are in
the plan (Floorplan, section Outline at RTL freeze).

The figures come from the RTL of commit c338181 and from the runs named in
the last column, whose records are in `runs/`. Timing is at the slow corner
with 5% OCV and the specification's uncertainty, on sign-off's extracted
parasitics. Every figure that times through the SRAMs rests on their
typical-only views, and power and IR drop rest on the SRAMs' stated power,
so these are estimates. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 1.000 ns at SS, 30 ps setup and 10 ps hold uncertainty | lane +56.9 ps, top +16.6 ps (revision A) and +14.5 ps (revision B) | S23, S24, S28 |
| hold | no negative slack at any corner | lane +9.1 ps, top +7.1 ps (revision A) and +12.9 ps (revision B) | S23, S24, S28 |
| flat timing of the hierarchy | setup and hold met | revision A met at every corner and mode, +7.0 ps and +4.6 ps, skew over all registers 54.9 ps against the project's 60 ps; revision B met at every corner and mode, +11.3 ps and +9.1 ps (mapper outputs +18.3 ps at FF), skew over all registers 55.2 ps | H18, H20 |
| sustained throughput | 256 bits a cycle (`bench_peak_bits_per_cycle`) | 256 | bench run `workload`, S23, S24, S28 |
| payload bound with short beats | 98% of the bound in the `partial` run | 155.6 of 249.5 bits a cycle (open) | bench run `partial` |
| lane size | about 26,000 cells, sign-off ceiling 78,000 | 31,589 synthesized (4 cache entries) | S23 |
| top size | about 19,000 cells of its own, sign-off ceiling 57,000 | 38,527 synthesized; 79,683 placed with 26,122 hold buffers (A), 83,276 with 27,050 (B) | S24, A24, B25 |
| partition utilization | 52% | 52.5% after placement | L8 |
| die outline | about 3:1, from 52% partition utilization | revision A 677.916 x 232.470 um (157,595.1 um2, 2.92:1), revision B 677.916 x 218.430 um (148,077.2 um2, 3.10:1) | A24, B25 |
| channels between lanes | at most 12 um | 10.6 to 11.1 um | A24, B25 |
| west and east pins | below 94% of the die height | met (floorplan check) | A24, B25 |
| SLVT share | at most 32% a level | lane 1.7%, top 4.9% (A) and 9.2% (B) of the final netlists' cells | L11, A24, B25 |
| pass-through latency | exactly two cycles | two cycles in every bench run | bench |
| power | no limit | lane 89.5 mW, top with its lanes 437.5 mW (A) and 443.2 mW (B) (estimates) | S23, S24, S28 |
| static IR drop | 0.75% lane, 1.75% top | lane 0.43%; top 6.41% VDD and 6.59% VSS (A), 6.42% VDD and 6.07% VSS (B) (open) | S23, S24, S28 |
| DRC | the kit's deck, no class beyond a stock block's | passed in the drawn windows at both levels and in both revisions; the kit deck's V0.M1.AUX.3 rule, run by hand on the whole GDS of A24 and B25, gives no marker | S23, S24, S28 |
| slew, load, port buffers | Liberty's limits, a buffer at each port | passed at both levels and in both revisions | S23, S24, S28 |
| clock-pin slew | 60 ps at TT | passed at both levels and in both revisions | S23, S24, S28 |
| port register skew | sign-off: within 50 ps (5% of the period) of the mean at every corner | lane passed; top 24.0 ps (A) and 21.7 ps (B) | S23, S24, S28 |
| routing | no router violation | 0 at both levels and in both revisions | S23, S24, S28 |
| LVS | sign-off | passed at both levels and in both revisions | S23, S24, S28 |
| reserved M6 band over the lanes | broadcast and context push without overflow | 55% to 72% of the band's tracks used, no overflow | G3 |
| outline change (revision B) | north strip 6% of the height, partitions and side pins unchanged | routed clean; `make check-revisions` passes (lane GDS byte-identical, no side pin moved, north pins in order) | B25 |
| revision B sign-off | the same limits as revision A, and its netlist frozen | SIGNOFF OPEN on the same items as revision A (bench, coverage, mutants, gatesim, ir, levels); ports, north pin order and logic as revision A's (0 changes each), scan chains the same | S28 |

## Status

Both levels and both revisions of the top reach GDS from a clean checkout
with `make`, with the four lane instances in each top's GDS as byte-for-byte
copies of the lane's own records. The lane and both revisions of the top
have been through a whole sign-off in both modes after the top's RTL change
of commit c338181, and each ends SIGNOFF OPEN, with no check failed. The
lane (S23) is open on the partial run alone. Revision A (S24) and revision
B (S28) are open on the IR drop, the partial run and the lane's verdict.
Revision B passes its frozen table (ports, north pin order and logic, 0
changes each). `make handoff` writes both revisions' sets, whose
constraints name the register that each port budget counts from, one file
for each mode. CI runs sign-off's coverage and mutant checks at both
levels; both stay open while the partial run fails.
Closed: the trial netlist's placement targets at both levels, the flow to
GDS with scan, clock trees and routing, the lane's layout checks, flat
timing of both revisions' hierarchies (setup, hold and skew at every corner
and mode, revision B after an ECO round of its own,
runs/23_revision_b_round.rst), RTL freeze and the outlines, the outline
change with both revisions routed and compared, revision B's frozen
netlist, the port register skew of both revisions, the V0.M1.AUX.3 pattern
(a gate contact that the router's M1 encloses under a stock cell's pin),
which a flow step finds and reroutes (three in A24, one in revision B's
second ECO round, none left in either whole GDS), and the four RTL defects
of commit c338181 with their tests (runs/22_first_beat_ownership.rst). The top's clock tree is trimmed on the
routed layout in each ECO round (runs/21_clock_trim.rst).
Open, each with its figure in `signoff/pending`, the review table or the
run records:

- The `partial` run reaches 155.6 of 249.5 bits a cycle. The in-order
  stream waits on a lane whose two codeblock slots are full while other
  lanes run dry, and no rule change that was estimated reaches 98% of the
  bound with two slots a lane (Verification, section Known misses).
  Because one run fails, sign-off's mutant, coverage and gate-level checks
  cannot finish, at either level.
- The top's IR drop, 6.41% and 6.59% (revision A) and 6.42% and 6.07%
  (revision B) against 1.75%. Sign-off draws each lane's current at the
  middle of each of its 0.12 um M5 straps. A probe of the drop outside the
  tree split the worst point into 13.3 mV of strap, 16.5 mV of via stack
  and 16.0 mV of M8, M9 and bumps, and no grid variant measured there came
  within the limit, nor would lane straps at half the pitch
  (runs/19_fenced_clock_leaves.rst). Four grids have missed it in the flow.
  Revision B's own ECO round adds VSS straps on M8 over its west column,
  whose worst point fell from 57.2 mV (S26) to 33.9 mV (S28), so the worst
  points of both of its rails now lie at lane straps.
- For Qm 6 two codeblocks above E = 30,720 follow each other with a gap
  (review finding Q6).
- Two kinds of short circular buffer still idle the select stage: filler
  segments that need more than one read for a selected word, and about
  2.2 queue words a selected word (Verification, section Known misses).

Revision B needed a taller north strip. With the 7.02 um that the first
outline left it, its detailed route stopped at 158 and 532 markers over lane
2's north pin fields (B2, B3). The strip now keeps 20.25 um of rows after
the cut, so revision A grew by 14.04 um (runs/14_revision_b.rst).

The lane's figures come from run L11 and its sign-off S23, made with the
flow of commit 1ca583f (L11 is the lane of L10 built again from a clean
tree, with the same figures), and the top's from A24 and S24 (revision A),
made with the flow of commit 9dc2585, and B25 and S28 (revision B), made
with the flow of commit 6ed16e8, which adds revision B's own ECO round and
changes no stage of revision A or the lane. Every ECO step of both
revisions still does work on these layouts, so none was retired. Later
commits change records and documents, and no layout stage reads them.

## Building

The flow needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, which judges every level and must be on the path.

| command | what it does |
|---|---|
| `make ci` | the landing checks (this is the test command of `.ci/run`) |
| `make vectors`, `make vectors-check` | the reference model's test vectors |
| `make model` | the two Murphi models of the ownership protocol and the lane pipeline (needs rumur; outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make unit` | the unit testbenches of the lane's and the top's parts, one of them with 16 cache entries, each from seeds 1 to 12 (outside CI) |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make equiv-lane`, `make equiv-top` | equivalence of each synthesized netlist with the RTL |
| `make equiv-lane-placed` | equivalence of the placed lane, scan chains and repair buffers included, with the RTL |
| `make place-lane`, `make place-top` | floorplan, scan and placement of each level |
| `make check-floorplan`, `make flat-timing` | floorplan targets of the placed layouts, and timing across the lane boundaries |
| `make groute-lane`, `make route-lane`, `make route-fix-lane`, `make check-route-fix-lane` | the lane's clock tree, hold repair, global and detailed route, the scripted repair of router markers, and the check of the routed lane |
| `make groute-top`, `make lane-tree-views` | the top's clock trees and global route, and lane views that count the lane's tree |
| `make early-lane`, `make early-top` | sign-off's checks of constraints and taps before routing |
| `make xcheck`, `make xcheck-final`, `make xcheck-final-b`, `make xcheck-final-fault` | four-state simulation of the RTL and of each final netlist: no control output unknown after reset; the fault target spoils one flop and must fail |
| `make scan-sim-lane`, `make scan-sim-top` | a pattern shifted through every scan chain of the placed netlists |
| `make pictures` | layout pictures of the placed levels |
| `make eco-lane`, `make access-fix-lane`, `make final-lane`, `make gds-lane`, `make lane-final-views` | the scripted ECO on the routed lane, the reroute of gate contacts that its M1 encloses, its final layout, GDS, abstract and timing views |
| `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top's hold repair and detailed route, its two ECO rounds, final layout and GDS with the lanes' GDS |
| `make hier-timing` | flat timing, clock insertion delay and skew of the whole hierarchy at every corner and mode |
| `make gds-top-b`, `make check-revisions` | revision B of the top from the frozen netlist with revision A's scan chains, with an ECO round of its own after the two, and the compare of both revisions' final layouts |
| `make scan-sim-final-b`, `make slvt-final-b` | the scan shift and SLVT share of revision B's final netlist |
| `make handoff` | the hand-off views and set of the lane and of the top in `TOP_OUT` (revision `TOP_REVISION`), with constraints for each mode read back by a bare static timer, pin maps and checksums; it stops when a file is missing or a constraint file does not read |
| `make signoff` | the whole sign-off of each level, then the project's own checks; fails at the end if any failed |

`build/` holds everything that is built. The documents are in `doc/`: the
plan, the ports and registers, the design review, the verification plan and
the integration notes. The tool that runs each step, with its version, is
listed in `tools/README.rst`.
