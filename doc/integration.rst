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
loaded with 4 fF. The delivered constraints hold the same figures, in one
file for each mode (``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``), and the
file chosen selects the mode: ``func`` holds ``scan_en`` and ``test_mode``
at 0 with ``clk`` at 1.000 ns, and ``shift`` holds both at 1 with every clock
at 10.0 ns. Every budget of a clock counts from that clock's arrival at one
register of the level, given with ``-reference_pin`` and named in the file's
first lines. It is the register nearest the mean arrival at SS on the final
layout's parasitics, so it stands for the balanced port registers, and its
name is local to the level, which must be the current design or instance
when the file is read. The files use plain SDC commands and read in any
timer. The two stream handshakes and ``apb_pready`` come straight from
flops.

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

Revision B takes a full-width strip of 14.04 um off the north edge, for the
larger encoder pool, so revision A is 677.916 x 232.470 um and revision B
677.916 x 218.430 um (the plan's Outline at RTL freeze). These stay the same
between revisions:

* the four lane partitions, byte-identical in GDS and at the same places
* the coordinates of every west, east and south pin
* the order and spacing of the north pins, which move down with the edge
* the synthesized netlist of the top and its scan chains, flop by flop, so
  that test patterns written for revision A shift the same way in revision B
* every signed-off limit.

The top is placed and routed again, so its internal timing, its parasitics
and its timing models change, and each revision has its own. Both revisions
keep the synthesized logic through every repair, so their final netlists
differ only in buffers, sizes and the clock tree, and revision B's sign-off
holds its logic to revision A's register by register (runs S24 and S28).

Hand-off views
--------------

``make handoff`` collects the hand-off set of the lane into
``build/handoff/dlbp_lane`` and that of the top into
``build/handoff/dlbp_top/REVISION``. ``TOP_OUT`` names the top's flow folder
and ``TOP_REVISION`` its revision (``A`` by default), so revision B is
collected with ``make handoff TOP_OUT=build/flow/dlbp_top_b TOP_REVISION=B``.
The collection does not run the layout stages, so the final database, GDS
and parasitics of both levels must exist. It stops before anything is copied
when a file of the set is missing or empty, and the old folder is replaced
only when the new one is complete. Each folder holds ``manifest.sha256``
with the SHA-256 digest of every other file in it, in the form that
``sha256sum -c`` reads. Each mode's constraints of a
collected set are then read, with the set's netlist and parasitics, by a
bare static timer that has no file of the sign-off installation, and the
collection fails when one holds a sourced file or a name that is not found.

=================== ==========================================================
file                contents
=================== ==========================================================
``LEVEL.gds``       the final layout, in the top with the lane's GDS in each
                    of the four instances (the SRAMs are empty cells of their
                    own names, because the kit has no layout for them)
``LEVEL.lef``       abstract of the final layout with every layer in use
                    blocked over the whole die (M1 to M5 in the lane, M1 to
                    M9 in the top) and the supply straps as pins (M5 in the
                    lane, M9 in the top)
``LEVEL_ss.lib``    timing model at SS, 0.63 V, 100 C
``LEVEL_tt.lib``    timing model at TT, 0.70 V, 25 C
``LEVEL_ff.lib``    timing model at FF, 0.77 V, 0 C
``LEVEL.v``         final netlist without fill and tap cells
``LEVEL.spef``      parasitics of the final layout, which serve every corner
                    because the kit has one set of extraction rules
``LEVEL_func.sdc``  the level's constraints in the ``func`` mode, with the port
                    budgets' reference register named (see Port timing)
``LEVEL_shift.sdc`` the same in the ``shift`` mode
``LEVEL_pins.csv``  pin map
=================== ==========================================================

The timing models are written from the final database and its parasitics
with the clocks propagated, so they carry each level's own clock tree and
its insertion delay. Every corner is written in a session of its own, with
the kit's libraries of that corner alone. A session with several corners
puts the slow clock-to-output delays into the fast model, which then hides
hold violations at the level above. The ports have no driving cell, because
a model would count it into every arc, and the chip's own drivers and loads
apply instead. The top's models time the four lanes by the lane's model of
the same corner.

The models are of the ``func`` mode, with ``scan_en`` and ``test_mode`` held
at 0, so these two ports have no arcs, and neither has the unused
``apb_paddr[1:0]``. The clock-crossing exceptions of the constraints are not
carried into the models. They apply only inside the engine, because every
port is checked against one clock.

The kit gives the SRAMs a typical view only, which stands for them at every
corner with the 10% derate of the constraints. Every arc and check of the
models that times through an SRAM, at either level and at every corner, is
therefore an estimate.

The views are written into a folder beside the layout
(``build/flow/dlbp_lane_views``, and ``TOP_OUT`` with ``_views`` added for
the top). Each corner is a stage of its own and is written again only when
the content of the final database, its parasitics, the constraints, the
lane's views or the scripts changes.

The pin map is written from the final DEF, with one row a pin:

============== ==========================================================
column         contents
============== ==========================================================
``pin``        port name
``direction``  ``INPUT``, ``OUTPUT`` or ``INOUT``
``layer``      layer of the pin's shapes
``edge``       ``N``, ``S``, ``E`` or ``W`` for the die edge that the pin
               touches, and ``area`` for a pin that touches none or
               several, as the supply straps do
``x_um``       centre of the pin's shapes, in um from the die's west edge
``y_um``       centre of the pin's shapes, in um from the die's south edge
============== ==========================================================

The views are built with ``CONTEXT_CACHE_ENTRIES`` at 4, the default in
``dlbp_pkg``.
