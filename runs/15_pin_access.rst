Split pin accesses and V0.M1.AUX.3
==================================

Every whole sign-off of the top has failed DRC on one V0.M1.AUX.3 marker (a
V0 whose width differs from the M1 over it), each time in another stock
cell: AO21x1 on T2, OAI21x1 on S5 (R12) and OR2x2 on S7 (T6)::

    V0.M1.AUX.3 317.736 42.246 317.754 42.264

Cause
-----

A probe outside the tree cut the shapes around S7's marker from T6's GDS.
The OR2x2 (``_54439_``, orientation N) has pin B on a horizontal M1 stub
18 nm high over a gate contact (V0), whose top and bottom edges line up with
the stub's. The router reached the pin at that contact, halfway between two
M2 tracks, and, because net ``_11703_`` leaves in two directions, ran M1 up
and down from it to a VIA12 on each track::

    NEW M1 ( 317745 42255 ) ( * 42273 )
    NEW M1 ( 317745 42237 ) ( * 42255 )
    NEW M1 ( 317745 42273 ) VIA12
    NEW M1 ( 317745 42237 ) VIA12

The merged M1 then surrounds the V0 on all four sides. The stock cell alone
is clean, and so is the cell with the upper wire and via alone. The router
cannot see the cause, because V0 is not in the technology LEF. T2's AO21x1
marker is the same pattern on pin A1 of ``_59960_``.

Sign-off reads a sample of 300 of the top's 1,496 windows. The probe ran the
deck's V0.M1.AUX.3 rule alone over the whole of T6's and T2's GDS and found
five places on each: the top's own marker and one place inside
``dlbp_lane``, repeated in each of the four instances, which no window
covered. The lane's place is an AOI21x1 (``_43359_``, orientation FS) on
pin A2 of net ``_22681_``. The lane's own sign-off (S6) passed its DRC
without reading it. Both are real errors in the layout.

A routed DEF shows the pattern as two M1 wires of one net that leave a point
in opposite directions, each ending in a VIA12. T6's top has 36 such points
and the lane five; the markers are the few that lie over a gate contact.

Repair tried
------------

A scripted round on T6's second ECO database blocked M1 on one side of each
of the 36 points and routed those nets again, as the ECO rounds route theirs.
The router then reported 6,278 markers across the whole die, mostly M1
spacing between untouched nets and their cells, and 111 hold buffers' pins
walled in, and it gave up after its first iteration. The same round without
the blockages gave the same count, so the session's setup and not the
blockages caused it. The round was not kept, and the markers stay open in
``signoff/pending``. Each fix needs a reroute of a few nets inside the ECO
round that made them, and in the lane it rebuilds the lane's final layout
and with it every later top stage.
