=====================================================================
r22: the router checker's 1,130 markers that sign-off does not report
=====================================================================

The ECO's last steps run the detailed router's checker (``drt::check_drc``)
on a written database, in a session of its own, in vertical strips 10 um
wide (``flow/drc_check.tcl``). It marked 1,145 places on r15's database
(1,144 distinct, by the ``eco clean`` line of r15 and r16) and 1,136 on
r17's database before ``eco_corner``. ``signoff``'s routing check of the
layouts finished from them marked 14 and 6, all corner spacings beside a
clock trunk. This run finds where the rest lie and why ``signoff`` does
not report them.

Run
===

All runs were on r17's final database, ``eco/6_final.odb`` (unchanged
since commit b159940, MD5 4211f5e4..., byte for byte the ``layout/final.odb``
that ``signoff`` checked), with OpenROAD 26Q2 under ``nice``. The session
is set up as the ECO's own, at 4 threads instead of 12: a fresh
``openroad -no_init -exit`` reads the database and calls the checker on 12
strips of 10 um, as ``flow/drc_check.tcl`` writes it::

   read_db .../eco/6_final.odb
   set block [ord::get_db_block]
   set die [$block getDieArea]
   set step [expr {10 * [$block getDbUnitsPerMicron]}]
   for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
     drt::check_drc -box [list $x [$die yMin] [expr {min($x + $step, [$die xMax])}] [$die yMax]] \
       -output_file strip_$number.rpt -marker_name strip_$number
   }

