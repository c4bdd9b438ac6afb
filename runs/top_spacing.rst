Top spacing at the partitions' edges
====================================

The fault
---------

The top's GDS of commit d7c0696, rebuilt from a clean checkout, holds an M3
gap of 14 nm at (45.69, 272.14) um, under the kit's least M3 spacing of
18 nm. The layouts of d7c0696 are byte-identical to release 1.2's (run 55),
so the released top has it too. Sign-off had passed its DRC: its deck reads
356 of the die's 1,776 windows of 10 um, and ``signoff run --only drc --seed
1``, whose windows do cover the place (they hold 227 markers of stock rules
in a 3.5 um square around it), passed on the same GDS in 63 minutes with no
M3 marker there.

The flow's deck drops each M1.S.1 to M3.S.1 marker that touches an edge of
36 nm or less, and the rules for short edges (S.2 to S.5) drop theirs where an
edge longer than 24 or 36 nm touches. A gap at a wire's end or at a via pad
therefore passes the deck whatever its width. ``checks/metal_gaps.py``
measures every gap under 18 nm on M1 to M3, Euclidean and at every edge, over
the whole layout:

::

    gaps: M1 0 places under 18 nm (145 s)
    gaps: M2 0 places under 18 nm (48 s)
    gaps: M3 2 places under 18 nm (63 s)
    gaps:   M3 at (45.687, 272.136) um, 14.0 nm
    gaps:   M3 at (45.689, 272.136) um, 14.0 nm

(That first version listed the two sides of the one gap as two places; the
script now merges touching pairs into one place.) The partition's GDS had no
such gap.

Cause
-----

The two shapes are a VIA23 pad of the top (45.684 to 45.702 um by 272.101 to
272.129 um), where a top net in the channel turns from M3 to M2, and the M3
pad of a supply via stack of ``u_slice0`` (45.615 to 45.705 um by 272.143 to
272.177 um), on the rail at the partition's south edge (y = 272.16 um). The
partition's GDS holds metal past its outline on its north and south edges,
where the first and last rows' rails are centred on the edge:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes past the outline
     - Reach past it (nm)
   * - M1, M2 (rails)
     - 30 each
     - 9
   * - M3, M4, M5 (via stacks on the rails)
     - 142 each
     - 17, 12, 23
   * - V0 to V4
     - 3,660, 10,446, 426, 284, 284
     - 9 to 12

The abstract from the partition's flow covers this with obstructions 23 nm
past the outline on every layer, but the top's copy clipped them to the
outline, to keep the clock pin on the north edge open. The router therefore
saw nothing past the edge and kept its spacing to the outline only.

Fix
---

``flow/top/past_outline.py`` reads the shapes past the outline from the
partition's GDS, and ``flow/top/clip_abstract.py`` adds them to the clipped
abstract as obstructions of their exact shape (15,586 rectangles; commit
c438fa2). It stops if a shape past the outline meets a signal pin on its
layer: a shape planted over the clock pin stopped it. The hand-off abstract
of the top is made the same way from the top's GDS (34,053 rectangles on M1
to M5, M9 and their cuts; commit 686ee02), since the top's own rails, via
stacks and M9 straps also stand up to 23 nm past its north and south edges.

The top's router then moved the turn of that net (``smp_data[20]`` of
``u_slice0``) 36 nm south, and the M3 drop of its neighbour
(``smp_data[58]``) 288 nm east. These are the only lines of the final DEF
that changed; the partition's layout is unchanged.

.. list-table::
   :header-rows: 1

   * - Top, flow figures
     - d7c0696
     - c438fa2
   * - Setup WNS, SS
     - +10.47 ps
     - +10.47 ps
   * - Hold WNS
     - +8.78 ps
     - +8.78 ps
   * - Router violations
     - 0
     - 0
   * - Gaps under 18 nm on M1 to M3
     - 1 (M3, 14.0 nm)
     - 0

``make signoff`` of 686ee02 in a clean clone (run 60) then gave SIGNOFF PASS
at both levels with every own check passing, and every figure that sign-off
recorded equals release 1.2's. The gap check passed on both GDSs:

::

    gaps: /var/cache/vsc-rel11/main/build/top/final/vsc_top.gds, cell vsc_top, gaps under 18 nm on M1, M2, M3, whole layout
    gaps: M1 0 places under 18 nm (138 s)
    gaps: M2 0 places under 18 nm (38 s)
    gaps: M3 0 places under 18 nm (43 s)
    gaps: pass, 0 faults

``signoff run --release`` passed at both levels in the same folder (run 61).
Sign-off's DRC still reads 356 of the top's 1,776 windows. Two runs of the
flow's deck over the whole top GDS of c438fa2 were tried, one with every rule
and one with the metal and via rules less those that stock blocks break. They
were stopped after 45 and 90 minutes, in the front-end rules and in the V1
rules, before they reported, so no rule beyond the gap check has been judged
over the whole die.

Not fixed, and not measured by sign-off
----------------------------------------

The design rule manual also asks for 25 nm from an M1 to M3 edge of 36 nm or
less to a longer one (S.2, tip to side), and 27 or 31 nm between two such
short edges (S.3 to S.5, tip to tip). The deck cannot flag S.2 at all. These
were measured once on the final GDSs of c438fa2 by a scratch script, not a
project check: facing edges (projection), line ends taken as edges of 10 to
36 nm and shorter edges as jogs.

.. list-table::
   :header-rows: 1

   * - Layout
     - M3 S.2 under 25 nm
     - M3 S.3 to S.5
     - M2 S.2 to S.5
   * - Partition
     - 4,875, each 21.0 nm
     - 0
     - 0
   * - Top with its four partitions
     - 21,688, each 21.0 nm (2,188 of them the top's own)
     - 0
     - 0
   * - The flow's stock gcd design, built here with the installed flow
     - 8, each 21.0 nm
     - 0
     - 0

Every S.2 place is the end of a supply via stack's M3 pad (90 by 34 nm, on a
rail under an M5 strap) 21 nm beside an M3 wire. The technology LEF gives the
router 18 nm at an end wider than 25 nm, so the router and the grid keep
18 nm there, and a stock block shows the same pattern. It stays open. M1's S.2
and S.4 to S.6 lie in the kit's cells and are rules that stock blocks break.
