Fritzlar-DLBP
=============

Fritzlar-DLBP is the downlink rate-match, interleave and scramble engine of
the baseband. It takes LDPC-encoded codeblocks (base graph 1, at most 25,344
bits) from the encoder pool and delivers rate-matched, bit-interleaved and
scrambled codeblocks to the modulation mapper, as 3GPP TS 38.212 sections
5.4.2 and 5.5 and TS 38.211 sections 5.2.1 and 7.3.1.1 describe. The engine is
built in ASAP7 at 1.0 GHz as four identical lane partitions (``dlbp_lane``,
instances ``u_lane0`` to ``u_lane3``) under one top (``dlbp_top``). One
engine serves 16 cells, and the chip carries two.

What is seen at the ports and registers is specified in Ports and registers.
This document gives the design, its memories, clocks and floorplan.

Data flow
---------

A codeblock arrives on the encoder stream with its context number in
``s_axis_tid``. The distributor asks the scheduler for a lane and writes the
beats into a free slot of that lane's codeblock buffer. It drives the lanes
from one beat register per pair of lanes (``u_distributor.g_pair[0]`` for
lanes 0 and 1, ``g_pair[1]`` for lanes 2 and 3), each placed beside its pair,
with a valid flop per lane. The lane selects,
interleaves and scrambles the codeblock and passes 64-bit words to the output
packer, which joins them into 256-bit beats on the mapper stream. Software
describes each codeword in the context table over APB.

Top units
~~~~~~~~~

======================== =======================================================
unit                     work
======================== =======================================================
input slice              registers the encoder stream at the north pins
distributor              checks the armed bit, holds a codeblock whose context
                         is being written, and registers its beats beside the
                         pair of lanes that takes it, with the slot
scheduler and directory  assigns codeblocks to lanes, keeps the owner of every
                         context and a copy of every lane's cache tags, issues
                         push and recall, and runs the time counter
context table            256 entries of 256 bits in two 256x128 macros, one
                         port shared by write-backs, push reads and APB
                         commands
output packer            one staging buffer and one descriptor queue per lane,
                         beat assembly, arbitration by deadline, miss counting
                         and drain
APB interface            the ``pclk`` side of the register crossing
pass-through             two register stages of the neighbours' 512-bit bus,
                         stage 1 at the west pins and stage 2 at the east pins
======================== =======================================================

Lane pipeline
~~~~~~~~~~~~~

================== =============== ==============================================
stage              unit            work
================== =============== ==============================================
load               ``cb_writer``   writes 256-bit beats into the free slot of the
                                   codeblock buffer
select             ``cb_reader``   walks the circular buffer from k0, skips the
                                   filler region, wraps at Ncb, and emits E bits
                                   as 64-bit words
interleave write   ``il_writer``   assembles row words (row i is selected bits
                                   i R to (i + 1) R - 1, R = E/Qm) and writes
                                   them into the row banks
interleave read    ``il_reader``   reads the column words of all Qm rows and
                                   emits them in column order
scramble           ``scrambler``   XORs each word with 64 bits of the Gold
                                   sequence and saves the state at codeblock end
output             ``lane_out``    sends 64-bit words and a descriptor for each
                                   codeblock to the packer
================== =============== ==============================================

The lane is split into a front (``cb_writer``, ``cb_reader``, ``ctx_cache``
and their control) that produces the selected words, and a back
(``il_writer``, ``il_reader``, ``scrambler``, ``lane_out``) that interleaves,
scrambles and sends them.

Codeblock buffer
~~~~~~~~~~~~~~~~

The codeblock buffer is the pair of single-port 256x128 macros used side by
side as 256 words of 256 bits. Address bit 7 selects the slot, so each slot
holds 32,768 bits and the two slots work as ping and pong. The select stage
has priority on the port and needs about one word in four cycles when Ncb
is large, more at each skip and wrap. It keeps a queue of 16 words of 64
bits so that a skip or a wrap does not starve it, and the load stage takes
the remaining cycles. A queue word is held for about seven cycles from its
read request until the selected word that uses it, so the select stage keeps
its full rate while a selected word consumes at most about 2.1 queue words
and needs at most one read a cycle. Beyond that it idles, which happens only
for short circular buffers: a filler region that leaves segments of a few
bits in one buffer word (Zc 6, Ncb 196, F 48 to 55), or one that makes a
word of output span three reads (Zc 10, Ncb 264, F 136). A slot is freed at the reader's last read of it, a few
cycles before the codeblock's last selected word.

Read pointer
~~~~~~~~~~~~

The read pointer is a bit address that advances by 64 selected bits every
cycle. Its add, filler skip and wrap form a loop of one cycle that
pipelining cannot remove. The four candidates p + 64, p + 64 + F,
p + 64 - Ncb and p + 64 + F - Ncb are formed in parallel from constants
computed when the context is loaded, and comparisons against precomputed
thresholds select one. The acceptance rule for the filler position keeps one
word from crossing more than one skip or one wrap. A k0 inside the filler
region is replaced by 20 Zc when the entry is pushed into the lane.