It took 17 min 29 s, with 14.9 GB at its peak. The checker's own lines
(the same in every strip, and the same as in r17's ``eco_corner`` log)::

   [INFO DRT-0157] Number of guides:     832010
   [INFO DRT-0176] GCELLGRID X 0 DO 206 STEP 570 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 326 STEP 570 ;

The strips held 34, 52, 55, 102, 18, 181, 103, 171, 133, 113, 105 and 64
markers, 1,131 in all. One marker lies on a strip edge and was written by
both strips, so 1,130 are distinct. They are exactly r17's 1,136 from
before ``eco_corner`` less the six trunk corner spacings that that step
mended, and exactly r15's 1,144 less its 14 trunk corner spacings. Fill
and finishing added none.

A single call over the whole die without ``-box`` was tried once, with the
session's address space capped at 20 GiB, because the machine's 47 GB are
shared and r15 saw the same call run out at 49 GB. It stopped after
2 min 38 s::

   terminate called after throwing an instance of 'std::bad_alloc'
   Signal 6 received

The checker's tiles
===================

In OpenROAD's source (``TritonRoute::getDRCMarkers``) the checker lays its
workers on tiles of 7 by 7 GCells from the GCell grid's origin, over the
whole die, whatever the box. The box only selects the workers that run and
the markers that are kept. Each worker reads the layout up to 2.0 um beyond
its tile, and its check box reaches 0.5 um beyond it. With the database's 570 nm GCells
(DRT-0176 and DRT-0177 above), a tile is 3.990 um square. Its edges
are at multiples of 3.990 um in x (29 inside the die) and in y (46). The
strips' edges are at multiples of 10 um in x (11).

``scripts/checker_markers.py`` measures each distinct marker's distance to
the nearest strip edge and to the nearest tile edge. Within 0.5 um:

.. list-table::
   :header-rows: 1

   * - Within 0.5 um of
     - r17 final database
     - r15's database (``5_2_eco_fix.odb``)
   * - a strip edge and a tile edge
     - 132
     - 132
   * - a strip edge only
     - 0
     - 1
   * - a tile edge only
     - 998
     - 1,004
   * - neither
     - 0
     - 7
   * - all
     - 1,130
     - 1,144

The 0.5 um bands are coarse. Around the tile edges they cover 43% of the
die, and around the strip edges 9.3%. The tile edges give a far sharper
picture.
Every one of the 1,130 lies within 52 nm of a tile edge (1,128 within
50 nm), and within 60 nm only 13 also lie near a strip edge. Their
distances to the nearest strip edge are spread from 0 to 7.1 um, as for
markers at random, so the strips play no part. Of the 132 near both, 87
lie on a horizontal tile edge within 0.5 um of a strip edge, and 45 on the
vertical tile edges at 19.95, 39.90, 59.85, 79.80 and 99.75 um, which lie
50 to 250 nm from the strip edges at 20, 40, 60, 80 and 100 um (11.7% of
the markers, against 9.3% of the die).

By kind, on the final database:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Layers
   * - Lef58EolKeepOut
     - 730
     - M2 399, M3 156, M4 120, M5 46, M6 9
   * - Metal Spacing
     - 158
     - M1 1, M2 101, M3 34, M4 14, M5 7, M6 1
   * - Corner Spacing
     - 97
     - M2 22, M3 46, M4 25, M5 4
   * - Lef58SpacingEndOfLine
     - 97
     - M2 33, M3 17, M4 33, M5 13, M6 1
   * - Min Width
     - 48
     - M2 8, M3 30, M4 9, M5 1

Of the 1,130, 989 name one net only (a net against its own metal) and 141
name two. None names a clock trunk, which is why ``eco_clean`` left them.
Some examples:

.. code-block:: text

   Metal Spacing    M2  _040725_               (31.415, 31.932) - (31.423, 31.950)    12 nm above the tile edge y = 31.920
   Lef58EolKeepOut  M2  dec_uop[268]           (9.131, 67.842) - (9.139, 67.860)      12 nm above y = 67.830
   Min Width        M2  net15830               (63.850, 124.542) - (63.859, 124.560)  10 nm right of x = 63.840
   Corner Spacing   M2  _000246_ and _038873_  (32.243, 139.644) - (32.251, 139.662)  across y = 139.650

The 14 markers that r15's database has beyond the 1,130 are its trunk
corner spacings. Thirteen lie 150 nm or more from every tile edge: the
seven near neither, the one near a strip edge only, and five within
0.5 um of a tile edge. The fourteenth, at (47.907, 175.147), lies 18 nm
from the tile edge x = 47.88 by chance. These are the real markers that
``signoff`` reported on r15 and that ``eco_clean`` and ``eco_corner``
mended.

The same layout with other tiles
================================

To tell the checker's tiles from the layout, the same strips ran again on
the same database with the GCell grid reset to 600 nm before the first
call, so that the tiles are 4.200 um (16 min 36 s, 14.5 GB)::

   [INFO DRT-0176] GCELLGRID X 0 DO 196 STEP 600 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 310 STEP 600 ;

The markers follow the tiles. In both runs every marker lies within
42 nm of a line 4.0 um from a tile edge, on one side or the other. With
3.990 um tiles such a line lies 10 nm from the next tile edge, which is
why the ECO's markers seem to lie on the tile edges. With 4.200 um tiles
it lies 200 nm from it, and so do the markers.

.. list-table::
   :header-rows: 1

   * - 
     - 3.990 um tiles
     - 4.200 um tiles
   * - distinct markers
     - 1,130
     - 954
   * - within 42 nm of a line 4.0 um from a tile edge
     - 1,130
     - 954
   * - share of the die within 50 nm of such a line
     - 5.8%
     - 9.3%
   * - 150 to 200 nm from the nearest tile edge
     - 0
     - 864
   * - also marked with the other tiles
     - 145
     - 145

The 145 common markers all lie on x or y = 75.8 or 83.8 um, where a line
of each tiling falls within 20 nm of a line of the other (79.8 um is 20
tiles of 3.990 um and 19 of 4.200 um). No marker was found that does not
move with the tiles.

Sign-off's routing check
========================

``signoff help layout`` (section routing) says that a bare
``drt::check_drc`` also reports false markers at its tiles' edges and that
the check leaves them out. On r17's layout the check reports no marker
(``router_violations`` 0, and an empty ``violations.txt``).

Conclusion
==========

The checker's extra markers are false markers of its own tiling. On r17's
final database the ECO's strips give 1,130, every one within 42 nm of a
line 4.0 um from an edge of the checker's 3.990 um tiles. Moving the tiles
moves them, and the 10 um strips play no part.
The "about 1,140" of r15 and r17 were these 1,130 plus the trunk corner
spacings (14 on r15, 6 before ``eco_corner``, none on the final database),
which were real and which ``signoff`` reported as well. The ECO's steps
act only on markers with a trunk on one side, so the false markers did
not steer them.

Not explained or not run:

- Why the checker marks metal 4.0 um from a tile edge (twice the 2.0 um by
  which a worker reads beyond its tile) was not traced in its source, and
  the shapes under the markers were not looked at one by one.
- The whole die in one call did not run within 20 GiB. Its tiles are the
  same as the strips', so it would give the same markers.
