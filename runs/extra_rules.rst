The kit's extra DRC rules
=========================

A release of sign-off leaves the kit's extra DRC rules out for a design of over 10,000 cells, and
the top's configurations turn them off in their ``[decks]`` table, since they run for over half an
hour on the top's die. The partition's own configuration never turned them off, so every whole
sign-off of the partition has run them. To see them on the top as it is handed off,
``signoff/extra_rules/`` holds two configurations that run sign-off's ``drc`` check alone with
``extra_rules = true``: one on the partition's final GDS and one on the final GDS of the top after
the supply ECO. Each run has its own ``--out`` folder.

The top's run reads the partitions as black boxes, which sign-off accepts on the partition's own
passing run (``build/signoff/evr_partition/report.json``), and the kit's memories as black boxes.

Release 1.3 layouts
-------------------

The first runs read the release 1.3 build's GDS (the layouts of commit ``d71f9c7``), with the
configurations of commit ``0746712``, started side by side on this machine:

.. code-block:: text

   signoff run signoff/extra_rules/evr_partition.toml --only drc --out .../drc-part
   PASS  drc          3 of 3 items passed, 659 s
   SIGNOFF PARTIAL evr_partition_extra_rules (not signed off): 1 passed; not run: ...

   signoff run signoff/extra_rules/evr_top_eco.toml --only drc --out .../drc-top
   PASS  drc          3 of 3 items passed, 2111 s
   SIGNOFF PARTIAL evr_top_eco_extra_rules (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules run
     - Markers
     - Time
     - Peak memory
   * - ``evr_partition``
     - 862 (the main and the extra rules)
     - 0
     - 11 min
     - 1.8 GB
   * - ``evr_top_eco``
     - 862, against 590 without the extra rules
     - 0
     - 35 min
     - 3.1 GB

No marker was found, so nothing needed a fix or a listing. Density was not checked in either run,
as in every sign-off run of this project (the layouts carry no metal fill).

Release 1.4 layouts
-------------------

The runs were made again on the final GDS of the release 1.4 build (a clean
checkout of commit ``db24b3e``, ``runs/release.rst``), beside that build's
sign-off and release runs, so their times are longer than alone:

.. code-block:: text

   signoff run signoff/extra_rules/evr_partition.toml --only drc --out .../xdrc-part
   PASS  drc          3 of 3 items passed, 853 s

   signoff run signoff/extra_rules/evr_top_eco.toml --only drc --out .../xdrc-top
   PASS  drc          3 of 3 items passed, 3321 s

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules run
     - Markers
     - Time
     - Peak memory
   * - ``evr_partition``
     - 862
     - 0
     - 14 min
     - 1.8 GB
   * - ``evr_top_eco``
     - 862
     - 0
     - 55 min
     - 3.1 GB

Neither run found a marker, so no fix and no listing was needed. The top's run
reads the partition as a black box on the partition's own passing sign-off of
the same build, which ran the extra rules too. Revision 2's GDS differs from
the supply ECO's only in wires and vias and was not run with the extra rules
in release 1.4.

Release 1.5 layouts
-------------------

Release 1.5 adds ``signoff/extra_rules/evr_top_rev2.toml``, the same run on the
final GDS of revision 2, and the runs were made again on release 1.5's GDS,
each with its own ``--out`` beside other runs on 15 cores. The partition's run
read the goal build's GDS, whose DEF equals the clean run's byte for byte, and
the two top runs read the clean run's (revision 2 as made again at
``7ee16bf``). A first run on revision 2 of the goal build ended when the
machine ran out of memory and killed its KLayout process, which sign-off
reported as an error; it was run again with less beside it.

.. code-block:: text

   signoff run signoff/extra_rules/evr_partition.toml --only drc --out .../xdrc-part
   PASS  drc          3 of 3 items passed, 780 s

   signoff run signoff/extra_rules/evr_top_rev2.toml --only drc --out .../xdrc-rev2
   PASS  drc          3 of 3 items passed, 2241 s

   signoff run signoff/extra_rules/evr_top_eco.toml --only drc --out .../xdrc-eco
   PASS  drc          3 of 3 items passed, 1827 s

Each ran the kit's 862 rules and found no marker.


Release 1.6 layouts
-------------------

The partition's final GDS of release 1.6, with the Metal5 straps on its memories, was run on the
goal build, whose DEFs equal the clean run's:

.. code-block:: text

   signoff run signoff/extra_rules/evr_partition.toml --only drc --out build/signoff/xdrc-part
   PASS  drc          3 of 3 items passed, 932 s
   SIGNOFF PARTIAL evr_partition_extra_rules (not signed off): 1 passed; not run: ...

The supply ECO's final GDS was run after it on the same build, beside a CI run and other checks:

.. code-block:: text

   signoff run signoff/extra_rules/evr_top_eco.toml --only drc --out build/signoff/xdrc-eco
   PASS  drc          3 of 3 items passed, 2980 s
   SIGNOFF PARTIAL evr_top_eco_extra_rules (not signed off): 1 passed; not run: ...

Revision 2 of release 1.6 was not run with the extra rules.

Release 1.7 layouts
-------------------

The supply ECO's and revision 2's final GDS of release 1.7 were run on the development build of
commit ``a701829`` (build N2), whose final DEFs of all four configurations equal byte for byte those
of the clean clone of commit ``a58829e`` that ran ``make signoff`` (``runs/release.rst``, section
Release 1.7). The two runs went side by side, each on one core, beside that clean run and a CI run
on 15 cores:

.. code-block:: text

   signoff run signoff/extra_rules/evr_top_eco.toml --only drc --out .../xdrc_evr_top_eco
   PASS  drc          3 of 3 items passed, 2988 s
   SIGNOFF PARTIAL evr_top_eco_extra_rules (not signed off): 1 passed; not run: ...

   signoff run signoff/extra_rules/evr_top_rev2.toml --only drc --out .../xdrc_evr_top_rev2
   PASS  drc          3 of 3 items passed, 2961 s
   SIGNOFF PARTIAL evr_top_rev2_extra_rules (not signed off): 1 passed; not run: ...

Each ran the kit's 862 rules and found no marker, with a peak of 3.2 GB. The partition's extra rules
ran inside its own whole sign-off, as in every release. Density was not checked.