Interleaver ring
~~~~~~~~~~~~~~~~

The eight two-port 128x64 row banks are managed together as a ring, with
word w of row i in bank (i + w) mod 8, so the Qm words of one column group
lie in different banks. The select stage starts a codeblock as soon as its
region fits, so the writer runs ahead of the reader and up to three
codeblocks share the ring. A region is freed once its last column has been
read. The
writer assembles row words in registers and writes only complete words. One
incoming word completes at most two row words, which are consecutive words
of one row and so lie in adjacent banks. A codeblock with R below 64 bits is
written one row a cycle. The reader starts a codeblock only when the writer's
progress registers show that the rows it needs have been written, so it never
reads a stale row. The exact no-loss condition and the bound on E for
each Qm are given in the interface specification.

Scrambler
~~~~~~~~~

The scrambler advances x1 and x2 by 64 steps a cycle. At the first codeblock
of a codeword it loads the registers advanced by Nc from their initial
values, and later codeblocks continue from the saved state. The last word of
a codeblock saves the state from its own position in the 64-step expansion,
so the saved state is advanced by exactly E. When consecutive codeblocks in
the scramble stage belong to one context, the next takes its state from the
scrambler's own registers in the same cycle. This is the only bypass.

Output packer
~~~~~~~~~~~~~

The packer keeps a 128-word staging buffer and an eight-place descriptor
queue for each lane, and returns a credit to the lane for every word and
every descriptor that leaves. The packer gathers four words of one codeblock into a beat, ends each
codeblock with its own beat, and sends the complete beat of the earliest
deadline among the lanes. When a codeblock's last beat has left it counts a
miss if the beat is late and sends a drain to the directory.

Context cache and ownership
---------------------------

Each lane holds a fully associative cache of ``CONTEXT_CACHE_ENTRIES``
entries, the engine's sizing parameter (accepted 4 to 16). It is a
parameter of ``dlbp_lane`` and ``dlbp_top`` whose default comes from
``dlbp_pkg``, and slot numbers are 4 bits wide at every size. The lanes are
hardened with 4 entries, the size nearest the lane's cell estimate:

======= ============ ==========
entries lane cells   registers
======= ============ ==========
4       30,177       10,656
8       32,254       11,722
16      37,378       13,852
======= ============ ==========

These are counts of the first synthesis at 1.000 ns (slow corner, LVT and
SLVT). Every size stays above the estimate of 26,000 cells. One reason is that
the kit's flip-flops with a scan twin have only an inverted output: at 8
entries the netlist holds 5,507 inverters against 11,722 registers. The top's directory takes its size from
the same package constant, so both levels agree. A codeblock
whose context is cached starts in the cycle after the previous codeblock's
last selected word. A miss costs a fetch, which the top issues when it
assigns the codeblock, so the fetch normally completes while the codeblock
loads.

A context is owned by at most one lane, from its assignment until its
write-back has reached the table and its last beat has drained. For APB
commands it counts as owned earlier, from the cycle after the input slice
has taken the first beat of one of its codeblocks: the slice shows the
scheduler every codeblock that it holds and that is not yet placed, and a
write or disarm of such a context is refused, because the codeblock reads
the armed bit and the entry only when it is placed. The directory keeps, for every context, its owner, the codeblocks in flight
(assigned and not drained), the codeblocks still to be assigned, and a flag
for a write-back in progress. It also keeps a copy of every lane's tags with
their use order, and alone decides what a lane evicts.

=========== ================== =================================================
message     from, to           content
=========== ================== =================================================
assign      distributor, lane  a codeblock, with the slot of its context
push        table, lane        a whole entry and the slot that it replaces
recall      directory, lane    a slot to write back and free
write-back  lane, table        the high half of an entry
drain       packer, directory  a codeblock's last beat has left the engine
=========== ================== =================================================

The protocol follows these rules:

* When an assign needs a slot, the directory picks the least recently used
  entry of that lane with no codeblock in flight, marks it as being written
  back in the same cycle, and names its slot in the push.
* A lane writes an entry back only on a push that replaces it (if valid),
  on a recall, and after the codeword's last codeblock (r = C) with
  done = 1, when it also frees the slot.
* A lane starts a codeblock only when the codeblock's slot holds a valid
  entry that is not being written back and whose context equals the
  codeblock's (``cbw_ctx``). A codeblock that arrives before its push, or
  while the push waits for the old entry's write-back, therefore waits.
* At most one push and one recall are outstanding to a lane. The next
  message to that lane is sent only after the write-back that the previous
  one causes has reached the table, and after a push only once 4 cycles
  have passed since its fill notice (see Context links).
