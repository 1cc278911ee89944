r03: partition clock tree
=========================

The clock tree carries every flop and the 16 clock pins of the eight park
macros on one register tree, with the macro clock pins taken off before the
tree is built and hung on it afterwards. Wire estimates use M5.

The first tree left the macro clock pins 73 ps later than the flops. They now
get their own buffers. Balancing levels widened the skew, and hold repair then
ran out of buffers (RSZ-0060) until the hold delay cells were freed.

.. list-table:: Insertion delay from the clk pin (ps)
   :header-rows: 1

   * - sinks
     - slow min / mean / max
     - fast min / mean / max
   * - flops
     - 258 / 288 / 318
     - 153 / 174 / 207
   * - macro clock pins
     - 302 / 312 / 321
     - 184 / 194 / 202

After the tree, setup is -33.1 ps (TNS -387.5 ps) on the unpack stage 1 path
of r02, and hold is met (+4.2 ps). Hold repair added 5,398 cells of 551 um2,
8.9 % of the cell area against the limit of 10 %, so the cause of that count
is the next question. The clk pin offset that integration gives the block
follows from the mean flop arrival, 600 - 288 = 312 ps at the slow corner.

The stage took 38 minutes on 8 threads, most of it in hold repair.
