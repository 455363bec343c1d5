First placement of the slice
============================

The first slice RTL (``RING_BANKS`` = 4, its default) was taken through synthesis, floorplan, scan swap,
global placement, scan stitch and placement, and checked for equivalence with the RTL and against the
floorplan and scan targets. From a clean build folder the whole CI flow took 2 min 38 s on four threads.

Outline
-------

At 54% utilization and 1.8:1 the synthesized area (11,324 um2 of SRAMs, 903 um2 of cells and 112 um2 more
for the scan flops) gives a slice of 203 um width, narrower than the ring row of four SRAM pairs around
18 um channels (206 um). The ring row therefore sets the width, and the height follows from the
utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 206.280 x 110.700 um (1.86:1)
   * - utilization after placement
     - 55.0% (12,562 um2 in the core)
   * - pin-edge strip above the ring row
     - 25.7 um
   * - M6 tracks left free for the top
     - 640 of 1,730, in 10 bands
   * - scan chains
     - 769 and 769 flops

Timing at placement
-------------------

SS corner, 5% derates (10% on the typical-only SRAM views), 30 ps setup uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - WNS
     - TNS
     - hold
   * - +37.0 ps
     - 0
     - -7.7 ps (before the clock tree)

The ten worst endpoints are bits of the output register, from the ring pair select (``u_ring.taken_pair``)
through its fan-out tree to the output multiplexer::

  u_ring.taken_pair[1]/QN                    100.5
  select fan-out, 9 buffers and inverters    684.4
  AO332x1, AO221x1 output multiplexer        849.1
  u_output.out_data[158]/D                   862.0   required 898.9   slack 37.0

Equivalence of the placed netlist with the RTL was proved with the scan enable held at 0 and the scan
outputs left out (exit 0, 3 s). The early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc in both modes.

Checks seen to fail
-------------------

Each stage check and the placed-design check was run once on a damaged input.

.. list-table::
   :header-rows: 1

   * - damage
     - result
   * - scan flops swapped without reconnecting their supply pins (the first version of the swap)
     - placement stage stopped: 10,246 supply pins unconnected
   * - a constraint naming ``emit_readyy``
     - report stage stopped: 2 constraints match nothing
   * - the output delays of ``scan_out`` removed
     - report stage stopped: timing checks are not complete (unconstrained endpoints)
   * - a ring SRAM moved over its neighbour and one turned to R0, ``out_data[0]`` moved to the west
       edge, one scan input cut
     - macro check: 4 macro placement faults. Placed-design check: 14 faults (pair orientations, channel
       widths, unfixed macros, cells in halos, pin layer, side and track, output bus end, broken chain and
       unbalanced chains)

The equivalence check failed (exit 1, not equivalent) on a netlist synthesized with ``RING_BANKS`` = 2
against the RTL at its default of 4, naming the descriptor write enable and five ring registers without
a partner.

The first version of the placed-design check itself failed on a correct design: placement had put
inverter pairs between some flops and the next scan input, and the check followed buffers only. The chain
trace now follows buffers and inverters, since both keep the shift path.
