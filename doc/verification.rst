Verification
============

The engine is verified against a reference model written before the RTL, two
Murphi models of the context ownership protocol, and a self-checking testbench
of ``dlbp_top`` written from the interface specification (Ports and registers). Layout and timing are judged by the
sign-off command, and a few short scripts of the project cover what it does
not measure.

Reference model
---------------

The reference model is a Python package in ``model/``. It is bit-exact to
these sections of the 3GPP specifications:

* TS 38.212 (Multiplexing and channel coding), section 5.4.2.1 (bit
  selection), section 5.4.2.2 (bit interleaving) and section 5.5 (code block
  concatenation)
* TS 38.211 (Physical channels and modulation), section 5.2.1 (pseudo-random
  sequence generation) and section 7.3.1.1 (scrambling).

On top of these it models what the standards leave open: the context entry,
the k0 replacement, the APB command checks, the armed bits, the beat layout
of both streams, the scrambler state convention, and the counters. Its unit
tests check each step against a direct transcription of the standards'
equations and against cases worked by hand. ``make vectors``
writes the test vectors into ``tests/cases/``, one folder per case, and the
testbench reads them with ``$readmemh``. The record formats are given in
``tests/cases/README.rst``.

Protocol models
---------------

The context ownership protocol is model-checked in Murphi (``make model``,
with rumur, outside CI). Each model is cut down until it finishes within five
minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - model
     - contents
     - left out
   * - messages
     - The directory with its tag copy, remaining-codeblock counts and
       victim choice, two lanes of one cache entry each, the context table
       port and APB commands, over two contexts of at most two codeblocks.
       The messages are assign, push, recall, write-back and drain, and any
       message that a state does not expect is an error.
     - Entry contents other than r and the owner, deadlines, the scheduler's
       lane choice (any lane may be chosen), more lanes, contexts or
       entries.
   * - pipeline
     - One lane cycle by cycle: the select stage reading static fields and
       r, the scramble stage reading and saving the scrambler state with its
       one bypass, the cache entry table with push, recall and write-back,
       and only the stalls of the plan (entry fill, full ring, output
       credit).
     - Data widths, the interleaver's geometry (a codeblock takes a fixed
       number of ring places), the scrambler's arithmetic (the state is the
       count of bits scrambled).

Both models check single ownership (at most one lane holds an entry, and it
is the directory's owner), scrambler-state continuity (every codeblock starts
from the state that its predecessor saved), per-context output order, and
freedom from deadlock. Both pass: the message model explores 18,225 states
and the pipeline model 12,749, each in under a second. Their first versions
failed, and ``make model`` checks that they still do: a lane that chose its
own victim deadlocked (review finding R2), and a bypass that compared slots
instead of contexts gave a codeblock another context's scrambler state. The
message model also found that a context whose last codeblock has been
assigned, and that is still owned until its lane's own write-back lands,
must never be recalled or chosen as a victim, because the lane's write-back
would then meet the directory where it expects the one that it caused. The
plan now states that rule. The ``eviction`` run replays the two lane-chosen
eviction findings with its vectors. The other findings are described as
testbench sequences in ``model/murphi/README.rst`` (section Testbench
sequences).

Testbench
---------

The testbench (``tb/``) drives ``dlbp_top`` at its ports only. It runs under
Verilator, and each run is selected by ``+test=NAME`` and optionally
``+seed=N``. Each run ends with the line ``BENCH PASS`` or ``BENCH FAIL`` and
has a watchdog, and all runs together take less than 40 s. ``clk`` runs at the
period given by ``+period_ns`` and ``pclk`` at 10 ns with a random phase.

Every run checks the following:

* each output beat against the expected beat at the head of its context's
  queue, with data masked by ``m_axis_tuser``, and ``m_axis_tid``,
  ``m_axis_tuser`` and ``m_axis_tlast``
* that output beats hold while ``m_axis_tready`` is low
* that ``pt_out`` equals ``pt_in`` of two cycles before, in every cycle
  after the first two
* DROPPED, LENGTH_ERRORS and REFUSED at the end, and every final entry read
  back with COMMAND operation 2
* that every transfer reported as refused completes with PSLVERR and has no
  effect.

