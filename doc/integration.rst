Integration notes
=================

LUARCA-GSR is handed to chip integration as the hard block ``gsr_top``, which holds four instances of the hard
partition ``gsr_slice``. The GPU places one ``gsr_top`` in each of its eight processing clusters. Ports, packets and
protocols are given in the interface reference, and the structure and floorplan in the specification.

Views
-----

The flow has reached placement at both levels (run records "First placement of the slice" and "First placement of the
top"). Clock tree synthesis, routing, extraction and the GDS merge have not been run at either level, so the block has
no SPEF and no GDS yet, and ``gsr_top`` has no abstract or timing model of its own. The Makefile has no targets for
these views yet.

.. list-table::
   :header-rows: 1

   * - view
     - ``gsr_slice``
     - ``gsr_top``
   * - synthesized netlist
     - ``make synth-slice``
     - ``make synth-top``, with the slices as black boxes
   * - placed netlist and DEF
     - ``make place-slice``
     - ``make place-top``
   * - LEF abstract
     - ``make views-slice``, written from the placed slice, closed on M1 to M6 inside a 1 um margin at its edges
       where it keeps the slice's own shapes
     - not produced
   * - Liberty at SS, TT and FF
     - ``make views-slice``, timing models written from the placed slice before its clock tree, so their clock
       latency is zero
     - not produced
   * - SDC
     - ``constraints/gsr_slice_func.sdc``, ``constraints/gsr_slice_shift.sdc``
     - ``constraints/gsr_top_func.sdc``, ``constraints/gsr_top_shift.sdc``
   * - SPEF
     - not produced
     - not produced
   * - GDS
     - not produced
     - not produced

The thermal sensor's abstract, its Liberty at SS, TT and FF and its behavioural model are written by the project and
kept in ``views/`` and ``models/`` (Sensor views and macro models). The SRAM views are the kit's and exist at the
typical corner only, so every timing figure that includes an SRAM is an estimate.

Outline and pins
----------------

The placement with the final slice pins gives an outline of 431.244 x 317.250 um. All signal pins are on the die edges, on
M7 at the north and south edges and on M6 at the east and west edges.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position in the first placement of the top
   * - ``emit0_`` to ``emit3_``
     - north
     - in slice order, ``emit0_`` and ``emit1_`` from 6.4 to 81.1 um, ``emit2_`` and ``emit3_`` from 350.3 to
       425.0 um
   * - ``rast_``
     - east
     - centred on the spine
   * - ``axi_``
     - south
     - from 222.7 to 310.0 um
   * - ``clk``
     - south
     - at the foot of the channel between the south slices
   * - ``cmd_``, ``sts_``, ``rst_n``, ``test_mode``, ``scan_en``
     - west
     - centred on the spine
   * - ``scan_in``, ``scan_out``
     - west and east
     - chains of ``u_slice2``, ``u_slice3`` and the top's chains 10 and 11 on the east edge, the others on the west
       edge

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement at the boundary
   * - ``clk``
     - the only clock port, 1.000 ns in mode ``func`` and 10.000 ns in mode ``shift``, 30 ps setup and 10 ps hold
       uncertainty
   * - ``ts_clk``
     - not a port, the sensor's 50 MHz conversion clock, declared on the sensor's ``conv_clk`` pin and asynchronous
       to ``clk``
   * - ``rst_n``
     - low active, asserted asynchronously and released through the top's synchronizer, at least 8 cycles of a
       running ``clk``, timed with a maximum delay of 1000 ps and no hold check
   * - ``test_mode``
     - 0 in functional use, 1 in scan; with 1 the reset is taken from ``rst_n`` without the synchronizer

``rst_n`` is the ARESETn of the AXI port. The chip must reset with it the interconnect port on the far side of
``axi_``, the front end's command and status port, the rasterizer's receiving port (whose credits return to 16) and
the shader groups' emit ports with the invocations running in them. The L2's memory is not reset. Reset timing and
behaviour are given in the interface reference, "Reset".

No clock tree has been built, so the insertion delay of ``clk`` at either level is not known yet.

Front end
---------

The front end dispatches each invocation to its shader group and sends the ``ORDER`` words in the same order on the
command link. A ``SLICE_LIMIT`` word is taken only once every invocation dispatched to its slice before it has ended,
and a spill region word only once the subsystem is idle. While such a word waits, ``cmd_ready`` is low, and every
later word waits behind it. The front end must therefore dispatch invocations without waiting on ``cmd_ready``. In
particular, an invocation whose ``ORDER`` word is already sent, or lies behind the waiting word, is dispatched and run
to its end regardless of the command link. A front end that holds the second invocation of an ``ORDER`` of two until
the link takes its next word deadlocks when that word is a ``SLICE_LIMIT`` for the same slice, since the setting waits
for the invocation.

The shader groups may emit before the ``ORDER`` word of an invocation arrives, and their beats wait at the emit port
(interface reference, "Emit ports"). A slice setting applies to every invocation whose ``ORDER`` word follows it,
including one whose beats already wait.

Port timing budgets
-------------------

The specification's port delays are locked. They count from the mean clock arrival at the port registers, with a
minimum delay of 0, a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay in ``func``
     - output delay in ``func``
   * - ``emitN_``
     - 550 ps
     - 550 ps
   * - ``rast_``
     - 400 ps
     - 400 ps
   * - ``axi_``
     - 500 ps
     - 500 ps
   * - ``cmd_``, ``sts_``
     - 450 ps
     - 450 ps
   * - ``scan_in``, ``scan_out``
     - 450 ps
     - 450 ps

In mode ``shift`` every port has 40% of the 10 ns period outside the block. The slice's own port budgets are derived
in Slice timing budgets.

Metal layers
------------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1 to M6 over a slice
     - the slice's own routing and its M6 supply straps, except the bands kept free for the chip
   * - M6 bands over a slice
     - kept free for the chip's buses, 10 bands of 64 tracks (640 of the 1,730 M6 tracks, 37%) with one guard
       track on either side, across the slice's whole length
   * - M1 to M7 in the spine and channels
     - the top's signals, with M5 and M6 supply straps where the top has cells
   * - M7 over a slice
     - the top's signals across the slices and its supply straps, which meet the slices' M6 supply straps
   * - M8, M9
     - power only, the supply mesh and the bump straps

In the first placement of the slice the bands start at y = 3.200 + 10.624 k um (k = 0 to 9) in the slice's own
coordinates, with the pin edge at the top, and are 4.192 um wide. Their positions follow the slice outline. The
slice abstract that the top uses closes M1 to M6, bands included, so the chip-level abstract of
``gsr_top`` must open the bands again. That abstract is not produced yet.

Power
-----

The block has three supply nets. ``VDD`` and ``VSS`` feed the core. ``VDD_TS`` feeds the thermal sensor alone, and its
reference drifts with that supply. Bumps stand on a 50 um pitch for each rail, with ``VSS`` columns midway between
``VDD`` columns and half a pitch apart in y, and each bump stands on two M9 straps of its net. One ``VDD_TS`` bump
and one ``VSS`` bump stand over the sensor, which sits at the die centre. The ``VDD_TS`` straps reach no further than
the sensor. The grid of the first placement has 48 ``VDD``, 63 ``VSS`` and 1 ``VDD_TS`` bumps, and
``signoff/gsr_top_power.toml`` holds the source points under each of them.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - part
     - IR-drop share
   * - inside a slice, to its M6 supply pins
     - 0.5% (the slice's limit)
   * - top, from the bumps to the slice pins and the top's own cells
     - 2.5% (the top's limit)
   * - sensor pins, ``VDD_TS`` drop and ``VSS`` rise together
     - 1% of the supply, planned as 0.5% each

The analysis uses 4 mW for each 256x128 SRAM, 5 mW for each 64x256, 3 mW for each 128x64 register file, 1 mW for
each 64x28 and 0.5 mW for the sensor. No IR analysis has been run at either level yet.

Scan
----

Full scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by placement after global
placement. There are twelve chains. Bits 2n and 2n+1 of ``scan_in`` and ``scan_out`` belong to the two chains of
slice n, and bits 8 to 11 to the top's own four chains. In the first placements each slice chain holds 769 flops
and each top chain 3,825 or 3,826. The reset synchronizer, the eight port enables and the sensor's valid
synchronizer are not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - ``func``
     - 0
     - 0
     - 1.000 ns
   * - ``shift``
     - 1
     - 1
     - 10.000 ns

``scan_en`` high shifts the chains and opens every clock gate. The constraints define these two modes only, so capture
cycles have no timing mode of their own.
