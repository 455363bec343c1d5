First placement of the top
==========================

The top was synthesized with the slices as black boxes and placed around four copies of the slice macro,
whose abstract and timing views at SS, TT and FF were written from the slice's placed database
(``make views-slice``, one corner a session, from the slice constraints without their driving cell). Every
figure below rests on that placed slice and on the typical-only SRAM views, so all are estimates.

Flow and run time
-----------------

Four threads, from an empty top folder with the slice already placed.

.. list-table::
   :header-rows: 1

   * - step
     - make target
     - time
   * - synthesis
     - ``synth-top``
     - 11 s
   * - slice views, three corners
     - ``views-slice``
     - 4 s
   * - floorplan, pins, power grid
     - ``floorplan-top``
     - 3 s
   * - scan swap, global placement, stitch
     - stages 3 to 5
     - 22 s
   * - placement with setup repair, reports
     - ``place-top``
     - 26 s
   * - trial global route
     - ``route-trial-top``
     - 11 s
   * - early sign-off run on the placed DEF
     - ``early-top-placed``
     - 2 min 19 s

From a fresh clone, ``make place-top check-top early-top-placed`` built the slice through placement, its
views and the top, and ran both checks and the early run, in 3 min 30 s, and the top placed there at WNS
-29.8 ps and TNS -103.8 ps.

Synthesis
---------

The top's own logic came to 45,046 cells, 15,315 of them registers, against the estimate of about 16,000
cells. The largest register counts are the merger (3,400), the spill write combiner (2,996), the streamout
buffer (2,384, its eight beats are flops), the readback buffer (1,923) and the AXI master (1,200). After
scan, repair and placement the top holds 55,676 cells of 9,569 um2 besides taps. The locked limit of
32,000 cells for the top is therefore exceeded. The RTL changed during these runs, and the figures below
are those of the last run unless a table says otherwise.

Outline and positions
---------------------

The slice abstract is 206.280 x 110.700 um. Positions are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - item
     - position
     - orientation
   * - die
     - 431.352 x 314.010
     -
   * - ``u_slice0`` (north-west)
     - 4.320, 198.990
     - MX
   * - ``u_slice1`` (south-west)
     - 4.320, 4.320
     - R0
   * - ``u_slice2`` (north-east)
     - 220.752, 198.990
     - R180
   * - ``u_slice3`` (south-east)
     - 220.752, 4.320
     - MY
   * - spine
     - y 115.020 to 198.990 (83.97 um), rows only here
     -
   * - channels between the slices of a row
     - 10.152 um, plain
     -
   * - ``u_sensor``
     - 205.632, 144.720
     - R0
   * - combiner SRAMs
     - 234.252 and 280.476, 133.920
     - MY, R0
   * - readback SRAMs
     - 318.060 and 364.284, 133.920
     - MY, R0
   * - order queue register files
     - 401.868 and 421.038, 140.400
     - MY, R0

Ports stand on M7 on the north and south edges and on M6 on the east and west edges. The emit ports lie
above their slices' emit pins, emit0 and emit1 over the west half of the west column (6.4 to 81.1 um),
emit2 and emit3 over the east column (350.3 to 425.0 um). The rasterizer port is centred on the spine at
the east edge, with the scan ports of slices 2 and 3 and of the top's chains 10 and 11 above it. The
command and status ports, ``rst_n``, ``test_mode``, ``scan_en`` and the other scan ports are centred on
the spine at the west edge. ``clk`` enters at the foot of the south channel, and the AXI ports run east
from the channel over the south-east slice (222.7 to 310.0 um).

The power grid has M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over the whole die that meet
the slices' M6 supply straps, and an M8 and M9 mesh. Bumps stand on a 50 um pitch for each rail, VSS
columns midway between VDD columns, 112 in all, each on two M9 straps of its net. A VDD_TS bump and a VSS
bump stand over the sensor. ``signoff/gsr_top_power.toml`` holds the 672 source points under the bumps,
as the grid script writes them.

Spine height
------------