* The lane holds a push until the write-back of the old entry has been
  accepted. Push data are valid in the cycle of ``ctx_push_valid`` only.
* The count of codeblocks still to be assigned is loaded from C - r at the
  push and decremented at every assign. The armed bit clears when it reaches
  zero.
* A context whose count of codeblocks still to be assigned is zero is never
  recalled and never chosen as a victim. Its lane writes it back on its own
  after the last codeblock, and a recall or push in that window would meet
  that write-back instead of the one it causes.
* The armed bit is checked first. A codeblock of an unarmed context is
  dropped at once, even while its context is being written back, and a
  codeblock of an armed context that is being written back waits at the
  distributor. The directory frees a context only after its write-back has
  reached the table and its old owner's last beat has drained, so a context
  that moves to another lane never overtakes its own earlier bits.
* The front must not hand a slot's entry to a push or recall while a
  codeblock of that slot is between selection and the saving of its
  scrambler state. The directory guarantees this.

Inside the lane, the select stage reads the static fields and reads and
increments r at codeblock start, and the scramble stage reads x1 and x2 at
codeblock start and writes them at codeblock end. The select stage stalls
only while its slot fails the hit test above, while the ring is full and
while output credit is out.

Context links
~~~~~~~~~~~~~

No message crosses the die in one cycle. The push is registered beside the
context macros in the east column (one register with a valid flop per lane)
and again beside the lane's north pins. A recall leaves a scheduler register
and is registered again beside the lane. A write-back is held once beside the
lane and once beside the table, in one hold register per lane. The link
registers beside the lanes stand in the north band with the pair registers.
Their valid flops are cleared by the core reset (``rst_n``) with the rest of
the top's control state, and the data registers have no reset.

The table gives the cycles from the directory's decision (cycle 0) with the
table port free. A write-back is counted from the cycle w in which it
leaves the lane's output register.

========== =================================================== =======
message    step                                                cycle
========== =================================================== =======
push       request at the table port                           1
push       entry out of the macro's output register            4
push       register beside the table                           5
push       link register beside the lane                       6
push       lane's pin register, fill notice to the directory   7
recall     scheduler register                                  1
recall     link register beside the lane                       2
recall     lane's pin register                                 3
recall     write-back leaves the lane                          5
write-back link register beside the lane                       w + 1
write-back hold register beside the table                      w + 2
write-back table written, directory told                       w + 3
========== =================================================== =======

Only after the fill notice does the distributor release the codeblock
that waits for the push, so the codeblock reaches the lane about five cycles
after its entry. The 4 cycles of the message rules count from the fill
notice. They let the new cost pass the share sums (two registered steps)
and the placement (two more) before the next decision reads them.

Scheduler
~~~~~~~~~

A free-running cycle counter gives the time. Each codeblock carries its own
deadline d0 + r step in the packer's descriptor, and comparisons are modulo
the counter's width. A codeblock of an owned context goes to its owner.

Lanes are balanced by share. The cost of one codeblock of a context is fixed
when its entry is pushed, as the larger of its output time ceil(e0/64) and
its load time floor(11 Zc/32) + 1 at three beats in four. A lane's share is
the sum of the costs of the contexts that it owns. A context that no lane owns
goes to the lane with the lowest share among the lanes that have an empty
cache slot (or, when none has, an entry that can be evicted), the lower lane
on a tie. The distributor waits while that lane has a message outstanding or
while any push is in progress or within the 4 cycles after its fill notice,
so that the shares include it. An owned context of lane a with no codeblock
in flight is recalled in the background, in a cycle in which the directory
has no codeblock and no command to look up, if another lane m has an empty
slot and no message outstanding and share(m) plus the context's cost is
below share(a).

A codeblock that is looked up while its context is owned therefore always
goes to the owner, and a recall never turns a hit into a move. A codeblock
that arrives while its context is being written back waits at the
distributor for the rest of the round trip (the write-back reaches the table
8 cycles after the recall), and is then placed like the codeblock of an
unowned context, with a push. A move can also be undone. When the old
owner's share later falls, for example when its other contexts drain, the
same rule can move the context back. The shares only steer the choice. Every
message still passes the directory's checks, so ownership does not depend on
them.

The directory takes one codeblock, command or background recall at a time
through four registered steps (lookup, gather, decide, apply). A hit or a
drop is offered to the distributor in the apply cycle. When the distributor
is not sending a codeblock, the decision goes straight into its route
register, so the first beat can leave 4 cycles after the codeblock's request
reached the head of the input slice's queue. A decision that cannot be taken
at once waits in the scheduler's decision register and then in the
distributor's. The input slice holds four beats, so the request of the next
codeblock is seen only a few beats before the current one ends, and a cached
codeblock that follows another still leaves a gap of 2 to 3 cycles on the
lane bus.

