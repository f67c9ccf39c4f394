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

![Top level after placement, run T10](runs/04_top_placed.png)

The top after placement (run T10): the four lanes are the white blocks, the
SRAMs yellow, and the top's cells are coloured by unit.

## Targets and results

The figures come from the RTL of commit 55dda5a (unchanged in function
since): the lane's detailed route F2 with its repair C, the top's placement T10 and global
route G6 (run records in `runs/`), and the testbench runs of the sign-off
command on the same RTL. Timing after placement uses ideal clocks at the slow
corner with 5% OCV and the specification's uncertainty. Every figure that
times through the SRAMs rests on their typical-only views and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 1.000 ns at SS, 30 ps setup and 10 ps hold uncertainty | lane +17.0 ps routed and extracted; top +37.8 ps after placement, -43.4 ps after its clock tree and global route | C, T10, G6 |
| hold | no negative slack | lane +1.3 ps at FF routed and extracted; top -139.3 ps after its tree, before hold repair | C, G6 |
| sustained throughput | 256 bits a cycle (`bench_peak_bits_per_cycle`) | 256.0 | bench run `workload` |
| payload bound with short beats | 98% of the bound in the `partial` run | 154.3 of 249.5 bits a cycle (open) | bench run `partial` |
| lane size | about 26,000 cells, ceiling 52,000 | 31,591 synthesized, 34,447 placed (4 cache entries) | L7 |
| top size | about 19,000 cells of its own, ceiling 38,000 | 37,745 synthesized, 52,119 placed | T10 |
| partition utilization | 52% | 52.5% | L7 |
| channels between lanes | at most 12 um | 10.6 to 11.1 um | T10 |
| west and east pins | below 94% of the die height | met (floorplan check) | T10 |
| SLVT share | at most 32% a level | lane 1.6%, top 7.1% | L7, T10 |
| pass-through latency | exactly two cycles | two cycles in every bench run | bench |
| static IR drop | 0.75% lane, 1.75% top | not run | |
| routing | no overflow, no DRC marker | lane: no overflow and no router violation after the scripted repair; top: no global-route overflow on any layer, detailed routing not run | C, G6 |
| reserved M6 band over the lanes | broadcast and context push without overflow | 55% to 72% of the band's tracks used, no overflow | G3 |
| DRC, LVS, power | sign-off | not run | |
| outline change (revision B) | north strip 6% of the height | not run | |

## Status

The trial netlist is complete at full size: the specification and review
table, the reference model and its vectors, the two Murphi models, the RTL of
both levels, the self-checking testbench, constraints by mode, synthesis,
scan, floorplan, power grid and placement of both levels, with setup met
after placement, the lane routed with no router violation and the top
globally routed without overflow. Closed: the second review's five cases of the plan (each in
the review table). Open, each with its figure in `signoff/pending` or the
review table:

- The `partial` run reaches 154.3 of 249.5 bits a cycle. The distributor
  serves the encoder stream in order and a lane holds two codeblocks, so
  codeblocks of one context sent back to back leave the other lanes dry.
  Because one run fails, sign-off's mutant check cannot start yet.
- A recall turns a cache hit into a move and holds the stream for the round
  trip, and for Qm 6 two codeblocks above E = 30,720 follow each other with
  a gap (review findings Q2 and Q6).
- The lane's front unit bench starves its select stage in Verilator for
  seeds 7 and 10, where Ncb is only 67 to 211 bits and E is large.
- After its clock tree and global route the top fails setup by 43.4 ps on
  the encoder stream's valid into the input buffer's clock gates, and hold by
  139.3 ps before hold repair.
- GDS, DRC, LVS, power and IR, coverage and sign-off of every level and both
  revisions have not been run, so the design is not signed off.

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

`build/` holds everything that is built. The documents are in `doc/`: the
plan, the ports and registers, the design review, the verification plan and
the integration notes. The tool that runs each step, with its version, is
listed in `tools/README.rst`.
