Design review
=============

The plan was reviewed twice against the requirements, each time by working
concrete cases through it. Each finding below is a fault shown by such a
case. Findings R1 to R10 come from the first review and S1 to S5 from the
second, which also changed four fixes of the first. Q1 to Q8 come from a
review of the plan as changed by those fixes. Q2 was fixed later, and Q6
remains open.
The runs named in the last column are those of the verification plan
(Verification, section Testbench) and the placement runs of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With two fixed interleaver halves, a switch between cached contexts
       of different size stalls. A lane holds A (Qm 8, E 12,000) and B
       (Qm 6, E 600) and receives A, B, A. The second A waits for its half
       until the first A has been read, and the output idles 155 of every
       351 cycles.
     - high
     - The eight row banks form one ring. Each codeblock takes
       Qm ceil(W/8) words in every bank, freed after its last column is
       read, and up to three codeblocks share it. The exact no-loss
       condition is part of the interface specification.
     - ``switches``, ``workload``
   * - R2
     - A lane evicts an idle context X to make room for a push while the
       directory, not yet told, assigns X's next codeblock to that lane
       without a push. The select stage waits for a fill that never comes,
       and the engine hangs.
     - high
     - The directory keeps every lane's tags and use order and chooses every
       victim. Every assign names the cache slot, and a lane writes back only
       on a push that replaces the slot, on a recall, and after the
       codeword's last codeblock. An assign without a push is therefore a
       hit.
     - ``messages`` model, ``eviction``
   * - R3
     - One deadline per context cannot describe a codeword over several
       symbols. With 24 codeblocks over 12 symbols, the deadline of symbol 0
       counts 22 false misses, and that of symbol 11 ranks the bits of
       symbol 0 far too late and hides real misses.
     - high
     - Each codeblock carries its own deadline d0 + r step in the packer's
       descriptor, for arbitration and for counting misses. The entry has
       room because N, the filler start and the second E are derived. The
       rule for choosing the deadlines was changed by S3.
     - ``deadlines``
   * - R4
     - The scrambler saved its state after a whole last word. With Qm 6,
       C 2 and E 6,000 (93 words and 48 bits), codeblock 1 uses c(6,016 + k)
       instead of c(6,000 + k), and about half of its bits are wrong.
     - high
     - The saved and bypassed state is the state advanced by exactly E bits.
     - ``continuity``, ``pipeline`` model
   * - R5
     - The dynamic fields of an entry were never initialised. After
       power-up r is random, so the E group, the scrambler restart and the
       last-codeblock test are wrong and the context stays owned. After a
       codeword or a core reset the old r carries over.
     - high
     - Software writes the whole entry, and that write clears r, x1, x2 and
       the flags and arms the context. Armed bits are flops cleared by the
       core reset, and a codeblock of an unarmed context is dropped and
       counted. When the armed bit clears was changed by S5.
     - ``reuse``, ``errors``, sign-off ``gatesim`` from random starts
   * - R6
     - The bank map (i + w) mod 8 puts two writes into one bank at a row
       boundary. With Qm 8 and E 4,800 (R 600), selected word 9 holds row 0
       word 9 and row 1 word 0, both in bank 1, and one word can touch three
       row words.
     - low
     - The writer assembles row words in registers and writes only complete
       ones. At most two complete in a cycle, and they are consecutive words
       of one row in adjacent banks. Rows below 64 bits are written one row a
       cycle.
     - ``continuity`` (case ``rowbank``)
   * - R7
     - The IR-drop split gave the top 1.0%. The SRAMs alone draw about
       1.9 W/mm2 over a lane, and the top's path from the bumps takes 1.45%
       or more while a lane's own drop is about 0.2%.
     - medium
     - The 2.5% budget is split as 0.75% in a lane and 1.75% in the top.
       Bumps on a 40 um pitch per rail are given to sign-off as feed points.
     - ``sign-off power and ir`` at each level
   * - R8
     - The mapper stream has no headroom for partial beats. Codewords of
       1,200 bits take 5 beats for 4.69 beats of data, so four lanes at full
       rate deliver 240 bits a cycle, not 256.
     - medium
     - The specification states the payload bound, and the peak figure is
       measured on whole-beat codeblocks. The bound became a per-codeblock
       one with S1.
     - ``workload``, ``partial``
   * - R9
     - Revision B leaves a north strip of about 7.4 um, 269 horizontal
       tracks on M4 and M6, against at least 268 nets of the distributor
       broadcast.
     - medium
     - The broadcast and the context push run on M6 over the lanes' north
       band, in tracks reserved in both revisions. The north strip holds only
       the input slice and the drivers, and mesh via stacks stay out of the
       reserved band.
     - ``top global route A``, ``top global route B``
   * - R10
     - ``s_axis_tready`` from a flop accepts a beat at the edge where
       ``rst_n`` begins, and the input slice clears at that edge, so the
       beat is lost while the port appears to take it.
     - high
     - The first fix gated the handshake outputs with the raw asynchronous
       reset. S4 replaced it: the handshake flops are cleared first from the
       synchronized reset, and the logic behind them one cycle later.
     - ``resets``
   * - S1
     - A codeword's partial beat has nowhere to wait when its lane changes
       context. Context A (Qm 8, E 10,000) ends its first codeblock on lane 0
       with 16 bits in a short beat while the lane's next codeblock belongs
       to context B.
     - high
     - Every codeblock starts a new beat and ends with its own, possibly
       short, beat, whose valid bits ``m_axis_tuser`` gives. The payload
       bound is taken over codeblocks.
     - ``partial``
   * - S2
     - The read pointer emits filler bits when k0 lies inside the filler
       region. With limited-buffer rate matching (32 PRBs, one layer, 64QAM,
       TBS_LBRM 27,656), a transport block of 21,504 bits gives C 3,
       K' 7,200, Zc 352, F 544 and Ncb 13,828. For rv 2,
       k0 = floor(33 x 13,828 / 23,232) x 352 = 6,688, inside the filler
       region 6,496 to 7,039.
     - high
     - A k0 inside the filler region is replaced by 20 Zc when the context is
       loaded into a lane. The acceptance rule for the filler position counts
       from bit 0 of the circular buffer.
     - ``qm``
   * - S3
     - Codeblock deadlines let the bits of earlier symbols leave late without
       a recorded miss. With 50 PRBs, QPSK and one layer a symbol holds 1,200
       bits, so a first codeblock of E 12,000 covers symbols 0 to 9, and a
       deadline set by its last bit hides a late symbol 0.
     - medium
     - Software chooses each codeblock's deadline no later than that of the
       symbol holding its first bit. The hardware is unchanged.
     - ``deadlines``
   * - S4
     - Gating the stream handshakes with the asynchronous reset changes
       ``s_axis_tready`` and ``m_axis_tvalid`` at any time, also at the
       neighbours' sampling edge, so a neighbour can see a handshake that
       the engine did not make.
     - high
     - ``rst_n`` is synchronized on both edges with no asynchronous path to
       any output. The handshake flops clear in the first cycle of the
       synchronized reset and the rest of the core one cycle later.
       ``presetn`` is synchronized the same way and ``apb_pready`` comes from
       a flop.
     - ``resets``, sign-off ``crossings``
   * - S5
     - A codeblock that arrives after its codeword's last one is accepted and
       can hang a lane. Context 5 has C = 1, and the next codeword's first
       codeblock arrives before software has written the context again.
     - high
     - The directory keeps, for each owned context, the number of codeblocks
       still to be assigned, loaded from C - r at the push. The armed bit
       clears when the last one is assigned, so the early codeblock is
       dropped and counted.
     - ``reuse``, ``messages`` model
   * - Q1
     - The floorplan was still sized for 26,000 cells of 0.14 um2, while the
       four-entry lane synthesized at about 30,000 cells, a third of them
       flops. By
       the plan's own figures the lane would have been at 55.4% against the
       52% target, with the outline about to be frozen.
     - high
     - The flow derives the lane's outline from the synthesized cell area at
       52%, and the top's from the lane. The plan's floorplan table gives the
       first estimate beside the sizes that the flow uses, with the north
       strip, the revision B cut and the side pin limit recomputed for the
       new height.
     - run L6, ``floorplan check``
   * - Q2
     - The recall rule turns a cache hit into a move. Lane 0 owns A and E
       (share 8), lanes 1 and 2 own one context of cost 4 each and lane 3
       none. Codeblock A1 would hit on lane 0, but A is recalled, and the
       in-order stream stops for the round trip while lanes 1 and 2 run dry.
       A move can also be undone when the old owner's share falls.
     - medium
     - Recalls are made in the background, in cycles in which the directory
       has no codeblock and no command to look up. A codeblock looked up
       while its context is owned always goes to the owner, so the stream
       never waits for a round trip that a lookup started. In the failing
       case A is recalled while it is idle, and A1 is pushed to lane 3 like
       any miss. If A1 arrives during the write-back, it waits for the rest
       of it. A move can still be undone by the same share rule
       (Fritzlar-DLBP, section Scheduler).
     - ``switches`` and ``partial`` (background recalls)
   * - Q3
     - A 1-beat codeblock of a new context X, assigned to the slot of a
       victim V, can reach the lane before its push. If the select stage
       stalled only while its entry was being filled, it would start X with
       V's fields.
     - medium
     - Already handled in the RTL. The lane starts a codeblock only when its
       slot is valid and the slot's context equals ``cbw_ctx``, so a
       codeblock that arrives before its push waits. The plan states this
       hit test (Fritzlar-DLBP, section Context cache and ownership).
     - lane front unit testbench (case "codeblock before its push"),
       ``eviction``
   * - Q4
     - The push and write-back registers of the pipelined top were missing
       from the plan. Ports and budgets implied a single-cycle route of at
       least 425 um from the table to lane 0, and the 4-cycle constants of
       the message rules were not derived from any latency.
     - medium
     - The plan gives the registers' places, a cycle table of push, recall
       and write-back, and their reset (the core reset, like the rest of the
       top's control state). The 4 cycles count from the push's fill notice
       (Fritzlar-DLBP, section Context links).
     - run T8, ``flat timing``
   * - Q5
     - The sustained workload asked for codewords of whole beats, but every
       codeblock ends with its own beat. With C 2, Qm 6 and E 1,152 a
       codeword of 9 beats of data is sent in 10, so the goal of 256 cannot
       be met.
     - medium
     - The workload is defined with every codeblock's E a multiple of 256
       bits, mixed lifting sizes, Qm and layer counts, and all four lanes
       kept supplied. The ``workload`` case uses E 11,520 for every context.
     - ``workload``
   * - Q6
     - Four contexts of Qm 6, E 32,766 and Zc 360 sent in turn give each lane
       consecutive codeblocks of one context with 2 S = 132, so each waits
       for the previous one to be read. A lane then gives 34.8 bits a cycle.
     - low
     - Open, a deviation from requirement 2 at the largest Qm 6 sizes, with
       no fix in this round. The limit is stated in Ports and registers,
       section Interleaver ring.
     - open
   * - Q7
     - With R below 64 bits the writer takes one row a cycle, which the
       cycle model left out. For Qm 8 and E 64 the model let the read start
       at U + 2, while row 7 can only be read from U + 9, and it admitted the
       next codeblock while the writer was still busy.
     - medium
     - The RTL's reader already waits on the writer's progress registers, so
       no stale row is read. The cycle model adds T_j >= U_j + Qm_j - 1 + P
       and U_(j+1) >= U_j + max(L_j, Qm_j).
     - ``continuity`` (rows below 64 bits)
   * - Q8
     - A codeblock of a context whose last codeblock has been assigned, sent
       while that context is being written back, was both dropped at the
       normal rate (Errors) and held at the distributor until the release
       (Shared resources).
     - low
     - The RTL checks the armed bit first and drops such a codeblock at
       once, also during the write-back. Errors and Shared resources now say
       so.
     - ``reuse``