The distributor serves the encoder stream in order and a lane holds at most
two codeblocks (the two halves of its codeblock buffer). A lane that is
full therefore holds the stream, and the other lanes can run dry. A lane
that runs dry also loses its interleaver start lag again when it restarts
(Interleaver ring). The peak rate needs codeblocks in an order that keeps
every lane supplied, such as contexts of equal cost sent in turn. Contexts
sent in a random order stay well below the payload bound, because a run of
codeblocks for one lane stops the stream.

Throughput
----------

Each lane delivers 64 bits a cycle from a loaded codeblock whose context is
cached, so the engine peaks at 256 bits a cycle (256 Gb/s). The sustained
workload measures this with the planned cache size. Two other limits apply:

* The distributor writes one lane at a time at one beat a cycle, and a lane
  that is reading takes beats on three cycles in four. Four lanes at full
  rate need 4N input bits in every E/64 cycles, so the full rate holds while
  E is at least 4N/3. At higher code rates the encoder stream sets the rate.
* Every codeblock ends with its own beat on the mapper stream, which bounds
  the payload as the interface specification gives. The peak is reached only
  when every codeblock's E is a multiple of 256 bits.

Memories
--------

There are 46 macros. Each sits behind a wrapper, every read is registered at
the macro before any logic, and every input comes from a flop near its pins.

===== ===================== ====================== ===================================
level instances             macro                  use
===== ===================== ====================== ===================================
lane  u_cbuf0, u_cbuf1      fakeram_256x128        codeblock buffer, bits 127:0 and
                                                   255:128
lane  u_bank0 to u_bank7    fakeregfile_128x64     interleaver row banks
top   u_ctx0, u_ctx1        fakeram_256x128        context table, bits 127:0 and
                                                   255:128
top   u_stage0 to u_stage3  fakeregfile_128x64     output staging, one per lane
===== ===================== ====================== ===================================

The kit's views of these macros are typical-only. Timing through them
carries a 10% derate, and every figure that rests on them is an estimate.
For power each 256x128 counts 6 mW and each 128x64 2.5 mW when active, which
gives 32 mW a lane and 150 mW for the engine (estimates).

Clocks, resets and modes
------------------------

========= ===================================== ==========================================
clock     period                                domain
========= ===================================== ==========================================
clk       1.000 ns at SS, 0.63 V, 100 C         everything except the APB interface
pclk      10.0 ns, asynchronous to ``clk``      APB interface
========= ===================================== ==========================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock. There
are two modes. In ``func`` the clocks run as above with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both clocks run at 10.0 ns with ``scan_en``
and ``test_mode`` at 1.

``clk`` enters at the centre of the south edge. The top's tree drives its own
registers and each lane's ``clk`` pin, and balances them against the lanes'
insertion delay taken from their timing models. ``pclk`` enters on the east
edge and reaches only the APB interface.

The tree is balanced on estimated wires, and once routed the top's
registers spread over 70 to 95 ps at SS. Each ECO round on the routed top
therefore trims the tree. Every branch whose registers all fit into a 40 ps
window below the latest register gets whole delay buffers at its root, and
each lane that is early against the mean arrival of the top's registers,
where the port budgets start, gets delay buffers ahead of its leaf. A late
lane is left, and the top's delayed branches move the mean towards it. The
lane's registers are counted at the pin's arrival plus the latest latency
in its view, plus 10 ps that flat timing of the hierarchy showed the view's
figure to fall short by.

Inside a lane the tree is built with a skew limit of 30 ps, and the
memories' clock pins are sinks of the tree like the registers' clock pins,
so that each memory gets a leaf of its own within the registers' arrivals.
A memory hung on a register leaf after the build loads that leaf like about
100 registers and makes it the lane's latest. The top's six SRAMs still
leave the clock net for the build and join the nearest register leaf after
it.

The pass-through stages are fenced beside their pins. The tree builder and
the legalizer keep tree buffers out of a fence unless they belong to it, so
every tree buffer whose loads all lie in one fence is added to that fence and
placed at the middle of its loads, once the tree is built and again after
each step that adds tree buffers.

APB crosses into the core by a four-phase request and acknowledge handshake
with a two-flop synchronizer on each side. Address, write data and read data
are held in registers that stay stable while the handshake is high, and all
APB registers live in the core domain.

Each reset asserts asynchronously and is synchronized on both edges by two
flops in its own domain, with no asynchronous path to any output. Core logic
uses a synchronous reset, since no ASAP7 scan flop has an asynchronous one.
The flops that drive ``s_axis_tready`` and ``m_axis_tvalid`` take the
synchronized ``rst_n`` directly. The rest of the top takes it from one more
flop stage, and each lane registers its ``rst_n`` pin once more. The APB side
sees the core's reset through a synchronizer of the core's own reset flop, and
``apb_pready`` comes from a flop cleared by the synchronized ``presetn``. The
pass-through has no reset. The effects and minimum lengths are given in the
interface specification.

