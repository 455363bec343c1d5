Slice pin access from M7
========================

The top's trial route found no access point on any slice signal pin (2,416 instance pins, DRT-0073). The
pins were 0.032 um wide and 0.192 um deep shapes across M6, at a 0.288 um pitch on M6's vertical track grid.
M6 is horizontal and takes its wires on its own tracks only, and the M6 enclosure of the via from M7 is
0.054 um long along the layer, so no via from an M7 track fitted a pin. The same rectangles on M5, a
vertical layer, were all reached, but the slice's pins stay on M6 because the top uses only M7 over the
slices.

Fix
---

Each signal pin is now a 0.128 um long M6 wire on the M6 track nearest the pin edge (y 112.272, 0.032 um
inside the slice), centred on an M7 track of the slice's own frame. That holds the full M6 enclosure of a
via from M7 above and of a via from an M5 track below. Pins stand four M7 tracks apart (0.256 um), and the
emit pins five (0.320 um), so that the top's emit ports of the two slices in a column still fit above them.
Ends of neighbouring pins are 0.128 um apart. The order along the edge is unchanged: emit port from the west
end, control pins up to the clock in the middle, merger and descriptor pins after it, and the output bus
from the east end.

The top placed the slices on a 0.432 um grid, which follows the M5 and M6 vertical tracks but not M7, so
copies placed there had their pins 0.032 um off an M7 track. The west slices (R0, MX) now start on the M7
track grid (x 4.352), and the east slices (MY, R180), which mirror x, at 220.632, where their east edge lies
twice the track offset past the grid. All 604 pins of every copy then stand on a top M7 track. The channel
between the slices of a row is 10.000 um and the die 431.244 x 317.250 um.

The placed-slice check now holds every signal pin to M6 along the layer on the edge track, to an M7 and an
M5 track whose via enclosure lies inside it, and to the end spacing of M6 (0.04 um) from its neighbour. On a
copy of the placed slice with one pin drawn in the old shape, one shortened to 0.048 um and one moved onto
its neighbour, it reported::

  FAULT emit_data[10] is not an M6 wire on the track nearest the pin edge
  FAULT emit_data[10] from x 4.544 to 4.576 holds no via from an M7 track
  FAULT emit_data[20] from x 7.096 to 7.144 holds no via from an M7 track
  FAULT emit_data[30] at x 9.416 is closer than 0.040 um to its west neighbour
  [ERROR FLW-0040] 6 faults against the floorplan and scan targets

The scan checks of both levels now follow clock inverters as well as buffers and inverters, because the
slice's placement repair put a ``CKINVDCx20`` on a scan link after the pins moved, which the check took for
a chain break (101 flops).

Results
-------

Four threads, from the slice's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - access points in the top's trial route
     - none on slice pins (2,416 missing)
     - 37,943, none missing
   * - gcell edges overflowing after the trial global route
     - 0
     - 2 (M6, one track each)
   * - slice placement WNS, TNS
     - +18.8 ps, 0
     - +20.6 ps, 0
   * - top placement WNS, TNS, worst hold
     - +22.7 ps, 0, +0.9 ps
     - +15.1 ps, 0, +1.9 ps
   * - trial route WNS
     -
     - -8.8 ps
   * - slice pins on a top M7 track, each orientation
     -
     - 604 of 604

``make place-slice check-slice eq-slice place-top check-top route-trial-top`` passed, the slice's placed
netlist was proved equal to its RTL, and ``make ci`` passed from a clean clone in 2 min 26 s. In that clone
the lock group had no lock to compare with, and it passed for both levels in the working repository.

Not checked
-----------

The trial runs pin access and the global route only, not the detailed router, so no route to a slice pin has
been drawn yet. The slice itself is not routed, so its own access to the pins from M5 rests on the geometry
check alone. The positions of the slices in the specification and integration notes are those of the
0.432 um grid and differ from these by up to 0.120 um.
