Integration notes
=================

Fritzlar-DLBP is delivered as a hard macro, ``dlbp_top``, in two revisions
that differ only in the height of the outline. The chip carries two engines.
This document gives what chip integration needs beyond the ports and
registers (Ports and registers) and the floorplan (Fritzlar-DLBP, section
Floorplan).

Clocks
------

``clk`` is the core clock, 1.000 ns at the slow corner (SS, 0.63 V, 100 C),
and enters at the centre of the south edge. ``pclk`` is the APB clock,
10.0 ns, asynchronous to ``clk``, and enters on the east edge. Every crossing
between them is inside the engine, so the chip needs no timing relation
between the two clocks. In the ``shift`` mode both clocks run at 10.0 ns.

The engine's own clock tree balances the registers at its ports. The
delivered timing models give the insertion delay of ``clk`` and ``pclk`` to
those registers, and the chip's tree must account for it at the neighbours'
registers.

Resets
------

Both resets are active low and may be asserted and released at any time,
asynchronously to both clocks. Each is synchronized inside on both edges, so
no reset sequencing logic is needed outside. Both clocks must run while
either reset is asserted, for at least the minimum length that the interface
specification gives for it.

After a core reset the context table keeps its contents, but every context
is unarmed, so software must write every context again before sending
codeblocks. A codeword that a core reset cuts leaves the mapper stream
without ``m_axis_tlast``, and the mapper must discard it.

Port timing
-----------

The budgets that the neighbours may use are the input and output delays of
the plan's table of port budgets, with every port driven by a BUFx2 and
loaded with 4 fF. The delivered SDC holds the same figures. The two stream
handshakes and ``apb_pready`` come straight from flops.

Pins
----

Pins are on the edges that the plan gives: encoder stream north, mapper
stream, ``clk``, ``rst_n`` and the test ports south, ``pt_in`` west,
``pt_out`` and APB east. The pin map delivered with each revision gives
every pin's layer and coordinates.

Pass-through
------------

The 512-bit pass-through belongs to the fronthaul neighbours. The engine only
carries its two register stages on ``clk``, so ``pt_out`` in cycle t + 2
equals ``pt_in`` in cycle t. The function of the bus and its contents are the
neighbours' concern, and the engine adds no logic to it. The stages have no
reset. They are part of the engine's scan chains, so in the ``shift`` mode
``pt_out`` carries scan data and the receiving block must ignore it.

Power
-----

The engine's supply pins are the straps of its M8 and M9 mesh, and M8 and M9
carry nothing else. The static IR-drop analysis assumes package bumps on a
40 um pitch for each rail, VDD and VSS staggered, feeding the M9 straps
directly above them. A chip grid that feeds the engine more sparsely must be
analysed with the engine's power view. The engine's share of the 2.5% drop
budget per rail is taken up inside it (0.75% in each lane, 1.75% in the top),
so the chip's path to the bumps must add nothing measurable. The SRAMs draw
about 150 mW when active (an estimate from typical-only views), and the
engine's total power is given by sign-off on the sustained workload.

Outline change
--------------

Revision B takes a full-width strip off the north edge (the revision B cut
of the plan's floorplan table), for the larger encoder pool. These stay the same between revisions:

* the four lane partitions, byte-identical in GDS and at the same places
* the coordinates of every west, east and south pin
* the order and spacing of the north pins, which move down with the edge
* the netlist of the top, which is frozen, and every signed-off limit.

The top is placed and routed again, so its internal timing, its parasitics
and its timing models change, and each revision has its own.

Hand-off views
--------------

For each revision the Makefile builds these views:

========== ============================================================
view       contents
========== ============================================================
GDS        the whole engine with the four lanes merged
LEF        abstract with pins, blockages on M1 to M7 and the M8 and M9
           supply straps
Liberty    timing models of the engine at the slow and fast corners
netlist    the final netlist of the top and of the lane
SPEF       parasitics of the top and of the lane
SDC        the constraints of each mode, ``func`` and ``shift``
pin map    every pin's name, layer, edge and coordinates
========== ============================================================

The views are built with ``CONTEXT_CACHE_ENTRIES`` at 4, the default in
``dlbp_pkg``.