Full scan covers every flop except the synchronizers' first stages. Each lane
has 8 chains and the top 8 more, one of them for the ``pclk`` domain, so
``scan_in`` and ``scan_out`` carry 40 chains: chains 8l to 8l + 7 belong to
lane l, chains 32 to 38 to the top's ``clk`` domain and chain 39 to its
``pclk`` domain. Chains are stitched after the first global placement, by
location.

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``. They gate every register group wider than about
16 bits that loads on an enable (cache entries, stage registers, packer
assembly, staging registers).

Ports and budgets
-----------------

=============== ========================================================= ======
interface       ports                                                     edge
=============== ========================================================= ======
core clock      ``clk``, ``rst_n``                                        south
encoder stream  ``s_axis_tdata[255:0]``, ``s_axis_tvalid``,               north
                ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tid[7:0]``
mapper stream   ``m_axis_tdata[255:0]``, ``m_axis_tvalid``,               south
                ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tid[7:0]``,
                ``m_axis_tuser[8:0]``
pass-through    ``pt_in[511:0]``                                          west
pass-through    ``pt_out[511:0]``                                         east
APB             ``pclk``, ``presetn``, ``apb_*``                          east
test            ``scan_en``, ``test_mode``, ``scan_in[39:0]``,            south
                ``scan_out[39:0]``
=============== ========================================================= ======

Every top port is modelled with a BUFx2 driver and a 4 fF load. The budget
inside the engine is the clock period less the outside delay and the setup
uncertainty.

============== ======== ========= ============= ============== ========================
port group     input    output    inside, input inside, output placement
               delay    delay
============== ======== ========= ============= ============== ========================
encoder stream 400 ps   400 ps    570 ps        570 ps         flops at the north pins
mapper stream  450 ps   450 ps    520 ps        520 ps         flops at the south pins
pass-through   550 ps   500 ps    420 ps        470 ps         stage 1 at the west pins,
                                                               stage 2 at the east pins,
                                                               1 ns between them
APB            4.0 ns   4.5 ns    5.97 ns       5.47 ns        on ``pclk``
============== ======== ========= ============= ============== ========================

Every lane port is a flop output or goes straight into a flop near its pin.
A path between a lane port and a top register has 600 ps outside the lane
and 400 ps inside it, in each direction.

=================== ===== ===== ===== =================================================
lane port           dir   width edge  meaning
=================== ===== ===== ===== =================================================
clk                 in    1     south
rst_n               in    1     south synchronized by the top
test_mode, scan_en  in    1     south
scan_in             in    8     south
scan_out            out   8     south tied low before stitching
cbw_valid           in    1     north a codeblock beat
cbw_ready           out   1     north registered, a beat is taken when valid and
                                      ready
cbw_data            in    256   north
cbw_last            in    1     north last beat of the codeblock
cbw_slot            in    4     north cache slot of the codeblock's context
cbw_ctx             in    8     north context number
ctx_push_valid      in    1     north install an entry into a slot
ctx_push_slot       in    4     north
ctx_push_ctx        in    8     north
ctx_push_data       in    256   north the whole entry as read from the table
ctx_recall_valid    in    1     north write back and free a slot
ctx_recall_slot     in    4     north
ctx_wb_valid        out   1     north write-back of an entry's high half
ctx_wb_ready        in    1     north
ctx_wb_ctx          out   8     north
ctx_wb_slot         out   4     north
ctx_wb_data         out   128   north entry bits 255:128
sch_work            out   16    north output words still to come from codeblocks
                                      that have started selection
sch_pending         out   2     north codeblocks loaded or loading that have not
                                      started
sch_len_error       out   1     north one-cycle pulse per codeblock with a wrong
                                      beat count
out_valid           out   1     south one 64-bit output word
out_data            out   64    south bit i is output bit 64 w + i of the codeblock
out_last            out   1     south last word of the codeblock
out_credit          in    1     south one pulse returns one staging word (128 at
                                      reset)
out_desc_valid      out   1     south descriptor of a codeblock, before its first
                                      word
out_desc_ctx        out   8     south
out_desc_deadline   out   32    south d0 + r step
out_desc_cell       out   4     south
out_desc_bits       out   16    south E
out_desc_cwlast     out   1     south r = C - 1, its last beat carries tlast
out_desc_credit     in    1     south one pulse returns one descriptor place (8 at
                                      reset)
=================== ===== ===== ===== =================================================

Floorplan
---------