The first placements used the planned 60 um spine with rows everywhere outside the macros. Timing was
far off and a trial global route overflowed on every horizontal layer. Cells in the channels and edge
strips pulled port registers below the slices, where only M7 is free and no horizontal track exists, so
rows now stand only in the spine. The combiner SRAMs moved next to the sensor and the order queue to the
east end. Placement density and setup repair at placement were varied on the 60 um spine first, then the
spine height.

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - rows outside the spine
     - placement
     - WNS (ps)
     - TNS (ps)
     - overflowing gcell edges
   * - first
     - 60
     - channels and strips
     - density 0.60
     - -619
     - -100,824
     -
   * - e85
     - 60
     - channels
     - density 0.85, setup repair
     - -243
     - -8,747
     - 128,032
   * - s60
     - 60
     - channels
     - combiner beside the sensor
     - -184
     - -5,904
     - 101,314
   * - s84
     - 84
     - channels
     - combiner beside the sensor
     - -54
     - -302
     - 8,620
   * - t60
     - 60
     - none
     - plain channels
     - -164
     - -4,186
     - 55,934
   * - t72
     - 72
     - none
     - plain channels
     - -12
     - -38
     - 8,173
   * - t84
     - 84
     - none
     - plain channels
     - -58
     - -346
     - 2
   * - final
     - 84
     - none
     - as t84, scan_en buffered, second slew repair
     - -14
     - -17
     - 0

At 84 um the die height equals the planned 314 um, and the rows are 37% full after placement.
Between runs the RTL changed, so results of one setting vary by about 40 ps.

Timing at placement
-------------------

SS corner, 5% derates (10% on the typical-only SRAM views), 30 ps setup uncertainty, ideal clocks, the
slice timing model at SS.

.. list-table::
   :header-rows: 1

   * - WNS
     - TNS
     - failing endpoints
     - trial route WNS
   * - -14.2 ps
     - -17.1 ps
     - 4
     - -0.8 ps

Two of the four failing endpoints are credit flags of an emit stage (``u_emit1.credit_many``, -14.2 ps),
reached from ``emitN_valid`` through the 24-bit credit adder. The other two miss by 2.3 ps (merger records
into the readback buffer) and 0.6 ps (combiner). Earlier netlists of the same hour missed by up to 75 ps on
the credit flags of all four emit stages. A typical credit path::

  emitN_valid (550 ps input delay)        574.8
  port buffer over the slice              657.5
  accept, start, credit sum, compare      901.4 to 1002.6
  u_emitN.credit_one/D                    required 929.3

These paths need an RTL change. The interface reference ("Top-level ports") has every input captured in a
register before any logic other than the enable gating, but here the input feeds an adder. Computing both
credit results ahead and selecting them with ``start`` would leave one multiplexer behind the port. No
other path fails. Aiming setup repair 20 ps beyond zero made WNS worse (-66.5 ps), and a higher repair
effort gained 5 ps.

The early sign-off run on the placed DEF passed lock, placement (taps of all 55,676 cells), exceptions,
constrained and sdc in both modes (SIGNOFF PARTIAL, 67,987 timed endpoints). ``check-top`` passes, with
four chains of 3,825 and 3,826 flops, and was seen to fail on a copy with a cell in the sensor halo, an
emit pin on the west edge and a scan link cut. ``check-power-top`` was seen to fail on a source point
moved by 0.1 um.

Pin access
----------

``route-trial-top`` runs the detailed router's pin access before the global route. The first abstract,
closed on M1 to M6 over the whole slice, left no access point on any slice pin. The abstract is now closed
only inside a 1 um margin at the slice's edges, where it keeps the slice's real shapes, and the core grid
is kept off the slice bodies while it is built. The slice's signal pins, 0.032 um wide stubs on M6 at the
pin edge, still get no access point (2,416 instance pins, DRT-0073). In a copy of the abstract with the
same rectangles on M5 every pin got one (59,313 access points, none missing). ``route-trial-top`` therefore
fails until the slice's pins move to M5; its global route, run before the failure is raised, overflowed
no gcell edge.

Not checked
-----------

Hold, clock tree, detailed routing, IR drop and the sensor's 1% limit were not run. The slice views come
from a placed slice without a clock tree, so their clock latency is zero.
