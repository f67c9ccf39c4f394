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

![The final top of revision A, run A7](runs/16_top_a7_final.png)

The top of revision A after detailed routing and its two ECO rounds (run
A7): the four lanes as blocks under the dense M9 supply straps, with the
staging SRAMs in the south strip, the context table in the east column and
the north strip that revision B cuts down.

## Targets and results

The RTL is frozen: its function has not changed since commit d7ffbb7, and
a change to it now needs a reason from a report, a review or a failing test.
The die outlines that the frozen RTL's cell areas give, for both revisions,
are in the plan (Floorplan, section Outline at RTL freeze).

The figures come from that RTL and from the runs named in the last column,
whose records are in `runs/`. Timing is at the slow corner with 5% OCV and
the specification's uncertainty, on sign-off's extracted parasitics. Every
figure that times through the SRAMs rests on their typical-only views, and
power and IR drop rest on the SRAMs' stated power, so these are estimates.
The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 1.000 ns at SS, 30 ps setup and 10 ps hold uncertainty | lane +18.5 ps, top +14.0 ps (revision A) and +9.0 ps (revision B) | S4, S8, S10 |
| hold | no negative slack at any corner | lane +9.7 ps, top +13.1 ps (revision A) and +13.9 ps (revision B) | S4, S8, S10 |
| flat timing of the hierarchy | setup and hold met | met at every corner and mode (A +18.8 ps and +10.6 ps, B +14.4 ps and +9.6 ps); skew over all registers 70.6 ps (A) and 80.8 ps (B) against the project's 60 ps (open) | H7, H8 |
| sustained throughput | 256 bits a cycle (`bench_peak_bits_per_cycle`) | 256 | bench run `workload`, S8 |
| payload bound with short beats | 98% of the bound in the `partial` run | 155.6 of 249.5 bits a cycle (open) | bench run `partial` |
| lane size | about 26,000 cells, sign-off ceiling 78,000 | 31,581 synthesized (4 cache entries) | S4 |
| top size | about 19,000 cells of its own, sign-off ceiling 57,000 | 38,286 synthesized; 78,705 placed with 26,941 hold buffers (A), 84,322 with 28,778 (B) | S8, A7, B8 |
| partition utilization | 52% | 52.4% after placement | L7 |
| die outline | about 3:1, from 52% partition utilization | revision A 677.916 x 232.470 um (157,595.1 um2, 2.92:1), revision B 677.916 x 218.430 um (148,077.2 um2, 3.10:1) | A7, B8 |
| channels between lanes | at most 12 um | 10.6 to 11.1 um | A7, B8 |
| west and east pins | below 94% of the die height | met (floorplan check) | A7, B8 |
| SLVT share | at most 32% a level | lane 1.0%, top 4.2% (A) and 8.7% (B) of the final netlists' cells | E2, A7, B8 |
| pass-through latency | exactly two cycles | two cycles in every bench run | bench |
| power | no limit | lane 88.96 mW, top with its lanes 435.9 mW (A) and 442.0 mW (B) (estimates) | S4, S8, S10 |
| static IR drop | 0.75% lane, 1.75% top | lane 0.43%; top 6.37% VDD and 6.78% VSS (A), 6.47% and 8.43% (B) (open) | S6, S8, S10 |
| DRC | the kit's deck, no class beyond a stock block's | lane passed; top one V0.M1.AUX.3 marker in each revision (open), and the same pattern unseen inside the lane | S6, S8, S10 |
| slew, load, port buffers | Liberty's limits, a buffer at each port | passed at both levels and in both revisions | S6, S8, S10 |
| clock-pin slew | 60 ps at TT | passed at both levels and in both revisions; port register skew within 50 ps | S6, S8, S10 |
| routing | no router violation | 0 at both levels and in both revisions | S6, S8, S10 |
| LVS | sign-off | passed at both levels and in both revisions | S6, S8, S10 |
| reserved M6 band over the lanes | broadcast and context push without overflow | 55% to 72% of the band's tracks used, no overflow | G3 |
| outline change (revision B) | north strip 6% of the height, partitions and side pins unchanged | routed clean; `make check-revisions` passes (lane GDS byte-identical, no side pin moved, north pins in order) | B8 |
| revision B sign-off | the same limits as revision A, and its netlist frozen | SIGNOFF OPEN; ports and north pin order as revision A's, scan chains the same; logic beside 2,161 registers differs where the timing repair rebuilt cones (open) | S10 |

## Status