The die is a rectangle of about 3:1 with its long edges north and south and
its origin at the south-west corner. The four lanes stand in one row against
the south strip, with plain channels between them. A north strip holds the
input slice, the distributor and the bus drivers, and a south strip holds the
staging macros, the packer and the output slice. An east column holds the
context table macros, the scheduler and directory, the APB interface and
pass-through stage 2, and a west column holds pass-through stage 1. The
lane row's area is set by the lanes, and the strips and columns by their
macros and routing, so the top's own cells fill only a small part of them.

The first estimate sized the lane from a cell count. The flow instead
derives the lane's outline from the synthesized cell area (with scan), the
macros and the taps at 52% utilization, and the top's outline from the lane
and the strips and columns around it. Both are given below, the flow's
figures from placement runs L6 and T8. The final outline is given at RTL
freeze. Rows are 0.27 um high and sites 0.054 um wide, and the lane has a
1.08 um margin around its core.

=================== ============= =============== ==========================================
item                first         flow, L6 and T8 derivation in the flow
                    estimate
=================== ============= =============== ==========================================
lane cells          3,640 um2     about 6,160 um2 synthesized area with scan, 29,899 to
                                                  31,319 cells (the first estimate took
                                                  0.14 um2 a cell). Placement with scan,
                                                  repair buffers and taps gives 34,353.
lane macros         5,056 um2     5,056 um2       2 x 16.72 x 84.0 + 8 x 8.36 x 33.6 um
lane taps           75 um2        about 180 um2   about 10.8 taps of 0.029 um2 in each of
                                                  577 rows
lane core           16,870 um2    21,923 um2      (cells + taps + macros) / 0.52
lane height         136.08 um     157.95 um       core of 577 rows (155.79 um, about the
                                                  square root of the core area x 136/123)
                                                  and two margins
lane width          124.20 um     142.88 um       core area / core height, up to the site,
                                                  and two margins
lane utilization    51.9%         52.5%           cells, taps and macros over the core,
                                                  after placement
channel             10.80 um      10.6 to 11.1 um 10.80 at most 12, lane places snapped to
                                                  the 0.432 um macro grid
west column         10.80 um      12.96 um        stage 1 flops and their pins
east column         42.00 um      60.05 um        scheduler and APB 27.0, context macros
                                                  16.72 with two halos of 1.08, stage 2
                                                  12.96, margin 1.08
die width           582.00 um     676.84 um       west column + 4 lanes + 3 channels + east
                                                  column, up to the site
south strip         37.80 um      38.88 um        staging macro 33.6 with two halos of 1.08,
                                                  a 0.54 foot and the margin, up to the
                                                  2.16 um macro grid
north strip         20.25 um      21.33 um        8.10 left after the revision B cut (7.02
                                                  of rows and the margin)
die height          194.13 um     218.16 um       (38.88 + 157.95 + 8.10) / 0.94, up to
                                                  whole rows (808)
aspect ratio        3.00          3.10            die width / die height
revision B cut      11.88 um      13.23 um        6% of 218.16 is 13.09, up to whole rows
                                                  (49)
revision B height   182.25 um     204.93 um       die height - revision B cut (759 rows)
side pin limit      y at most     y at most       the lanes' north edge, below the revision
                    180.0         196.83          B edge and below 94% of the die height
                                                  (205.07)
=================== ============= =============== ==========================================

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below is the one that the flow derives from the frozen RTL's
synthesized cell areas, by the rules of the table above. It is proposed as
the die goal of the specification's limits (``die_area_um2``) for revision
A, with revision B's as that revision's goal.

The north strip is sized for revision B. With 7.02 um of rows left after
the cut, revision B's placer moved the input slice and the distributor into
the channels, and the pair buses and the context push crossed lane 2's
north pin fields from there. Detailed routing stopped at 158 and 532
markers over lane 2's north edge (runs B2 and B3). Revision B therefore
keeps 20.25 um of rows, the north strip that revision A had in runs R12 to
T6, and its outline is theirs. Revision A is 14.04 um taller than in those
runs (runs A7 and B7 onwards).

=========================== ============== ============== ==========================================
item                        revision A     revision B     derivation
=========================== ============== ============== ==========================================
lane cells with scan        6,187.0 um2    same           synthesized 5,376.9 and scan 810.1
lane core                   140.99 x       same           (cells + taps 102.2 + macros 5,056.1)
                            156.06 um                     / 0.52, up to rows and sites; 52.4%
                                                          after placement
lane outline                143.154 x      same           core and two margins of 1.08 um
                            158.220 um
                            (22,649.8 um2)
channels                    10.64 to       same           lane places on the 0.432 um grid
                            11.07 um
die width                   677.916 um     677.916 um     west column 12.96, four lanes, three
                                                          channels, east column 59.99
die height                  232.470 um     218.430 um     south strip 38.88, lane 158.22, north
                                                          strip 35.37; revision B cut 14.04 um
                                                          (52 rows, 6% of 232.47 rounded up)
north strip                 35.37 um       21.33 um       input slice, distributor, link and
                                                          context registers, bus drivers; 20.25
                                                          of rows and the margin in revision B
