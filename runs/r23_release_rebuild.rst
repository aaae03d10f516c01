======================================================
r23: release 1.0.1, rebuild from an empty build folder
======================================================

Release 1.0.1 keeps r17's layout, so its release run must rebuild every
flow step from the committed files in an empty build folder, then run
``make signoff``, ``make handoff`` and ``signoff run signoff/mof.toml
--release``. This record covers the rebuild as far as it got, through detailed
routing; the release is not signed off yet.

What was run
============

A clean clone of commit f717d21 (the sign-off configuration with the
full-rate power window and ``runs/signoff.csv`` recorded for it), with
``build`` a link to a new, empty folder, ran ``make signoff``.

The first try started at 04:14 and stopped in global route, 66 minutes
in: the machine's disk had filled with the stopped DRC draws of run r21,
and the try's shell was ended while the space was freed. The build
folder was emptied and ``make signoff`` started again at 05:27. The
flow's own lines (``scripts/flow_run.sh``)::

   flow: canonicalize took 13 s
   flow: yosys took 0 s
   flow: synth took 27 s
   flow: floorplan took 99 s
   flow: macros took 26 s
   flow: tapcell took 20 s
   flow: pdn took 47 s
   flow: global_place_skip_io took 30 s
   flow: pin_place took 29 s
   flow: global_place took 789 s
   flow: repair took 89 s
   flow: detail_place took 93 s
   flow: cts took 1317 s
   flow: global_route took 2646 s
   flow: trunk_stacks took 432 s
   flow: trunk_stack_route took 1219 s
   flow: trunk_taps took 436 s
   flow: trunks took 1377 s
   flow: detail_route took 4865 s

Detailed routing went 38,144, 10,285, 9,347, 434, 30, 5, 5 and 0
violations in its eight iterations, as in r14. The ECO's repair had
started when the session ended.

Synthesis was restored from the committed netlist. Up to 07:45 the DRC
draws of r21 ran beside the rebuild, three to nine at a time under
``nice``, and the clock tree took 1,317 s against 1,062 s in the first
try.

Results so far
==============

Each database was compared by MD5 sum with the one of the same name in
the project's build folder, from which r17 was finished:

.. list-table::
   :header-rows: 1

   * - Database
     - Rebuilt
     - r17's
   * - ``1_2_yosys.v``
     - 2f4d14a23c1e
     - same
   * - ``2_floorplan.odb``
     - 572eb5ed7521
     - same
   * - ``3_place.odb``
     - f50dd979988d
     - same
   * - ``4_cts.odb``
     - dbc0727ed640
     - same
   * - ``5_1_grt.odb``
     - 6f6758d10606
     - c85538973e70, 32 bytes longer
   * - ``5_2_stacks.odb``
     - 74ddf5f28583
     - same
   * - ``5_2_taps.odb``
     - 97fa9693337b
     - same
   * - ``5_2_taps_access.odb``
     - 73b4b842cf6a
     - same
   * - ``5_2_trunks.odb``
     - 610ee4b3a94e
     - same
   * - ``5_2_route.odb``
     - 8a5525baad49
     - same

The global route database differs in its bytes, but its log equals r17's
line for line apart from the folder names and the run times (the same
repairs, overflow and wire length), and every database after it is the
same byte for byte, detailed routing's included. The rebuild therefore
repeats r17 so far.

Time
====

Detailed routing took 81 minutes here, alone on the machine, against
91 in r14. The steps still to run took these times when r15 to r17 were
built, each beside other work: the ECO's repair 1,984 s, its routing
5,524 to 6,111 s, its fixes 340 s, the routing of the nets beside the
trunks 831 s and 2,060 s, the corner patches 600 s and the final step
510 to 580 s, about 3.4 hours. With the 3.8 hours to the end of detailed
routing above and ``make signoff``'s checks (35 to 45 minutes), a whole
release run takes about eight hours on this machine, longer than a
working session. It must start first, with nothing heavy beside it.

Not done
========

``make signoff``, ``make handoff`` and ``signoff --release`` of release
1.0.1 have not finished, so release 1.0.1 is not signed off. The
rebuild's build folder keeps every step that it finished, each keyed by
the content of its inputs.