.. list-table::
   :header-rows: 1
   :widths: 13 47 40

   * - run
     - stimulus
     - checks beyond the common ones
   * - workload
     - Sustained traffic of case ``workload``, in which every codeblock's E
       is a multiple of 256 bits (11,520 for every context), Zc, Qm and
       layers are mixed, every E is at least 4/3 of 66 Zc, and all four
       lanes are kept supplied. No idle input cycle, ``m_axis_tready``
       high.
     - Prints ``FIGURE peak_bits_per_cycle``, the payload bits over the
       cycles of the window from 2,000 cycles after the first output beat to
       the last input beat. The goal is 256. Its activity gives power.
   * - qm
     - Case ``qm``: every Qm, filler skip, wrap, repetition over several
       wraps, Ncb below 66 Zc, and k0 inside the filler region (Zc 352,
       F 544, Ncb 13,828, rv 2, k0 6,688, first selected bit 7,040).
     - Bit-exact output.
   * - switches
     - Case ``switches``: contexts that share lanes, sent as A, B, A of mixed
       E and Qm. The checked window uses whole-beat E (Qm 8 E 12,032 against
       Qm 6 E 768, the first review's case rounded to whole beats) and Zc
       small enough that each codeblock is loaded in time by the loading
       rule of the interface specification.
     - No idle cycle of ``m_axis_tvalid`` from 2,000 cycles after the first
       output beat to the last input beat.
   * - eviction
     - Case ``eviction``: more contexts per lane than cache entries, in round
       robin, with random ``m_axis_tready`` back-pressure. This is the
       sequence of the two lane-chosen eviction findings of the messages
       model.
     - Bit-exact output and no hang. OWNED reads 0 for every context at the
       end.
   * - deadlines
     - Case ``deadlines``: codewords over several symbols with per-codeblock
       deadlines chosen by the rule of the interface specification, some
       wrapping modulo 2^32, and ``m_axis_tready`` held low for a while so
       that some codeblocks leave late.
     - MISSESn of each cell lies between the codeblocks that left more than
       8 cycles after their deadline and those that left later than 8
       cycles before it.
   * - continuity
     - Cases ``continuity`` and ``rowbank``: C of 2 or more with E not a
       multiple of 64 for every Qm (among them Qm 6, C 2, E 6,000), rows
       ending inside a word with W mod 8 = 2 (Qm 8 E 4,800, Qm 4 E 2,400),
       and rows below 64 bits, where the read must wait for the writer's
       one row a cycle.
     - Bit-exact output and final scrambler state.
   * - reuse
     - Case ``reuse``: one context for two codewords, written again in
       between. Then ``rst_n`` in mid-codeword, after which the contexts are
       written again and the codeword is sent again. Last, a codeblock sent
       right behind its codeword's last one, while that context is still
       owned.
     - Bit-exact output after the reset. The late codeblock is dropped and
       counted, and the lane does not hang.
   * - resets
     - Traffic of case ``qm`` with each reset alone, then both together,
       asserted at random phases in mid-traffic and in each ``pclk`` cycle of
       an APB transfer, at the minimum length of the interface
       specification, from a random start state
       (``+verilator+rand+reset+2`` with a seed). After each reset the
       contexts are written again and the case is sent again. Last, reads
       of ID and of an unmapped word, each cut by ``rst_n`` falling at every
       0.5 ns from 9.9 ns before to 70 ns after the edge that samples the
       setup phase, the two seeds 0.25 ns apart (also ``+test=cuts``).
     - No ``s_axis`` or ``m_axis`` handshake at the fourth ``clk`` edge after
       ``rst_n`` falls or later, until the core has left reset.
       ``apb_pready`` stays low while ``presetn`` is low. Transfers cut by
       ``rst_n`` end with PSLVERR and no effect. A beat and an APB transfer
       offered in the first cycle after each reset ends complete as the
       interface specification says. Output is bit-exact after each reset.
       A cut read of ID ends with PSLVERR or with 0x444C4250, and a cut
       unmapped read with PSLVERR.
   * - errors
     - Case ``errors``: an unarmed context, codeblocks with too few and too
       many beats (beyond 128 too), each invalid parameter, operation 0, a
       write and a disarm of an owned context, an unmapped address, a write
       to a read-only register. Then case ``fillers``, fillers from 32,704
       to 32,767 with Zc 4, 64 and 384 beside the accepted edges of the
       filler rule, and case ``waiting``: every cache entry busy under a
       stopped mapper stream, one codeblock of a context taken at the port
       and waiting for a lane, and 200 cycles later a write of a new entry
       (C 1 and C 2) or a disarm of that context (also ``+test=fillers`` and
       ``+test=waiting``).
     - Counters and refusals. The codeblocks with a wrong beat count keep
       their framing. The filler entries are refused and their codeblocks
       dropped. The waiting codeblock's OWNED bit reads 1, the write or
       disarm is refused, and the codeblock leaves with the entry that was
       armed when its first beat was taken, with DROPPED unchanged.
   * - partial
     - Case ``partial``: mixed E not a multiple of 256, two E groups, junk
       above the last valid input bit, and a context of Qm 8 and E 10,000
       whose codeblock ends in a 16-bit beat while its lane moves to
       another context.
     - Prints ``FIGURE partial_bits_per_cycle`` and the payload bound of the
       interface specification for the same codeblocks. The rate is at least
       98% of the bound.
   * - passthrough
     - Random ``pt_in`` every cycle, with both resets pulsed, and no other
       traffic.
     - The common pass-through check in every cycle, resets included.

The lane front, the lane back and parts of the top also have unit
testbenches in ``tests/unit/``. The lane front's sends one codeblock ahead
of its push (case "codeblock before its push"). The top's ownership bench
(``top_owned_tb``) builds the top with 16 cache entries and a model of the
lanes, and reads OWNED while three contexts of two codeblocks each leave
under a mapper stream ready in 30% of cycles, then disarms one, which must be
refused. ``make unit`` builds each of
them in Verilator and runs it from seeds 1 to 12, outside CI. A run passes
when it exits cleanly, prints PASS and reports no error. Every run passes.

Project scripts
---------------

These scripts cover what the sign-off command does not. Each fails when its
tool, input or report is missing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - check
   * - scan shift
     - ``make scan-sim-lane`` and ``make scan-sim-top``: on the placed netlist
       of each level (the top with its lanes' placed netlists), every scan
       chain shifts a walking one, alternating bits and its own number from
       its ``scan_in`` to its ``scan_out`` in ``shift`` mode. The first
       known output bit must come after exactly as many shifts as the
       flow's chain file lists flops, and the data must match once the
       inversions counted in the netlist are allowed for. Capture mode and
       timing between the clock domains are not simulated.
   * - reset X check
     - ``make xcheck``: a four-state simulation of the RTL of ``dlbp_top``
       from unknown flops, with ``rst_n`` at 80 ns and ``presetn`` at 40 ns
       and idle inputs, then four beats of an unarmed context. No control
       output is unknown from the sixth ``clk`` edge after each edge of
       ``rst_n`` (the fourth ``pclk`` edge for ``apb_pready`` and
       ``apb_pslverr``): ``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tid``, ``apb_pready``
       and ``apb_pslverr`` at the top, and ``cbw_ready``, ``ctx_wb_valid``,
       ``sch_pending``, ``sch_len_error``, ``out_valid`` and
       ``out_desc_valid`` at each lane. Because an ``if`` on an unknown value
       takes its else branch in RTL, a lost reset behind a condition can go
       unseen, so ``make xcheck-final`` and ``make xcheck-final-b`` run the
       same bench on the final netlists of the lane and of each revision of
       the top, with the cells' own four-state models and the memories
       starting unknown. ``make xcheck-final-fault`` spoils the netlist's
       ``m_axis_tvalid`` flop so that it loads its own output, and must
       report it.
   * - flat timing
     - ``make hier-timing``: the top's final netlist with the lane's, each
       lane instance with the lane's parasitics, timed flat at every corner
       in both modes. Setup and hold slack, the slack into and out of each
       lane, and the clock insertion delay and skew over all registers
       (at most 60 ps at SS) are judged, and every driver left without
       parasitics must load nothing. ``make hier-check-fault`` feeds the
       judging script spoiled summaries. Each session also lists every
       output's worst hold slack, which revision B's own ECO round reads.
   * - floorplan check
     - In CI, the placed design and the flow settings against the plan:
       utilization, keep-outs, pin sides, the 94% rule for west and east
       pins, macro orientations, scan chains, routing layers.
   * - revision compare
     - Between revisions A and B: lane GDS byte-identical, west, east and
       south pin coordinates equal, north pin order and spacing equal.
   * - Vt share
     - SLVT cells at most 32% of the cells of each level.
   * - hand-off constraints
     - ``make handoff``: each mode's constraint file of a collected set is
       read with the set's netlist and parasitics by a bare static timer.
       It fails on a sourced file, a procedure or variable of the sign-off
       helper, or a name that is not found (seen on the project's own
       constraints and on a renamed reference register).

The routing reservations of the plan are judged on the top's global route,
run for revision A and for revision B (``top global route A`` and
``top global route B``). Power and IR drop are judged at each level by the
sign-off command's ``power`` and ``ir`` checks on the first routed database
(``sign-off power and ir``).

Left to sign-off
----------------

The sign-off command judges the rest, at each level: the testbench on RTL and
on the synthesized and final netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in every mode at the slow and fast
corners with extracted parasitics, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, power and static IR drop, DRC
and LVS, and the throughput goal. Until a run at every level passes, each
open item stands in the pending lists with its figure.

Known misses
------------

The ``partial`` run fails. It gives 155.6 payload bits a cycle against a
bound of 249.5, where 98% of the bound (244.5) is required. A probe of the
run outside the tree showed where the cycles go. In 36% of the window the
head codeblock of the in-order stream waits for a lane whose two codeblock
slots are full, while other lanes have nothing to do, and a lane that runs
dry loses its interleaver start lag again when it restarts. Output credit,
the packer and the beat arbiter cost nothing, and the context cache misses
cost 0.2%. An even spread of the eight contexts over the lanes gave only
156.7. The plan's rules (an in-order distributor, two slots a lane and one
owner for each context) therefore hold this order below the bound, and the
run stays as a listed miss until one of them changes.

A small cycle model of the stream, which matched the RTL within about one
bit a cycle at four points, gives these rates for the rule changes that were
considered. None is adopted.

.. list-table::
   :header-rows: 1

   * - rule change
     - rate (bits a cycle)
     - share of the bound
     - main cost
   * - free moves of idle contexts only
     - about 187
     - 75%
     - none beyond the scheduler
   * - 3, 4 or 6 codeblock slots a lane
     - 184, 201, 215
     - 74%, 80%, 86%
     - two more 256x128 macros a lane for every two slots, and a new lane
       outline
   * - codeblocks served out of order from a window of 8
     - 224 to 226
     - about 90%
     - buffering of about eight codeblocks at the top, which the north strip
       of revision B cannot hold
   * - a context on several lanes, two slots
     - 235
     - 94%
     - per-codeblock r and scrambler jump-ahead at the top, packer order
       across lanes, and a new ownership protocol
   * - a context on several lanes, four slots
     - 243
     - 97.4%
     - both of the two above

The lane front's unit testbench failed from seeds 7 and 10 until commit
b101655. The select stage idled 68 and 108 cycles inside codeblocks whose
circular buffer lies in one buffer word (Ncb 67 and 72, E above 31,000),
with the read port free. The queue's room check was registered and kept four
of its 16 words free for the next request, while such a buffer uses 1.8 to
1.9 queue words for each selected word. The check now counts the request of
its own cycle, and every seed passes.

A sweep of single contexts at full output ready, run on the lane front's
unit testbench with its case list replaced (outside the tree, Verilator),
found two kinds of codeblock that still idle. Neither is in any bench run.

.. list-table::
   :header-rows: 1

   * - case
     - idle cycles
     - cause
   * - filler segments that need more than one read for a selected word,
       for example Zc 10, Ncb 264, F 136
     - 251 in 512 words, in all 49 such cases swept
     - one read a cycle on the single-port buffer, as the plan states
   * - Zc 6, Ncb 196, F 48 to 55
     - 110 to 139 in 512 words
     - 2.2 queue words a selected word, more than 16 words cover in the
       seven cycles that each is held

Whether a configuration of TS 38.212 gives such short circular buffers was
not checked.

No run reaches the case in which a codeblock arrives while its context is
being recalled in the background, so that wait is covered by the protocol
model alone.
