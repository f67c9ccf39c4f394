Ports and registers
===================

Fritzlar-DLBP takes LDPC-encoded codeblocks (base graph 1) on the encoder
stream and sends rate-matched, bit-interleaved and scrambled codeblocks on the
mapper stream. Software describes each codeword in a context entry over APB.
A 512-bit pass-through bus of the neighbouring blocks crosses the engine on
the core clock. This document gives everything that can be seen at the ports
of ``dlbp_top`` and in its registers. The design itself is described in the
plan (Fritzlar-DLBP).

Ports
-----

Every port except the APB group and ``presetn`` is timed on ``clk``. Inputs
are sampled at the rising edge.

============== ===== ===== ==============================================================
port           dir   width meaning
============== ===== ===== ==============================================================
clk            in    1     core clock, 1.000 ns
rst_n          in    1     core reset, active low, asynchronous to both clocks
s_axis_tdata   in    256   encoder stream data
s_axis_tvalid  in    1
s_axis_tready  out   1
s_axis_tlast   in    1     last beat of a codeblock
s_axis_tid     in    8     context number
m_axis_tdata   out   256   mapper stream data
m_axis_tvalid  out   1
m_axis_tready  in    1
m_axis_tlast   out   1     last beat of a codeword
m_axis_tid     out   8     context number
m_axis_tuser   out   9     valid bits of the beat, 1 to 256
pt_in          in    512   pass-through input
pt_out         out   512   pass-through output
pclk           in    1     APB clock, 10.0 ns or slower, asynchronous to ``clk``
presetn        in    1     APB reset, active low
apb_psel       in    1
apb_penable    in    1
apb_pwrite     in    1
apb_paddr      in    12    byte address, bits 1:0 ignored
apb_pwdata     in    32
apb_prdata     out   32    0 except in the cycle in which a read completes without error
apb_pready     out   1     from a flop
apb_pslverr    out   1     valid when ``apb_pready`` is high
scan_en        in    1     0 in functional mode
test_mode      in    1     0 in functional mode
scan_in        in    40    scan chain inputs
scan_out       out   40    scan chain outputs, tied low before chain stitching
============== ===== ===== ==============================================================

Encoder stream
--------------

A codeblock of lifting size Zc is N = 66 Zc bits of the LDPC output d_k
(3GPP TS 38.212, section 5.3.2), filler positions included. It is sent as
ceil(N/256) beats with no beat of another codeblock between them. Bit k of the
codeblock is ``s_axis_tdata[k mod 256]`` of beat floor(k/256). Filler bits
are sent as 0 and are never read. Bits of the last beat above N - 1 are
ignored. ``s_axis_tlast`` is set on the last beat, and that beat ends the
codeblock whatever its count.

``s_axis_tid`` carries the context number. It is taken from the first beat of
a codeblock, and its value on later beats is ignored. The engine counts r
itself, so the codeblocks of a context are taken as r = 0, 1 and so on in the
order in which they arrive.

``s_axis_tready`` can be low in any cycle. It is low while the distributor
waits for a lane slot, while the codeblock's context is being written back or
written by an APB command (see Shared resources), and from the first cycle of
a core reset until the core has left it.

Mapper stream
-------------

Output bit n of a codeblock (after interleaving and scrambling, n = 0 to
E - 1) is ``m_axis_tdata[n mod 256]`` of the codeblock's beat floor(n/256).
Every codeblock starts a new beat and ends with its own beat, so a codeblock
of E bits takes exactly ceil(E/256) beats. ``m_axis_tuser`` is 256 on every
beat except the last, where it is E - 256 (ceil(E/256) - 1). Bits of
``m_axis_tdata`` at and above ``m_axis_tuser`` have no specified value and
must be ignored. ``m_axis_tid`` is the context on every beat.
``m_axis_tlast`` is set on the last beat of the codeword's last codeblock
(r = C - 1) and on no other beat. The codeword is the concatenation of the
valid bits of its beats in order, which is the codeblock concatenation of
3GPP TS 38.212, section 5.5, followed by scrambling.

The order rules are these:

