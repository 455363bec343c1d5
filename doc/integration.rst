Integration notes
=================

LUARCA-GSR is handed to chip integration as the hard block ``gsr_top``, which holds four instances of the hard
partition ``gsr_slice``. The GPU places one ``gsr_top`` in each of its eight processing clusters. Ports, packets and
protocols are given in the interface reference, and the structure and floorplan in the specification.

Views
-----

Both levels are built through clock tree synthesis, routing and fill to GDS (``make route-slice``, ``make gds-slice``,
``make route-top``, ``make gds-top``). The table gives each view and the target that writes it. ``gsr_top`` has no
abstract and no timing model of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - view
     - ``gsr_slice``
     - ``gsr_top``
   * - synthesized netlist
     - ``make synth-slice``
     - ``make synth-top``, with the slices as black boxes
   * - placed database, DEF and netlist
     - ``make place-slice``
     - ``make place-top``
   * - routed database and DEF
     - ``make route-slice`` (``6_final.odb``, ``6_final.def``), with its netlist ``6_final.v``
     - ``make route-top`` (``6_final.odb``, ``6_final.def``), with its netlist ``6_final.v``
   * - netlist and SPEF
     - ``make flat-timing`` writes both from the routed database, with extracted parasitics, to ``build/flat/6_final/``
     - the same, for the top's own nets. Each slice instance takes the slice's SPEF
   * - LEF abstract
     - ``make views-slice``, from the routed slice. M1 to M6 are closed over the body but for a 1 um margin at the
       edges, where the slice's own shapes stay so that the top can reach its pins. ``make check-slice-abstract``
       holds outline, pin shapes and labels to the slice's GDS
     - not produced
   * - Liberty at SS, TT and FF
     - ``make views-slice``, from the routed slice with extracted parasitics and a propagated clock, each corner in a
       session of its own. The constraints are the slice's without ``set_driving_cell``, which the model would
       otherwise count into every arc. Each view carries the slice's insertion delay as the clock tree path of
       ``clk``
     - not produced
   * - SDC
     - ``constraints/gsr_slice_func.sdc``, ``constraints/gsr_slice_shift.sdc``
     - ``constraints/gsr_top_func.sdc``, ``constraints/gsr_top_shift.sdc``
   * - GDS
     - ``make gds-slice``, the routed DEF streamed with the cell layouts and the SRAMs as empty cells of their LEF
       names
     - ``make gds-top``, the routed DEF streamed with the cell layouts and the slice's own GDS under its four
       instances. The kit's memories and the sensor are black boxes
   * - hand-off folder
     - ``make handoff-slice`` fills ``build/handoff/gsr_slice`` with the GDS, the abstract, the three Liberty views,
       the netlist, the SPEF and both SDC files
     - ``make handoff-top`` fills ``build/handoff/gsr_top`` with the GDS, the netlist, the SPEF and both SDC files,
       and no abstract or Liberty view

``make handoff`` runs both. ``make flat-timing`` also times the top with the four slices linked as their netlist (Flat
timing).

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

Both levels have clock trees (specification, "Clocks and test"). The top's tree balances each slice clock pin by the
slice's insertion delay. The insertion delay of ``clk`` at each level is printed by its final timing report (``make
route-report-slice``, ``make final-report-top``), and sign-off records it.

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
     - the slice's rails on M1 and M2, its signals and clock on M2 to M6, its M5 straps and its M6 supply straps,
       except the bands kept free for the chip
   * - M6 bands over a slice
     - kept free for the chip's buses, 10 bands of 64 tracks (640 of the 1,755 M6 tracks, 36%) with one guard
       track on either side, across the slice's whole length
   * - M1 to M7 in the spine and channels
     - the top's rails on M1 and M2, its signals on M2 to M7 and its clock on M5 to M7, with M5 and M6 supply straps
       where the top has cells
   * - M7 over a slice
     - the top's signals across the slices and its supply straps, which meet the slices' M6 supply straps and are
       cut back where they would cover a slice pin
   * - M8, M9
     - power only, the supply mesh and the bump straps

