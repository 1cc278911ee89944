r08: partition detailed route
=============================

Detailed routing of the partition started from the global-route database of
r06 (macros on the M4 track grid, commit ``708641d``) through
``make tbl_part-final`` on 6 threads. The first attempt of r06 stopped at
DRT-0255 four minutes in. This one passed that point with no DRT-0419
warning, so every macro pin has a track.

.. list-table:: Router violations by iteration
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 14,191
     - 13 min
   * - 1
     - 2,228
     - 18 min
   * - 2
     - 1,786
     - 14 min

After iteration 0, most violations were end-of-line keep-outs and spacing on
M2 and M3 around the dense lane logic:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    704      0    125      0     48      0     11
   Metal Spacing      114    297      0    779      0    151      0    119
   Recheck             15   2853      0   1864      0    436      0     56
   Short                0    840     39    387     16     99     21     97
   eolKeepOut           0   4158      0    403      0    219      0     51

After iteration 1 the count fell by a factor of six, with M2 end-of-line
keep-outs (924) and M3 spacing (310) left, and iteration 2 brought it to
1,786. The route was still converging, slowly, when this record was written, so fill, the final reports, GDS, DRC and the
routed views are not reached here, and the DRC column of the run table stays
empty for this run.
