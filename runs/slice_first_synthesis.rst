First synthesis and the ring bank count
=======================================

The slice RTL was synthesized at the SS corner with its functional constraints, once with each allowed
ring bank count, from the same sources (the first slice RTL in the repository). The top was synthesized
with the four slices as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - ``RING_BANKS``
     - cells
     - registers
     - cell and macro area (um2)
   * - ``gsr_slice``
     - 4
     - 5,989
     - 1,538
     - 11,986
   * - ``gsr_slice``
     - 2
     - 5,993
     - 1,538
     - 11,987
   * - ``gsr_top`` (own logic, slices as black boxes)
     -
     - 49,573
     - 15,227
     - 14,849

The eight ring SRAMs take 11,236 um2 of the slice's area at either bank count, and the logic around them is
about 650 um2. The two counts differ by four cells, because the bank count changes only how a beat address maps onto the four SRAM pairs, while every
register stays.

Decision
--------

The rule for the bank count takes the value whose slice cell count lies nearest the planned 24,000 cells.
Both counts lie far below it, and ``RING_BANKS`` = 2 is the nearer by four cells, so 2 was the value to set
as the RTL default. The slice's read side was rewritten before the default changed, and the rule applied to
the complete RTL kept 4 (run record "Trial netlist: bank count and placement of both levels"). The requirements accept two to four banks and the rates hold at either count, since the
read goes first and the write waits in the hold register. The floorplan keeps the eight SRAMs as four pairs
at both counts, and both placed with the same outline and met timing.

.. list-table::
   :header-rows: 1

   * - ``RING_BANKS``
     - WNS at placement
     - worst endpoint
   * - 4
     - +37.0 ps
     - ``u_output.out_data[158]`` from ``u_ring.taken_pair[1]``
   * - 2
     - +56.3 ps
     - ``u_output.out_data[130]`` from ``u_ring.taken_pair[0]``

Size against the plan
---------------------

The slice is a quarter of its planned 24,000 cells. The top's own logic is three times its planned 16,000
cells and lies above 1.5 times the specification's 32,000 cells of the top level, which the sign-off size
check allows. Its registers are mostly data buffers: merger 3,412 flops, spill write combiner 2,993,
streamout buffer 2,384, spill readback buffer 1,836, AXI master 1,198 and the four emit stages 561 each.
The slice outline follows its smaller area (see the first placement record).