die area                    157,595.1 um2  148,077.2 um2  width x height
aspect ratio                2.92           3.10           width / height
side pin limit              y at most      same           the lanes' north edge, below 94% of the
                            197.10                        revision A height (218.52)
=========================== ============== ============== ==========================================

Macro places are given from each level's south-west corner. The top's are
those of run T8, and the lane's those of run R6. The macros have all pins on their west edge on M4, so
they are placed R0 (pins west) or MY (pins east) only, facing the logic that
they serve.

=============================== ===================================== ======== ===========
instance                        x (um)                                y (um)   orientation
=============================== ===================================== ======== ===========
lane u_cbuf0                    37.15                                 66.96    MY
lane u_cbuf1                    89.42                                 66.96    R0
lane u_bank0 to u_bank3         1.30                                  108.00,  MY
                                                                      73.44,
                                                                      38.88,
                                                                      4.32
lane u_bank4 to u_bank7         133.49                                4.32,    R0
                                                                      38.88,
                                                                      73.44,
                                                                      108.00
top u_lane0 to u_lane3          12.96, 166.75, 320.54, 473.90         38.88    R0
top u_stage0 to u_stage3        101.52, 255.31, 409.10, 562.46        2.16     R0
top u_ctx0, u_ctx1              644.98                                2.16,    R0
                                                                      88.56
=============================== ===================================== ======== ===========

Inside a lane the buffer pair stands in the north part, facing a corridor
that holds its pin registers and the select stage. The buffers' tops stay
6.18 um below the core edge, and that strip has no rows and a placement
blockage, because the north buses must cross over the buffers there on the
layers that the macros leave free. The north pins come in three spans, by
the unit that reads them: the low half of the push data in the west, the
load bus and the push controls over the corridor, and the written-back half
with the recall, write-back and status ports in the east. The row banks
stand in two columns along the west and east edges with their pins facing
the interleaver logic between them, and the scrambler and output stage sit
at the south edge near the ``out_`` pins.

In the top each staging macro stands upright below its lane's ``out_`` pins,
right of the lane's centre, and faces west toward that lane's part of the
packer. The two context macros stand upright one above the other in the
east column and face west, toward the table port registers, the scheduler
and the APB interface. Pass-through stage 2 lies east of them.

Pins
~~~~

================================= ====== ==========================================
pins                              edge   place
================================= ====== ==========================================
``s_axis_*``                      north  centred over the distributor, M5 and M7
``m_axis_*``, ``clk``, ``rst_n``  south  centred between lanes 1 and 2, M5 and M7
``scan_*``, ``test_mode``         south  beside the mapper pins
``pt_in``                         west   y 78.4 to 196.8, M4 and M6
``pt_out``                        east   y 78.4 to 196.8, M4 and M6
``pclk``, ``presetn``, ``apb_*``  east   y 18.9 to 77.4, M4 and M6
================================= ====== ==========================================

Every west and east pin lies below the side pin limit, so the outline change
moves only north pins.

Routing layers
~~~~~~~~~~~~~~

Lanes route on M1 to M5 and the top on M1 to M7. M8 and M9 carry only power.
Over a lane the top has only M6 for horizontal wires, with M7 for vertical
jogs. A lane is 2,468 M6 tracks high (0.064 um pitch). Over lane 3 the
pass-through (512), the pair bus of lanes 2 and 3 (269 nets and two valid
flops), the context push from the table's register (268 nets and four valid
flops), the write-backs of the lanes to the west (3 x 141), the recalls and
the scheduler status take about 1,500 of them, before power via stacks. The
pair bus of lanes 0 and 1 does not cross lane 3.

The pair buses and the context push run on M6 over the lanes' north band,
in tracks reserved for them in both revisions: the top 40.0 um of every lane
(625 tracks). The link and pair registers beside the lanes stand in the same
band. The buses leave the lanes' north pin fields upward into the north
strip as well, so revision B keeps the strip's full 21.33 um (Outline at
RTL freeze). No via stack of the power mesh lies in the reserved band.

Power grid
~~~~~~~~~~

A lane's grid has M1 and M2 rails along the rows and straps on M3 and M5.
The M5 straps run over the macros, which block M1 to M4, and connect to the
macros' M4 supply pins. The lane's supply pins are its M5 straps. The top has
the same rails and straps in its strips and columns. Above them, M8 carries
pairs of 0.8 um VDD and VSS straps 1 um apart, a pair every 20 um, placed so
that one pair straddles the lanes' mid-height, and M9 carries 2 um straps
3 um apart, VDD and VSS in turn, over the whole die. Via stacks join the M8
straps to the top's and the lanes' M5 straps wherever they cross, outside
the reserved band over the lanes. A stack has at most six cuts a layer at a
78 nm pitch, so that its M6 landing stays under M6's widest shape of
0.64 um and its V6 cuts keep their 45 nm spacing. Each SRAM has M5 straps
of its own at a 1.08 um pitch, crossing its M4 supply bars, with a stack to
each M8 strap above it. Power enters from package bumps on a 40 um pitch for
each rail, VDD and VSS staggered. Each bump is given to sign-off as feed
points 2 um apart on every M9 strap of its net under its 16 um pad (85 bumps
for VDD and 80 for VSS on the revision A outline).