Both levels and both revisions of the top reach GDS from a clean checkout
with `make`, with the four lane instances in each top's GDS as byte-for-byte
copies of the lane's own records. The lane and both revisions of the top
have been through a whole sign-off in both modes, and each ends SIGNOFF
OPEN: the lane (S6) on the partial run, revision A (S8,
runs/16_revision_signoff.rst) and revision B (S10,
runs/17_frozen_netlist.rst) on the IR drop, one DRC marker, the partial run
and the lane's own verdict, and revision B also on its frozen logic.
`make handoff` writes both revisions' sets.
CI runs sign-off's coverage and mutant checks at both levels; both stay
open while the partial run fails.
Closed: the trial netlist's placement targets at both levels, the flow to
GDS with scan, clock trees and routing, the lane's layout checks, flat
timing of the hierarchy, RTL freeze and the outlines, the outline change
with both revisions routed and compared. Open, each with its figure in
`signoff/pending`, the review table or the run records:

- The `partial` run reaches 155.6 of 249.5 bits a cycle. The in-order
  stream waits on a lane whose two codeblock slots are full while other
  lanes run dry, and no rule change that was estimated reaches 98% of the
  bound with two slots a lane (Verification, section Known misses).
  Because one run fails, sign-off's mutant, coverage and gate-level checks
  cannot finish, at either level.
- The top's IR drop, 6.37% and 6.78% (revision A) and 6.47% and 8.43%
  (revision B) against 1.75%. Sign-off draws each lane's current at the
  middle of each of its 0.12 um M5 straps and each SRAM's at its centre,
  and a stack beside the middle of such a strap still leaves about 5%
  (runs/13_top_grid.rst). Four grids have missed it.
- One V0.M1.AUX.3 marker a run in each revision of the top. The router
  reaches a pin at a cell's gate contact between two M2 tracks and runs M1
  both ways, so that the M1 encloses the contact. The same pattern sits inside the lane, in all
  four instances, where neither level's sampled DRC windows read it. A
  scripted reroute was tried and not kept (runs/15_pin_access.rst).
- The top's clock tree meets hold only with about 27,000 hold buffers, and
  the skew over the hierarchy is 70.6 ps (revision A) and 80.8 ps
  (revision B) against the project's 60 ps.
- Revision B's frozen logic. It keeps revision A's ports, north pin order
  and scan chains, but the timing repair rebuilds cones of logic in each
  revision on its own, so the logic beside 2,161 registers differs from
  revision A's. With both revisions keeping their logic the check passed,
  but revision B then missed setup by 23.0 ps on hold-padded pass-through
  inputs (run B9), so that setting is not in the flow.
- For Qm 6 two codeblocks above E = 30,720 follow each other with a gap
  (review finding Q6).
- The lane's front unit bench (`make unit`) starves its select stage in
  Verilator for seeds 7 and 10, in contexts whose Ncb is 67 or 72 bits and
  whose E is large; the cause has not been traced (Verification, section
  Known misses).

Revision B needed a taller north strip. With the 7.02 um that the first
outline left it, its detailed route stopped at 158 and 532 markers over lane
2's north pin fields (B2, B3). The strip now keeps 20.25 um of rows after
the cut, so revision A grew by 14.04 um (runs/14_revision_b.rst).

The figures above come from commit d7ffbb7's RTL. The lane's come from the
flow of commit 3461ac5 (runs S4 and S6). Revision A's come from run A7,
made with the flow of commit 6914938, and its sign-off S8; the flow of
commit 168447b builds A7 again byte for byte (run A7r). Revision B's come
from run B8, made with the flow of commit 168447b, and its sign-off S10.
Later commits change checks, records and documents, and no layout stage
reads them.

## Building

The flow needs the installed tools named in `tools/README.rst` and the
sign-off command `signoff`, which judges every level and must be on the path.

| command | what it does |
|---|---|
| `make ci` | the landing checks (this is the test command of `.ci/run`) |
| `make vectors`, `make vectors-check` | the reference model's test vectors |
| `make model` | the two Murphi models of the ownership protocol and the lane pipeline (needs rumur; outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make unit` | the unit testbenches of the lane's and the top's parts, each from seeds 1 to 12 (outside CI) |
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
| `make eco-lane`, `make final-lane`, `make gds-lane`, `make lane-final-views` | the scripted ECO on the routed lane, its final layout, GDS, abstract and timing views |
| `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top's hold repair and detailed route, its two ECO rounds, final layout and GDS with the lanes' GDS |
| `make hier-timing` | flat timing, clock insertion delay and skew of the whole hierarchy at every corner and mode |
| `make gds-top-b`, `make check-revisions` | revision B of the top from the frozen netlist with revision A's scan chains, and the compare of both revisions' final layouts |
| `make scan-sim-final-b`, `make slvt-final-b` | the scan shift and SLVT share of revision B's final netlist |
| `make handoff` | the hand-off views and set of the lane and of the top in `TOP_OUT` (revision `TOP_REVISION`), with pin maps and checksums; it stops when a file is missing |
| `make signoff` | the whole sign-off of each level, then the project's own checks; fails at the end if any failed |

`build/` holds everything that is built. The documents are in `doc/`: the
plan, the ports and registers, the design review, the verification plan and
the integration notes. The tool that runs each step, with its version, is
listed in `tools/README.rst`.