* The beats of one codeblock leave in order.
* Within a context, codeblocks leave in the order of r, and every beat of
  codeblock r leaves before the first beat of codeblock r + 1.
* Beats of different contexts can interleave beat by beat.

While ``m_axis_tready`` is low the beat is held unchanged. Each lane's output
then stops once its staging buffer is full, and no data is lost.

Pass-through
------------

``pt_out`` in cycle t + 2 equals ``pt_in`` in cycle t, in every state of the
engine. The two stages have no reset, so ``pt_out`` is unknown for the first
two cycles after power-up, and neither reset changes it. The bus belongs to the neighbouring blocks, and the engine only carries
its two register stages.

Processing
----------

For codeblock r of a codeword the engine computes, with the fields of the
context entry:

#. The bit selection of 3GPP TS 38.212, section 5.4.2.1, from the circular
   buffer d_0 to d_(Ncb-1). Reading starts at k0, skips the filler positions
   20 Zc - F to 20 Zc - 1, wraps at Ncb and continues until E bits have been
   selected, over as many wraps as E needs. A k0 inside the filler region is
   replaced by 20 Zc when the context is loaded into the lane, which selects
   the same bits.
#. The bit interleaving of 3GPP TS 38.212, section 5.4.2.2, with Qm rows
   of R = E/Qm bits: output bit j Qm + i is selected bit i R + j.
#. The scrambling of 3GPP TS 38.211, section 7.3.1.1, with the Gold sequence
   of section 5.2.1 and c_init from the entry. The sequence index runs over
   the whole codeword, so codeblock r starts at the sum of E over codeblocks
   0 to r - 1.

The E of codeblock r is e0 when r is below the entry's split index and
e0 + layers Qm from there on.

Scrambler state
~~~~~~~~~~~~~~~

The entry's x1 and x2 fields hold the two 31-bit Gold sequence registers as a
window of the sequences: bit k of x1 is x1(n + Nc + k), and likewise for x2,
with Nc = 1600 and n the index of the next codeword bit to be scrambled. The first codeblock
(r = 0) starts from x1 = 1 (bit 0 set only) and x2 = c_init, advanced by Nc.
Every later codeblock starts from the saved state. After a codeblock of E
bits the saved state is the state advanced by exactly E, whatever E mod 64.
After a whole codeword the entry therefore holds the registers advanced by
Nc plus the sum of E over the codeword.

Registers
---------

All registers are 32 bits, at byte addresses, and live in the core domain.
Every transfer crosses between the clocks, so it takes several ``pclk`` wait
cycles. Any address not listed below is unmapped.

=========== ============= ====== =====================================================
address     name          access meaning
=========== ============= ====== =====================================================
0x000       ID            RO     0x444C4250
0x004       STATUS        RO     bit 0: a context command is running
0x008       TIME          RO     free-running core cycle counter
0x010-0x02C STAGE0-7      RW     staging of one 256-bit entry
0x030       COMMAND       WO     context command
0x040-0x05C ARMED0-7      RO     armed bit per context
0x060-0x07C OWNED0-7      RO     owned bit per context
0x080       DROPPED       RW     codeblocks dropped for an unarmed context
0x084       LENGTH_ERRORS RW     codeblocks with a wrong beat count
0x088       REFUSED       RW     refused commands
0x0C0-0x0FC MISSES0-15    RW     deadline misses of cells 0 to 15
=========== ============= ====== =====================================================

============= ====== ======== ============================================================
register      bits   reset    field
============= ====== ======== ============================================================
ID            31:0   constant 0x444C4250
STATUS        0      0        a COMMAND is running (reads 0 in normal use, because the
                              COMMAND transfer itself waits for the end of the command)
STATUS        31:1   0        zero
TIME          31:0   0        counts every ``clk`` cycle from 0 in the cycle after the
                              third ``clk`` edge after ``rst_n`` rises (the fourth if the
                              synchronizer resolves late), wraps at 2^32
STAGEn        31:0   0        entry bits 32n + 31 to 32n, written by software and by
                              COMMAND operation 2
