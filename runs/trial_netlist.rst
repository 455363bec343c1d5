Trial netlist: bank count and placement of both levels
======================================================

Both levels were synthesized and placed from commit 5f5419e, the first commit at which every unit was complete
and every bench run passed. The flow ran with four threads from the Makefile targets ``place-slice``,
``check-slice``, ``eq-slice``, ``place-top`` and ``check-top`` (56 s with the slice's earlier stages reused).

Ring bank count
---------------

The rule takes the bank count whose slice synthesis lies nearest the planned 24,000 cells. The first
synthesis of an early slice picked 2 by four cells (slice first synthesis record). The slice's read side and
descriptor window were rewritten after that, so the rule was applied again to the complete RTL, with both values
synthesized by the same script and constraints (``make SLICE_PARAMETERS=RING_BANKS=N``).

.. list-table::
   :header-rows: 1

   * - ``RING_BANKS``
     - cells
     - registers
     - area (um2)
     - synthesis estimate at 1000 ps
   * - 4
     - 7,173
     - 1,658
     - 12,137.0
     - met, 5 ps to spare
   * - 2
     - 7,150
     - 1,658
     - 12,135.8
     - met, 25 ps to spare

Four banks lie nearer 24,000 by 23 cells, so ``RING_BANKS`` stays 4, the RTL default. Both counts are a
third of the estimate; the difference is only the mapping of beat addresses onto the four SRAM pairs.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - registers
     - estimate in the requirements
     - the specification's planned size (locked)
   * - ``gsr_slice``
     - 7,173
     - 1,658
     - about 24,000
     - 48,000
   * - ``gsr_top`` (slices as black boxes)
     - 44,683
     - 15,178
     - about 16,000
     - 32,000

The top's own logic is almost three times its estimate. Its registers are mostly data registers of the merger
(strip records, select and output registers), the spill write combiner's input registers, the eight-beat
streamout buffer, the readback buffer's write registers and the four emit skid pairs. The synthesis estimate of
the top misses 1000 ps by 2 ps on the path from ``u_slice0/scan_out[0]`` to ``scan_out[0]``, which placement
closes. Both locked planned sizes differ from the requirements' estimates by a factor of two; the difference is
listed in the pending list.

Placement
---------

SS corner, 5% derates (10% on the typical-only SRAM views), 30 ps setup and 10 ps hold uncertainty, ideal
clocks. The top uses the slice's abstract and SS timing model written from the placed slice, so its figures rest
on that model and are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - WNS
     - TNS
     - worst hold
   * - ``gsr_slice``
     - 206.280 x 112.320
     - 54.9%
     - +18.8 ps
     - 0
     - -7.7 ps (before the clock tree)
   * - ``gsr_top``
     - 431.352 x 317.250
     - rows in the spine only
     - +22.7 ps
     - 0
     - +0.9 ps

The placed-design checks passed at both levels::

  outline 206.280 x 112.320 um, aspect 1.84, utilization 54.9%
  M6: 640 of 1755 tracks free for the top in 10 bands
  scan: 1658 scan flops, chains of 829 and 829
  placed design meets the floorplan and scan targets

  die 431.352 x 317.250 um, spine 83.97 um, channel 10.152 um
  scan: 15166 scan flops, chains of 3791 3792 3791 3792
  placed top meets the floorplan and scan targets

The slice's placed netlist was proved equal to its RTL with the scan enable held at 0.

Not run
-------

Clock trees, routing, extraction, hold repair, IR drop and every sign-off check beyond the early runs are not
part of this record. The trial global route of the top reaches zero overflow, but the router finds no access
point on the slice's M6 pins, so the top cannot be detail-routed until the pin shapes change.
