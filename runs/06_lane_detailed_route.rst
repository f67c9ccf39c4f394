Lane hold repair and detailed route
===================================

The lane of run R6 was taken through hold repair after its tree and a new
detailed route stage, ``route-lane``. The final run (F2, 8 threads) meets
setup and hold with extracted parasitics at both corners and leaves one
router violation.

Hold at the input ports
-----------------------

R6 missed hold by 116 ps on input ports into the cache's first registers.
Reading the constraints again after the parasitics were estimated gained only
4 ps: the input delay counts from the reference register's early clock, the
capturing register is clocked late, and no pessimism is credited between the
two, so sign-off will time these ports the same way::

   345.2  clock network delay (propagated)        reference register, early
   426.9  clock network delay (propagated)        recall_slot_q[0], late
  -115.3  slack (VIOLATED)                        SS; FF -62.8

Hold repair at both corners with a 10 ps margin gives these paths real delay.
It costs 11,170 buffers, about 3,200 of them on scan inputs between flops on
different leaves of the tree, and raises the lane from 38,295 to 49,400
instances (taps and macros included). A 20 ps margin would add another 5,574
cells for 10 ps.

Detailed routing
----------------

Three causes of violations were found. The east row banks, which stand R0,
have an M5 track over their pin column, and the router dropped vias onto
pins level with a supply bar. A strip of M5 obstruction over every memory's
pin column, used for the detailed route only, cured those. Nearly every other
marker fell in a dense wide multiplexer of the column reader near
(108, 46) um, where holding back 10% of M2 to M5 in global route took the
count from 8 to 50 down to 0 to 3 (15% overflowed). The router's slack
weighting left 12 to 27 markers where the untimed router left none, so it is
turned off. The count still moves with the thread count and seed (0 to 55
on the same inputs). One marker is left::

  violation type: Cut Spacing
      srcs: net:net3392
      bbox = (109.8240, 47.2080) - (109.8480, 47.2320) on Layer V4

It stayed through three router calls and a reroute of its net, which moved it
48 nm. The marker lies between two vias of the net itself, where it steps
from one M4 track to the next through a very short M5 jog over the
multiplexer, with both neighbouring tracks taken. A scripted repair on the
routed layout (``route-fix-lane``, run C) pushed the 5 multiplexer cells
within 0.5 um of the marker 0.5 um away with every other cell locked,
refilled, and rerouted the 29 touched nets. It left no violation, and
extracted slack did not move by 0.1 ps. The router also moved vias and
patches on 2,823 other nets (191 um of wire on the most changed one), which
marking them fixed did not prevent.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup SS (ps)
     - hold FF / SS (ps)
     - overflow
     - router violations
     - wire (um)
   * - R6
     - global route, no hold repair
     - +22.5
     - n/a / -115.8
     - 0
     - not routed
     - 430,717 (guides)
   * - R7
     - global route with hold repair
     - +34.7
     - +10.0 / +12.7
     - 0
     - 16 in a first route
     - 451,726 (guides)
   * - F2
     - detailed route, extracted
     - +17.0 (FF +172.5)
     - +1.3 / +13.2
     - 0
     - 1
     - 355,116
   * - C
     - repair of F2's marker, extracted
     - +17.0 (FF +172.5)
     - +1.3 / +13.2
     - 0
     - 0
     - 355,159

The worst setup path at SS is ``rst_n`` into ``u_back.u_out.word_return``
(+17.0 ps) and the worst hold at FF runs inside the reader (+1.3 ps). With the
guides kept, hold at FF loses about 9 ps from global route to extraction, so
the 10 ps margin leaves little. ``check-route-fix-lane`` passes on run C.
Sign-off, DRC by the kit's deck, LVS, the lane's views from the
routed database and the top against them were not run.