COMMAND       7:0    none     context number
COMMAND       9:8    none     operation: 1 write and arm, 2 read into staging, 3 disarm
COMMAND       31:10  none     ignored
ARMEDn        31:0   0        bit i is the armed bit of context 32n + i
OWNEDn        31:0   0        bit i is set while context 32n + i is owned (see Shared
                              resources)
DROPPED       31:0   0        see Errors
LENGTH_ERRORS 31:0   0        see Errors
REFUSED       31:0   0        COMMAND writes completed with PSLVERR
MISSESn       31:0   0        codeblocks of cell n whose last beat left after their
                              deadline
============= ====== ======== ============================================================

A read of COMMAND returns 0 without error. A write to a counter (DROPPED,
LENGTH_ERRORS, REFUSED or MISSESn) clears it, whatever the data. An event in
the same core cycle as the clearing write is counted after it, so the counter
then reads 1. Counters stop at 2^32 - 1.

The operations of COMMAND work as follows. The COMMAND transfer completes
only when its operation has finished (``apb_pready`` waits).

=========== ==============================================================================
operation   effect
=========== ==============================================================================
1 write     checks the staged entry, writes it to the table with r, x1, x2, done and
            error forced to 0, and arms the context
2 read      copies the table's entry into STAGE0-7, also for an owned context, whose
            dynamic fields in the table may then be older than the lane's
3 disarm    clears the armed bit and leaves the table unchanged
0           refused
=========== ==============================================================================

A transfer completes with PSLVERR and has no effect in these cases:

* an unmapped address
* a write to a read-only register
* a COMMAND that is refused (see Errors)
* a transfer while the APB side sees the core in reset, and a transfer that
  a core reset cuts (see Resets)

Only the COMMAND cases are counted in REFUSED.

Context entry
-------------

The context table holds 256 entries of 256 bits, one per context. Bits 127:0
are the static low half, and bits 255:128 the high half. Software writes a
whole entry through STAGE0-7 and COMMAND, because the table has no write mask.
A lane writes back only the high half. The table itself is not reset, so after
power-up and after a core reset every context must be written before use.

======= ======= ====== ===================================================================
field   bits    width  meaning
======= ======= ====== ===================================================================
zc      8:0     9      lifting size Zc
ncb     23:9    15     circular buffer length Ncb
k0      38:24   15     start position of the redundancy version
filler  53:39   15     filler bits F
qm      57:54   4      modulation order Qm
layers  60:58   3      transmission layers
e0      76:61   16     E of the codeblocks before the split index
split   84:77   8      index of the first codeblock of the second E group
c       92:85   8      codeblocks in the codeword C
c_init  123:93  31     scrambler initial value
cell    127:124 4      cell, selects MISSESn
d0      159:128 32     deadline of codeblock 0, in TIME cycles
step    183:160 24     deadline step per codeblock, in TIME cycles
r       191:184 8      next codeblock index (dynamic)
x1      222:192 31     scrambler register x1 (dynamic)
x2      253:223 31     scrambler register x2 (dynamic)
done    254     1      codeword complete (dynamic)
error   255     1      a codeblock had a wrong beat count (dynamic)
======= ======= ====== ===================================================================

These values are derived and never stored: N = 66 Zc, the filler start
20 Zc - F, E(r) = e0 for r < split and e0 + layers Qm otherwise, and the
deadline of codeblock r, d0 + r step modulo 2^32. After the last codeblock
the entry reads r = C and done = 1. The table keeps k0 as software wrote it.

Deadlines
---------

A codeblock's last beat leaves at the TIME value T of the cycle in which it
is taken (``m_axis_tvalid`` and ``m_axis_tready`` high). It is late when
(T - deadline) mod 2^32 lies between 1 and 2^31 - 1, and each late codeblock
adds one to MISSESn of its cell. Among the lanes' ready beats the packer
sends the one of the earliest deadline, compared the same way, and the lower
lane number on a tie. A lane's next codeblock is offered to this choice only
from the fourth cycle after the last beat of its previous codeblock was
chosen, and a beat of another lane with a later deadline can go first
meanwhile. While the mapper stream is stalled, two beats are already chosen
(the one on the bus and one behind it), and the choice applies to the beats
after them.

