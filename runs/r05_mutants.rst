r05: mutants at both levels
===========================

``signoff run --only mutants,coverage`` was run at both levels once the nine
bench runs passed. Coverage passed at both levels.

At the top, the check stopped before drawing any mutant, because the bench
failed on the design as Yosys reads it while it passed on the RTL in
Verilator:

.. code-block:: text

   ERROR edge 145 (136.364 ns): wave 0 data mismatch: lane 1 comp 0 format 49
   address 000001000010 element dcaeb2bce5d9a205e03811d80dda7e22:
   expected 0dda7e22, seen 7c00fc00

Each top unit was then read alone by Yosys and put back into the bench in
place of its RTL. Only the coalescer failed. A compare of the two readings of
the coalescer under random inputs showed the lane descriptor fields
(``ds_offset``, ``ds_entry``) in a wrong field: the RTL selected the field by
a variable part-select on the left-hand side inside the lane loop, which
Yosys read differently. The fields are now written by constant index. The
compare then showed no difference over 20,000 cycles, and synthesis of the
coalescer matches its RTL.

After the fix both levels pass the mutant bars. The survivors were:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
   * - partition
     - descriptor entry bit of slot 7 in lane 1, element buffer enable of slot
       6 in lane 3, half-arrived flag toggles in lanes 1 and 2, park read
       enable stuck at 1 (two), the straddle term of the byte mask for whole
       elements
   * - top
     - the SINT term of RGB10A2's w field and a UNORM32 sticky test in lane
       28, the scheduler's age matrix clear (two), a first half also written
       to the element buffer

Survivors that an output can show are answered by new bench cases, listed
with the runs in the verification document. Those that change only extra
macro reads or bytes beyond an element's size change no output.
