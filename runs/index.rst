Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) against the
943 ps period, with 30 ps of uncertainty, 5 % OCV and the 10 % derate of the
park-buffer macro. Placement runs use ideal clocks. Figures that involve the
``fakeregfile_64x64`` macros rest on its abstract views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 9 11 9 9 7 8 13

   * - run
     - level, stage
     - commit
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um2
   * - r01
     - both, synthesis
     - ``5261fa4``
     -
     -
     -
     -
     -
     - 31,626 / 25,780
     - 6,164 / 58,750
   * - r02
     - partition, placement
     - ``11d4c22``
     - -7.4
     - -7.4
     - -9.4
     - not run
     - not run
     - 35,568
     - 5,087
   * - r03
     - partition, clock tree
     - ``11d4c22``
     - -33.1
     - -387.5
     - +4.2
     - not run
     - not run
     - 42,628
     - 6,223
   * - r04
     - top, placement
     - ``992c3b8``
     - -559.6
     - -282,552
     - +8.0
     - not run
     - not run
     - 33,670
     - 4,915
   * - r05
     - both, mutants
     - ``edbd6e6``
     -
     -
     -
     -
     -
     -
     -

   * - r06
     - partition, global route
     - ``708641d``
     - +0.13
     - 0
     - +6.02
     - 0
     - not run
     - 32,752
     - 5,465
   * - r07
     - top, placement
     - ``8481a0c``
     - -30.9
     - -47.7
     - +8.8
     - not run
     - not run
     - 34,795
     - 5,240

The top's cell count and area in r01 include the eight partitions as
instances, and its area counts their abstracts. r04 and r07 count the top's own
standard cells. In r06 the cells and area are those after the clock tree.

Records: :doc:`r01_first_synthesis`, :doc:`r02_partition_place`,
:doc:`r03_partition_cts`, :doc:`r04_top_place`, :doc:`r05_mutants`,
:doc:`r06_partition_new_rtl`, :doc:`r07_top_place`.