Software must choose d0 and step so that the deadline of every codeblock is
no later than the deadline of the OFDM symbol that holds the codeblock's
first bit. A codeblock that spans several symbols is then never ranked behind
bits of a later symbol, and a late first symbol is counted.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - outcome
   * - codeblock for a context that is not armed
     - The codeblock waits for no lane slot. Its beats are taken at one a
       cycle, apart from the wait for the scheduler's decision that every
       codeblock has, and discarded. DROPPED counts one. This includes a
       codeblock that arrives after the codeword's last one has been
       assigned, also while that context is still being written back.
   * - wrong beat count (the beats up to ``s_axis_tlast`` differ from
       ceil(66 Zc/256))
     - The codeblock keeps its place: r and the scrambler state advance as
       usual, and its E bits leave in ceil(E/256) beats with unspecified
       data. The entry's error flag is set and LENGTH_ERRORS counts one.
       Beats beyond 128 are discarded. A dropped codeblock counts in
       DROPPED alone, whatever its beat count.
   * - COMMAND with operation 0, a write with invalid parameters, or a write
       or disarm of an owned context
     - PSLVERR, no effect, and REFUSED counts one.

A staged entry has invalid parameters when any of these holds:

* qm is not 1, 2, 4, 6 or 8
* layers is not 1 to 4
* zc is not a lifting size of 3GPP TS 38.212, Table 5.3.2-1, that is, not
  between 2 and 384 or with an odd part above 15
* ncb is above 66 Zc or below 64
* filler is not 0, and 20 Zc - F is below 64 or 20 Zc + 64 is above Ncb
* k0 is not below Ncb
* e0 is 0, above 32,768 or not a multiple of Qm layers
* split is below C and e0 + layers Qm is above 32,768
* c is 0
* split is above C

The filler rule keeps the filler region at least 64 bits from both ends of
the circular buffer, so one 64-bit word of selected bits crosses at most one
skip or one wrap.

The armed bit of a context is set by a COMMAND write and cleared by a disarm,
by a core reset, and when the codeword's last codeblock (r = C - 1) is
assigned to a lane. The scheduler reads it when it places a codeblock. A
write or disarm is refused from the codeblock's first beat on (see Shared
resources), so the bit read is the one of the first beat, unless the
codeword's last codeblock was assigned in between. A codeblock sent after the
last one of its codeword, before software has written the context again, is
therefore dropped and counted, and cannot reach a lane.

A context whose codeword stops before its last codeblock can stay owned for
any length of time, and its writes and disarms are refused meanwhile. A
codeword must therefore be sent whole before its context is written or
disarmed again. A core reset frees every context.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is fixed as
below. An order not listed here is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - COMMAND write or disarm against an owned context
     - Refused (see Errors). A context is owned from the second cycle after
       the one in which the first beat of one of its codeblocks is taken
       (``s_axis_tvalid`` and ``s_axis_tready`` high), also while that
       codeblock waits for a lane or to be dropped, until it is dropped or
       the lane's write-back has reached the table and the context's last
       beat has been chosen for the output, which is at most two beats
       before that beat leaves. The beats already
       chosen still leave first and in order. A refused write can be
       repeated once the context is released.
   * - COMMAND write or disarm and the first beat of a codeblock of the same
       context, less than two cycles apart
     - Free in order. A command that takes effect first applies to the
       codeblock, which is then placed with the new entry or dropped after
       a disarm. Otherwise the command is refused.
   * - codeblock for a context that a COMMAND write is writing, or whose
       entry is being written back
     - The armed bit is checked first, and a codeblock of an unarmed context
       is dropped at once (see Errors). An armed one waits at the
       distributor (``s_axis_tready`` low) until the write, or the
       write-back and the release of ownership, is done.
   * - table port: write-back, push read and APB command
     - One access a cycle, in this order of priority: write-back, push read,
       APB command. An APB write against a write-back of another context is
       free in order.
   * - codeblock buffer of a lane: select reader against input writer
     - The reader goes first and takes one cycle for each 256-bit buffer
       word that a segment of its walk touches (a word at a skip or a wrap
       is read once for each segment). The writer takes every other cycle,
       and every cycle while no codeblock of the lane is being selected. In
       a back-to-back run with Ncb near N the reader took 184 of 716 cycles
       (26%); with Ncb of a few hundred bits it can take almost every cycle,
       and loading then waits.
   * - counter event and clearing write in one core cycle
     - The clear goes first and the event is counted after it.
   * - COMMAND read and lane write-back of the same context
     - The read returns either the old or the new high half, and both are
       consistent entries.