The pairs sit at the lanes' mid-height because sign-off's drop analysis
draws a lane's current at the middle of each of its 0.12 um M5 straps
(about 4.7 mA a strap), and an SRAM's at its centre. With 20 um between
stacks along such a strap, the strap alone gave up to 60 mV of drop.

The static IR-drop budget is 2.5% a rail. The drops of the levels add, and
most of the drop lies in the top's path from the bumps, so the budget is
shared as 0.75% inside a lane and 1.75% in the top. The SRAMs alone draw
about 1.9 W/mm2 over a lane (estimate).

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of the cells of each level, a lane and the top
counted apart. LVT and RVT cells are not restricted.

Outline change
--------------

After first closure the encoder pool north of the engine grows, and the top
loses a full-width strip at its north edge (the revision B cut above). The
lanes keep their outlines, databases and places, and their GDS stays
byte-identical. The top is placed and routed again from its frozen netlist.
North pins move down to the new edge in the same order and spacing, and
west, east and south pins keep their coordinates. Both revisions are signed
off with the same limits and delivered.

Building and checking revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is built from the frozen top netlist with ``TOP_REVISION=B``
(``make gds-top-b``), in a build folder of its own, against the same routed
lane. The floorplan script derives revision A's outline first and places the
lanes, the macros, the fences, the reserved band and the west, east and
south pins on it exactly as for revision A. It then takes 6% of that height,
rounded up to whole rows, off the north edge and moves each north pin down
to the new edge at its x position. The floorplan stops if a lane, a macro or
a side pin would lie above the new core. With ``TOP_REVISION=A`` the script
writes the same floorplan as before the option existed.

Revision B's placement does not stitch its own chains. It takes revision A's
chain file (``scan_chains.txt`` of revision A's build folder), and stops if
that file lists other flops, other clocks, other chain counts or scan ports
that are not free. The chains that test programs were written for then stay
the same, and the two netlists differ only in what placement and routing
change: buffers, sizes, copies of gates and the cones of logic that the
timing repair rebuilds. The lanes and most of the top keep
their places, so revision A's order by location still suits revision B.

After the two ECO rounds of both revisions, revision B has a third round
of its own. Flat timing of the hierarchy on the second round's layout, at FF
and TT on the flow's extraction, gives every output port's hold slack
against the register that the port budgets count from, which in the
hierarchy lies in a lane. Against that register the mapper stream's outputs
lose the credit of the clock path that they share with the top's own
reference, about 32 ps at FF. Every output under 30 ps there gets a
minimum output delay in the round's own session that asks the hold repair
for its shortfall at the corner where it is shortest. The round also takes
out the buffer above the latest register when that register stands more
than 5 ps after every other and its branch has no other load, and it adds
VSS straps on every free M8 track between the pairs from the west edge to
the first column of VSS bumps, 46 um in, each joined to the M9 straps that
it crosses. Without them the west column's ground current returns over the
single M8 strap of each pair, 30 to 40 um long, while the VDD bumps stand
10 to 20 um away. Nothing below M8 changes, so no via stack enters the
reserved band.

``make check-revisions`` holds the two final layouts to the rules below.

============================= ===============================================
item                          rule between revisions A and B
============================= ===============================================
west, east and south pins     same layer, shape and coordinates
north pins                    on revision B's north edge, in the same order
                              from west to east, with the same spacing,
                              layer and shape
lane instances                same names, places and orientations
lane GDS                      the records of ``dlbp_lane`` and of every
                              structure below it equal byte for byte and in
                              the same order
============================= ===============================================

A macro without layout (the kit's SRAMs) has no structure in either GDS and
counts as empty. A missing file, a DEF line that the check cannot read or a
count that does not match the section header fails the check.
``make check-revisions-faults`` runs it on small hand-written layouts, each
with one fault, and fails unless each of them fails the check.

Revision B is signed off with the same locked limits as revision A. Its
configuration shares every setting of revision A's but the layout folder and
the bump feed points, which ``make bumps-b`` writes from revision B's final
DEF because the bump rows follow the die height. Its ``[frozen]`` table
starts from revision A's final DEF and keeps the ports, the north pins'
order and the logic, where only sizes, buffers, inverter pairs, cloned gates
and swaps of like pins may differ. The logic keeps only if neither revision
rebuilds cones of logic in its timing repair.