In the routed slice (``make route-slice``) the bands start at y = 3.264 + 10.816 k um (k = 0 to 9) in the slice's own
coordinates, with the pin edge at the top, and are 4.192 um wide. Their positions follow the slice outline. The top
must keep to M7 alone over the slices. ``make check-top-routed`` and the project's own check
``top_below_m7_over_slices`` fail on a wire or via of the top below M7 there, other than a via's landing on a slice
pin. The slice abstract that the top uses closes M1 to M6, bands included, so an abstract of ``gsr_top`` for the chip
must open the bands again. No such abstract is produced.

Power
-----

The block has three supply nets. ``VDD`` and ``VSS`` feed the core. ``VDD_TS`` feeds the thermal sensor alone, and its
reference drifts with that supply. Bumps stand on a 50 um pitch for each rail, with ``VSS`` columns midway between
``VDD`` columns and half a pitch apart in y, and each bump stands on two M9 straps of its net. One ``VDD_TS`` bump
and one ``VSS`` bump stand over the sensor, which sits at the die centre. The ``VDD_TS`` straps reach no further than
the sensor. The top's floorplan (``make floorplan-top``) places 48 ``VDD``, 63 ``VSS`` and 1 ``VDD_TS`` bumps and
writes three source points on each of the two straps under every bump (288, 378 and 6 points).
``signoff/gsr_top_power.toml`` holds these points, and ``make check-power-top`` fails when they differ from the grid.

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

Each analysis is static and at the typical corner. The macros draw fixed powers, 4 mW for each 256x128 SRAM, 1 mW for
each 64x28, 5 mW for each 64x256, 3 mW for each 128x64 register file and 0.5 mW for the sensor.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - analysis
     - supply
     - cell power
   * - slice, in its sign-off run
     - the slice's M6 supply pins
     - activity of the top bench's workload run in ``u_slice0``
   * - top, in its sign-off run
     - the source points under the bumps
     - activity of the top bench's workload run, each slice at the power of its own sign-off run
   * - sensor pins, ``make own-checks``
     - the source points under the ``VDD_TS`` and ``VSS`` bumps
     - the timer's default activity, each slice at its total from the same estimate on the slice database

The platform gives M8 and M9 no resistance, so the sensor check takes their resistance from the extraction rules.

.. list-table::
   :header-rows: 1

   * - analysis
     - result
     - run
   * - slice
     - 0.384% on ``VDD``, 0.399% on ``VSS``, both at the descriptor SRAM (limit 0.5%)
     - run record "Sign-off of the routed slice"
   * - top
     - 3.91% on ``VDD``, 3.07% on ``VSS``, both at a slice (limit 2.5%, missed)
     - run record "First sign-off of the routed top"
   * - sensor pins
     - ``VDD_TS`` 0.041% and ``VSS`` 0.193%, together 0.234% (limit 1%)
     - ``make own-checks`` on the routed top of that record

Scan
----

Full scan uses the kit's SDFH flops, swapped in after the floorplan and stitched by placement after global
placement. There are twelve chains. Bits 2n and 2n+1 of ``scan_in`` and ``scan_out`` belong to the two chains of
slice n, and bits 8 to 11 to the top's own four chains. The stitch logs of the slice and the top (``make
place-slice``, ``make place-top``) give 830 flops in each slice's chain 0 and 829 in its chain 1, and 3,800, 3,801,
3,800 and 3,801 in the top's chains 8 to 11. The routed slice netlist holds the same 1,659 scan flops. Every flop's
scan output is its inverting ``QN``, so the chains of odd length (each slice's chain 1 and the top's chains 9 and 11)
shift out the complement of their input. The reset synchronizer, the eight port enables and the sensor's valid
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