Resets
------

Each reset asserts asynchronously and is synchronized into its own clock on
both edges by two flops. No port completes a handshake while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 72 18

   * - reset
     - effect when asserted alone
     - minimum length
   * - rst_n
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third ``clk``
       edge after ``rst_n`` falls (the fourth if the synchronizer's first
       flop resolves late). The logic behind them is reset at the next edge,
       and the lanes one edge after that. The last handshake can complete at
       that third (or fourth) edge.
       The directory, armed bits, lanes, packer, counters, STAGE registers
       and TIME are cleared. Beats taken before that are lost with the
       core's state, and a codeword in progress on the mapper stream ends
       without ``m_axis_tlast``. An APB transfer in progress completes with
       PSLVERR and no effect, unless the core had answered it before its
       reset began and the APB side takes that answer before it sees the
       reset (at the second ``pclk`` edge after the core's reset begins, the
       third if its synchronizer resolves late). Such a transfer completes
       with the core's answer, whole, and its effect took place before the
       reset. A transfer started while the APB side sees the core in reset
       completes with PSLVERR and no effect. The context table keeps its
       contents, but every context is unarmed. The pass-through is not
       affected.
     - 8 ``pclk`` cycles, both clocks running
   * - presetn
     - Clears the APB interface and drops ``apb_pready``. A transfer in
       progress is abandoned. If its request had already reached the core,
       the core finishes it (its effect takes place) and then waits for the
       APB side to be idle. Core traffic continues unchanged.
     - 4 ``pclk`` cycles, both clocks running

With both resets asserted, everything above is cleared, and they can be
released in either order.

After ``rst_n`` rises, the handshake flops leave reset at the third ``clk``
edge, the rest of the top one edge later and the lanes one edge after that
(one more each if the synchronizer resolves late). The first encoder beat can
be taken at the sixth ``clk`` edge after ``rst_n`` rises (the seventh if the
synchronizer resolves late). The APB side sees the core's release through a
two-flop synchronizer of the core's own reset. The rising ``pclk`` edges are
counted from the rise of ``rst_n``. A transfer whose setup phase is sampled at
the first of them completes with PSLVERR, and one sampled at the fifth or
later completes normally. In between, a transfer completes either way, and a
PSLVERR transfer has no effect. A COMMAND write that ``rst_n`` cuts may or
may not have written the table, and the context is unarmed either way.

After ``presetn`` rises, the first transfer completes normally, with wait
cycles until the core has ended any transfer that the reset abandoned. A
write that ``presetn`` cut may have taken effect, so software must read the
register back or repeat the write.

Throughput
----------

At its peak the engine fills the mapper stream with one full beat a cycle
(see the plan, section Throughput). A codeblock of E bits takes ceil(E/256)
beats, so the payload over a set of codeblocks sent at full rate is bounded
by the fraction sum(E) / (256 sum(ceil(E/256))) of 256 bits a cycle. It
reaches 256 only when every E is a multiple of 256 (codeblocks of 1,200 bits,
for example, give at most 240).

The throughput figure is printed by the sustained workload as
``FIGURE peak_bits_per_cycle``. It is the payload bits of the mapper stream
divided by the cycles of a window in which all four lanes are kept
supplied, every codeblock's E is a multiple of 256 bits, and the codeblocks
mix lifting sizes, Qm and layer counts. The goal is 256.

Interleaver ring
~~~~~~~~~~~~~~~~

The interleaver of a lane is eight row banks of 128 words of 64 bits, used as
one ring. Word w of row i of a codeblock lies in bank (i + w) mod 8 at ring
address base + i ceil(W/8) + floor(w/8), modulo 128. For a codeblock j let

