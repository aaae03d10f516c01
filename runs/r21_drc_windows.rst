====================================
r21: DRC over further windows of r17
====================================

``signoff``'s DRC runs the kit's deck on 46 of the die's 228 windows,
drawn by a seed (``--seed``). On r17's final layout the default draw and
the draws of seeds 2 to 15 had run 199 distinct windows, each without a
marker. This run draws further seeds until the windows not yet run are
covered.

Choosing the seeds
==================

A whole draw takes about an hour of one core (46 windows of about 80 s
each), so the seeds were chosen before the deck ran. For each seed from
16 to 123, ``signoff run signoff/mof.toml --only drc --seed N -j 1`` was
started in a folder of its own and stopped once it had clipped its 46
windows (``window*.gds``), about three minutes in. Each window was known
by the key of ``scripts/drc_windows.py`` (the centre of its smallest
per-layer box on a 4 um grid). Seeds 83 to 88 were lost when the disk
filled, so 102 seeds were read this way. A whole run of a seed draws the
same windows as its stopped run: the keys agreed for every seed run in
full.

Over the 117 draws (the default, seeds 2 to 15 and the 102 read), 224
distinct windows were drawn. After seed 89 no draw brought a new one, so
four of the 228 were never drawn in 117 draws. By the grid of 12 by 19
windows of about 9.8 um that the keys fall on, they are the three
westernmost windows of the top row and one near its east end, above the
macro columns and along the die's north edge, where the layout holds
little besides the power grid. The windows along the west edge, over the
first macro column, were drawn rarely too (0 to 9 times in 117 draws,
against 20 to 50 in the middle of the block), so the draw seems to favour
windows with more shapes.

The seeds that cover the 25 windows not run before were picked greedily:
34, 16, 17, 20, 29, 39, 100, 44, 54, 59, 61, 68 and 73.

Results
=======

Each seed ran in full with ``signoff run signoff/mof.toml --only drc
--seed N -j 1``, on the final GDS of r17 in the project's build folder:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers judged
     - Stock markers, not judged
     - Time (s)
   * - 34
     - PASS
     - 0
     - 26,703
     - 3,347
   * - 16
     - PASS
     - 0
     - 27,970
     - 3,577
   * - 17
     - PASS
     - 0
     - 27,664
     - 3,546
   * - 20
     - PASS
     - 0
     - 27,138
     - 3,443
   * - 29
     - PASS
     - 0
     - 28,089
     - 3,578
   * - 39
     - PASS
     - 0
     - 27,936
     - 3,596
   * - 100
     - PASS
     - 0
     - 27,161
     - 3,528
   * - 44
     - PASS
     - 0
     - 27,433
     - 3,458
   * - 54
     - PASS
     - 0
     - 28,279
     - 3,643
   * - 59
     - PASS
     - 0
     - 27,760
     - 3,938
   * - 61
     - PASS
     - 0
     - 27,047
     - 3,841
   * - 68
     - PASS
     - 0
     - 28,828
     - 3,909
   * - 73
     - PASS
     - 0
     - 28,652
     - 3,847

Each run's three items passed: the GDS holds every wire, via and pin of
the database (``gds/wires``), its cells equal the database's
(``gds/cells``), and the deck's 258 rules left no judged marker
(``deck``). The times include the other runs beside each one, three to
nine at a time, under ``nice``.

``scripts/drc_windows.py`` over the folders of all 28 draws that ran in
full (the default, seeds 2 to 15 and the 13 above)::

   distinct windows over all runs: 224

So 224 of the 228 windows have now run the deck on r17's final layout,
each with no judged marker, against 199 before.

``signoff``'s notes, the same for every seed apart from the counts::

   note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
   note: the deck ran on 46 of the die's 228 windows; --seed draws others
   note: 26703 markers lie in 16 rules that stock blocks break too, and are not judged

Not covered
===========

The four windows that no seed drew in 117 draws were not run. ``signoff``
offers no way to name a window, and the project runs no DRC of its own,
so they stay unchecked by the deck. The windows over the macros check
only the wiring above them, since the macros are black boxes with their
LEF pins alone.
