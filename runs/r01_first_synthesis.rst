r01: first synthesis and the lanes-per-cycle setting
====================================================

Both levels were synthesized at full size with the flow's ASAP7 settings
(Yosys with ABC mapped for delay, LVT and RVT cells, the slow corner, no
DFFHQx4), from the RTL of commit ``5261fa4``. The partition is its own level
and the top holds the eight partitions as black boxes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - cells
     - area um2
     - estimate of the plan
   * - ``tbl_part``
     - 31,626
     - 6,164
     - 22,000
   * - ``tbl_top`` (own cells, LANES_PER_CYCLE = 2)
     - 25,772
     - 58,750 with the partitions
     - 18,000

Of the partition's cells 6,375 are flip-flops (element buffers of 8 slots x
16 bytes in each of four lanes are most of them) and 88 are clock gates. The
counts include the buffers that the delay mapping adds.

The top's address generator is about 6,300 cells at two lanes a cycle, against
3,500 at one lane, and the coalescer 2,100 against 1,400, by unit synthesis of
each setting. One lane a cycle would bring the top to about 22,000 cells, the
nearest setting to the 18,000 of the plan, but address issue would then take
32 cycles a wave, and the requirements and the locked goal on
``bench_wave_cycles`` ask for 16. LANES_PER_CYCLE stays at 2, the smallest
setting that meets the throughput. Both levels lie below their cell ceilings
(44,000 and 36,000).

From these counts the partition was sized at 52 % utilization to a die of
124.2 x 110.7 um, and the top's outline to 536.8 x 268.4 um with a 37 um spine
(see the implementation plan, section Sizes).