* R_j = E_j / Qm_j, the row length in bits
* W_j = ceil(R_j / 64), the words of a row
* S_j = Qm_j ceil(W_j / 8), the ring words that it takes in every bank
* L_j = ceil(E_j / 64), its selected words and its output words
* G_j = L_j - Qm_j (W_j - 1), the output words of its last column group
  (word W_j - 1 of every row)
* D_j = floor(((Qm_j - 1) R_j + min(R_j, 64) - 1) / 64) + 1, the selected
  words up to the one that completes the first word of its last row

Cycles are counted at the lane. U_j is the cycle in which the first selected
word of j enters the interleave write stage, and T_j the cycle in which the
interleave read stage starts j. While the lane has output credit, the select
stage delivers the words of a codeblock on consecutive cycles and the read
stage takes exactly L_j cycles for it.
Codeblock j holds S_j ring words in every bank from cycle U_j to cycle
T_j + L_j - G_j, in which the read stage starts its last column group, and at
most three codeblocks hold ring words at a time. A row word completed by the
selected word of cycle t can be read from cycle t + P, with P = 2. Each of
U_j and T_j is the earliest cycle that satisfies all of

* T_j >= U_j + D_j - 1 + P
* T_j >= U_j + Qm_j - 1 + P
* T_j >= T_(j-1) + L_(j-1)
* U_j >= U_(j-1) + max(L_(j-1), Qm_(j-1))
* in cycle U_j fewer than three codeblocks hold ring words, and S_j words are
  free in every bank
* in cycle U_j codeblock j is loaded, its context is in the lane's cache, and
  the lane has output credit

The terms in Qm matter only when R_j is below 64 bits, because the writer
then writes one row a cycle and the read stage waits until every row has
been written. For R_j of 64 or more, D_j >= Qm_j and L_j >= Qm_j.

The lane's output has no idle cycle from T_1 to T_n + L_n - 1 exactly when
T_j = T_(j-1) + L_(j-1) for every j from 2 to n. When every codeblock is
ready in time and the ring never blocks, T_j - U_j stays at the lag
max(D_k, Qm_k) - 1 + P, taken over the codeblocks since the lane was last
idle. Cycles are then lost only in these cases:

* a codeblock whose max(D_j, Qm_j) exceeds every earlier one since the lane
  was idle, which costs the difference
* a codeblock j whose L_j is below Qm_j, which delays the next one by the
  difference
* a codeblock j + 1 that does not fit, which happens when S_(j+1) plus the
  S_k of every held k exceeds 128, or three are held, where k is held when
  the sum of max(L, Qm) over codeblocks k + 1 to j is at most the lag
  minus G_k

A slot of the codeblock buffer is free from the cycle after the reader's last
read of the codeblock in it, which comes no later than its last selected
word. A codeblock of B beats is written in at least B cycles, and in more
while the lane's other slot is being selected, by one cycle for each buffer
word that the reader takes meanwhile (see Shared resources). A codeblock of
at most 64 bits that is followed by a codeblock of the same slot, or by the
first codeblock of a codeword, leaves one idle output cycle after it, because
the scrambler's state for the next one is ready a cycle late.

A lane's beats reach the packer's arbiter through two beat registers, which
are refilled from the lane's staging buffer at one word a cycle. A lane
therefore sends at most one beat in four cycles on average, and two back to
back only when both registers are full. At the mapper stream a codeblock of E
bits takes at least 4 ceil(E/256) cycles of its lane (six codeblocks of E
1,984 from one lane follow each other every 32 cycles, where the ring timing
gives 31).

The largest E for each Qm follows. A single codeblock always fits, since the
ring holds 65,536 bits. Two codeblocks of equal E follow each other without
a lost cycle when 2 S <= 128, which limits Qm 6, where rows round up most.

== ======================= ===== ========================================
Qm largest accepted E      S     largest E for two equal codeblocks in the
   (one layer)                   ring (2 S <= 128)
== ======================= ===== ========================================
1  32,768                  64    32,768
2  32,768                  64    32,768
4  32,768                  64    32,768
6  32,766                  66    30,720
8  32,768                  64    32,768
== ======================= ===== ========================================

With several layers E must also be a multiple of Qm layers, which can lower
the first column further (for example 32,760 for Qm 6 and four layers).
