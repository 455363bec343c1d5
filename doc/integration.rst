Integration notes
=================

LUARCA-GSR is handed to chip integration as the hard block ``gsr_top``, which holds four instances of the hard
partition ``gsr_slice``. The GPU places one ``gsr_top`` in each of its eight processing clusters. Ports, packets and
protocols are given in the interface reference, and the structure and floorplan in the specification.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - deliverable
     - make target
     - files
   * - timing budgets per slice port
     - ``handoff-slice``, ``budget-views-slice``
     - ``build/handoff/gsr_slice/gsr_slice_func.sdc``, ``gsr_slice_shift.sdc``, and the budget timing views
       ``build/flow/gsr_top/views/gsr_slice_budget_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - slice abstract
     - ``handoff-slice``
     - ``build/handoff/gsr_slice/gsr_slice.lef``
   * - sensor views
     - ``handoff-sensor``
     - ``build/handoff/thermal_sensor/thermal_sensor.lef``, ``thermal_sensor_ss.lib``, ``thermal_sensor_tt.lib``,
       ``thermal_sensor_ff.lib``, ``thermal_sensor.sv``, ``thermal_sensor_pkg.sv``
   * - top-level GDS with four slice instances
     - ``gds-top``, copied by ``handoff-top``
     - ``build/flow/gsr_top/6_final.gds``, ``build/handoff/gsr_top/gsr_top.gds``
   * - flat timing with extracted parasitics across both levels
     - ``flat-timing``
     - ``build/flat/summary.txt`` and the reports of each mode and corner in ``build/flat/func_ss`` and its
       neighbours, from the netlists and SPEF in ``build/flat/6_final``

Views
-----

Both levels are built through clock tree synthesis, routing and fill to GDS (``make route-slice``, ``make gds-slice``,
``make route-top``, ``make gds-top``). The working views of each stage stay in ``build/flow``.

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
   * - abstract and Liberty that the top is built with
     - ``make views-slice``, from the routed slice, with M1 to M6 closed over the body and the M6 bands included
     - none

Hand-off views
--------------

``make handoff`` gathers what chip integration takes into one folder a level, ``build/handoff/gsr_slice`` and
``build/handoff/gsr_top``, and the sensor's views into ``build/handoff/thermal_sensor``. Every view is written from
the routed database of its level (``6_final``). Each folder holds a ``MANIFEST`` that lists every file with its SHA-256
checksum, the make target that wrote it and the file it was taken from, and the manifest fails when the folder holds a
file that it does not list. The manifest's second line names the commit of the checkout that ran ``make handoff`` and
whether its working tree was clean (``# commit`` and the full hash, then ``clean`` or ``with uncommitted changes``).
Every text view begins with a comment line that says it was generated (or copied) and by which target. The GDS has no
comment line, so its manifest entry alone names its target. A view whose inputs have not changed is not written again.
No file of ``build/`` is committed.

The hand-off takes the routed databases and GDS of both levels, and the slice views that the top was built with, as
they stand in ``build/flow``. It hashes them but never builds them, and it stops when one is missing, so the layouts
are built first (``make gds-slice gds-top``, or ``make signoff``). Every layout stage hashes the constraints among its
inputs, and without this rule any later edit of the constraints would rebuild the signed-off top from synthesis before
its views were written. The layouts therefore need not come from the manifest's commit. The GDS checksums in the
manifest identify them, and the run record of a release names the commit that built them (release 1.3, commit
2d18dd4). The netlists and SPEF come from the extraction that flat timing uses, which ``make handoff`` runs again only
when a routed database has changed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - view
     - ``gsr_slice``
     - ``gsr_top``
     - target
   * - GDS
     - ``gsr_slice.gds``, the routed DEF streamed with the cell layouts, the SRAMs as empty cells of their LEF names
     - ``gsr_top.gds``, the same with the slice's GDS under its four instances, and the kit's memories and the sensor
       as empty cells
     - ``gds-slice``, ``gds-top``
   * - abstract
     - ``gsr_slice.lef``, the abstract that the top is built with, its M6 bands opened
     - ``gsr_top.lef``
     - ``handoff-slice``, ``views-top``
   * - Liberty
     - ``gsr_slice_ss.lib``, ``gsr_slice_tt.lib``, ``gsr_slice_ff.lib``
     - ``gsr_top_ss.lib``, ``gsr_top_tt.lib``, ``gsr_top_ff.lib``
     - ``views-slice``, ``views-top``
   * - netlist
     - ``gsr_slice.v``
     - ``gsr_top.v``, with the slices as instances of ``gsr_slice``
     - ``parasitics-slice``, ``parasitics-top``
   * - SPEF
     - ``gsr_slice.spef``
     - ``gsr_top.spef``, the top's own nets
     - ``parasitics-slice``, ``parasitics-top``
   * - SDC
     - ``gsr_slice_func.sdc``, ``gsr_slice_shift.sdc``
     - ``gsr_top_func.sdc``, ``gsr_top_shift.sdc``
     - ``handoff-slice``, ``handoff-top``

Abstracts
~~~~~~~~~

Both abstracts are ``CLASS BLOCK`` macros with the outline of their die, 206.28 x 112.32 um for ``gsr_slice`` and
431.244 x 317.25 um for ``gsr_top``. Every layer that the level draws on is closed over its body, except within 1 um of
its edges, where the level's own shapes stay so that a router can reach the pins. The signal pins are the routed pins.
The slice's supply pins are its M6 straps, 12 for ``VDD`` and 12 for ``VSS``. The top's supply pins are its M9 bump
straps for ``VDD`` and ``VSS``, with the pieces of their rails and straps that reach the edge margin, and two M9 straps
over the sensor for ``VDD_TS``. The 2,117 pins of the four interfaces lie on the edges that the specification gives:
``emit0_`` to ``emit3_`` on the north edge in slice order, ``rast_`` on the east edge, ``axi_`` on the south edge, and
``cmd_`` and ``sts_`` on the west edge. The other pins are placed as Outline and pins gives.

Each slice keeps 10 bands of 64 M6 tracks, with a guard track on either side, free across its whole width (Metal
layers). The abstract that the top is built with closes them, because the top itself may not route below M7 over a
slice. The hand-off copy of the slice abstract opens them again: ``make handoff-slice`` takes the slice's M6
obstructions from its routed database and cuts them out of the M6 obstruction of that abstract. ``gsr_top.lef`` is
written by the same procedure of the layout tool with the same 1 um margin, and the 40 bands of the four slices are cut
out of its M6 obstruction, each following its slice's position and orientation. The rest of M6 stays closed.

The top keeps its M5 and M6 grid straps and its M6 routing out of the 10 um channel between the slices of a row and
the 4.3 um edge strips beyond them. The only M6 there are the pieces that join the slices' own M6 supply straps across
the channel, at the straps' heights, which lie between the bands; the two slices of a row hold their bands at the same
heights. ``gsr_top.lef`` still opens the bands over the slice bodies only, so the abstract does not yet show a chip bus
the way through the channel and the edge strips. M7 over the whole top is the top's own.

Timing views
~~~~~~~~~~~~

Each Liberty view holds one cell at one corner (library ``gsr_slice_ss``, ``gsr_top_ff`` and so on) and is written in a
session of its own, because with several corners loaded the fast view takes the slow clock-to-output. The session
reads the routed database, the extracted parasitics and the constraints of mode ``func`` without ``set_driving_cell``,
which the model would otherwise count into every arc, and it propagates the clock, so that the port delays count from
the mean clock arrival at the port registers as at sign-off. The slice is extracted in its own session. The top reads
the SPEF that is handed off beside it, and its slices at the same corner's view, so the top's model takes the slices'
ports as their own views give them. Each view carries the level's insertion delay as the clock tree path of ``clk``
(for ``gsr_top`` at the smallest input slew, 414 ps at SS, 317 ps at TT and 269 ps at FF to the latest register).
Paths through the SRAMs use the kit's typical views at every corner, so their arcs are estimates.

The setup and hold arcs of an input count from the clock edge at ``clk`` and hold the derate of the paths inside the
block, but not the clock uncertainty, which the chip applies to its own clock. The clock-to-output arcs hold delays
without derate, because a chip's timer derates them as it derates the delay of any cell. Their latest times stand in a
``rising_edge`` group of their own and the earliest in one with an ``sdf_cond``. The capacitance of an output pin is the
wire of its port net inside the block (2.17 fF on ``rast_valid``), and its tables are indexed by that capacitance plus
the chip's load, which is the sum that a timer forms. The 26 AXI outputs that the design ties to constants (the low six
bits of ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_awsize``, ``axi_awburst`` and the top two
bits of ``axi_arid``) have no arc, and neither have ``scan_en`` and ``test_mode``, which the constraints hold constant.

The views model mode ``func`` only. Mode ``shift`` has no timing view and is timed on the netlist and SPEF with
``gsr_top_shift.sdc``. The model leaves out exceptions with ``-to`` or ``-through``, which in ``gsr_top`` are only the
bound from ``ts_clk`` to ``clk`` inside the block and touch no port.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist and SPEF of each level are those that flat timing uses, written together from the routed database
(``flow/flat_extract.tcl``) without tap, filler and decap cells. The top's extraction keeps the nets of its remaining
router shorts as drawn (sign-off misses). ``gsr_top.spef`` holds the top's own nets, and each slice instance takes
``gsr_slice.spef`` under its instance path. The SDC files are the committed constraints of each mode with the final
port budgets. They source the sign-off command's helper (``/opt/signoff/sdc.tcl``), which gives each port delay from
the mean clock arrival at the port registers, so a chip flow without that helper must replace ``[at_mean_arrival
clk]`` with ``-clock clk`` and the block's latency.

Thermal sensor
~~~~~~~~~~~~~~

``make handoff-sensor`` copies the sensor's abstract, its Liberty at SS, TT and FF and its behavioural model
(``thermal_sensor.sv`` with the package ``thermal_sensor_pkg.sv``) into ``build/handoff/thermal_sensor``. They are
written by the project from the sensor statement (LUARCA-GSR requirements, Hard IP), and each copy says so in its first
line. No characterization or layout data stands behind them, so every figure is an estimate (Sensor views and macro
models). ``gsr_top.gds`` holds the sensor as an empty cell of its LEF name, so the analog team's layout must be merged
in by the chip.

Liberty check
~~~~~~~~~~~~~

``make check-top-liberty``, which ``make handoff`` runs, holds each corner's ``gsr_top`` view to a timing session of the
routed top at that corner (``flow/liberty_session.tcl``). The session reads the database, SPEF and slice views of the
view's session, and then the whole constraints of mode ``func``, with ``set_driving_cell`` (``BUFx4_ASAP7_75t_R``) and
``set_load`` (10 fF). It reads the parasitics before the constraints, as sign-off does, because the constraints take
the port reference register from the clock arrivals at read time. It reads them once more after the constraints,
because a load set after the parasitics is timed wrongly until they are read again. For each port and edge it takes the
worst path and forms the figure that the model's arc stands for.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - arcs and ports
     - figure of the session
     - value of the model
   * - setup and hold, inputs ``emit0_valid``, ``emit3_data[255]``, ``axi_rdata[0]``, ``cmd_valid``
     - the latest (setup) or earliest (hold) arrival at the port that meets the check, against the arrival at the
       ``clk`` port in the capture clock path, without the clock uncertainty
     - ``rise_constraint`` or ``fall_constraint`` of the ``setup_rising`` or ``hold_rising`` group, at the slews of the
       ``clk`` port and of the port
   * - clock to output, latest and earliest, outputs ``rast_valid``, ``rast_data[0]``, ``axi_awvalid``
     - the arrival at the port less the arrival at the ``clk`` port in the launch clock path
     - ``cell_rise`` or ``cell_fall`` of the ``rising_edge`` group, at the slew of the ``clk`` port and a load of 10 fF
       plus the pin's capacitance, times the constraints' derate (1.05 latest, 0.95 earliest)

``flow/liberty_check.py`` reads the three Liberty files of ``build/handoff/gsr_top``, interpolates each table linearly
between its index points (beyond them along the outer pair, as a timer does) and writes one line per arc to
``build/handoff/work/liberty/liberty_check.log``: port, corner, arc, model value, session value, difference and
verdict. It fails on a difference above the tolerance, on a Liberty library whose name does not end in the session's
corner, and on a port, arc, table or figure that it can't find or read.

The tolerance is 3 ps plus 0.5% of the session's figure. It has to pass what a boundary model can't hold and fail on a
wrong view. On the release 1.2 layouts the model and the session differ by at most 2.74 ps, on the falling edge of
``axi_rdata[0]`` at SS, where the model's setup is 2.74 ps larger and its hold 2.74 ps smaller than the session's. The
differences do not grow with the size of the arc, which points to the ports rather than to the tables: a model pin is a
lumped capacitance that the view's session drives from an ideal source, while the check's session drives the extracted
port nets, that of ``clk`` included, from the driving cell. The 3 ps cover this. The 0.5% allows for the interpolation
between the index points, whose error grows with the arc, and comes to 3.8 ps on the 770 ps clock-to-output of
``rast_valid`` at SS.

What a wrong view shows lies above the tolerance: a clock uncertainty left in the arcs (10 or 30 ps), the derate left
in or out of the clock-to-output arcs (16 to 37 ps), a view of the neighbouring corner (at least 7 ps on all arcs but
one, besides its library name), or a table scaled by 2% (14.65 ps on ``rast_valid`` at SS, ``make
check-top-liberty-damaged``). Note that the model's hold at the input ports is up to 2.74 ps smaller than the
session's, so a chip that times hold on the model alone is optimistic there by as much.

The model's value less the session's, over the 84 arcs of the release 1.2 layouts:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock to output, latest
     - clock to output, earliest
   * - SS
     - -0.66 to +2.74 ps
     - -2.74 to +0.32 ps
     - -0.87 to -0.15 ps
     - -1.72 to -1.30 ps
   * - TT
     - -0.98 to +2.52 ps
     - -2.54 to +0.59 ps
     - -0.88 to -0.51 ps
     - -1.47 to -1.12 ps
   * - FF
     - -0.70 to +1.44 ps
     - -1.61 to +0.33 ps
     - -1.23 to -0.94 ps
     - -1.63 to -1.35 ps

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result of ``make handoff`` on the release 1.2 layouts
   * - ``make check-slice-handoff-abstract``: ``gsr_slice.lef`` against ``gsr_slice.gds``
     - outline, 628 pin shapes and 607 labels equal, and all 1,474,971 metal shapes of the GDS under an
       obstruction or a pin, so the bands are free, 0 faults
   * - ``make check-top-abstract``: ``gsr_top.lef`` against ``gsr_top.gds``, slices included
     - outline, 3,737 pin shapes and 2,156 labels equal, all 15,197,262 metal shapes under an obstruction or a pin,
       and the pin edges and emit order above, 0 faults
   * - ``make check-top-abstract-damaged``: the same check on three damaged copies of ``gsr_top.lef``, kept under
       ``build/handoff/work``
     - each fails: ``rast_valid`` moved 2 um along the east edge (its pin shape and label), an outline 1 um wider (the
       outline, and no ``rast_`` pin on the east edge alone), and the M6 obstructions removed (110,369 M6 shapes
       uncovered)
   * - ``make check-top-liberty``: the top's Liberty views against timing sessions of the routed top
     - 84 arcs at SS, TT and FF, at most 2.74 ps apart, 0 faults
   * - ``make check-top-liberty-damaged``: the same check with the latest clock-to-output table of ``rast_valid`` at
       SS scaled by 1.02
     - fails on that arc, 14.65 ps against 6.84 ps allowed
   * - views read back by hand: every LEF with the kit's technology LEF, every Liberty file, and each level's netlist
       with its SPEF, in the timer
     - all read; the pins of each abstract and of its Liberty views are the same (605 for ``gsr_slice``, 2,145 for
       ``gsr_top``, 24 for the sensor); 45 drivers of the slice and 68 of the top have no parasitics, each an output
       that drives nothing

The table gives the results on release 1.2's layouts, where the checks were written. On the release 1.3 layouts
``make handoff`` passed again (run record "Release 1.3"): the slice abstract as above, the top's with 15,173,655
metal shapes, and the Liberty check with 84 arcs at most 2.75 ps apart (setup of ``axi_rdata[0]`` at SS), 0 faults.
The damaged copies and the readback by hand were not run again on them.

``make check-slice-abstract`` still holds the abstract that the top is built with to the slice's GDS (outline, pin
shapes and labels). Not checked: the slice's Liberty views against a timing session, the top's views against flat
timing of both netlists and SPEF files, a trial placement and route of ``gsr_top`` in a chip from its abstract, and the
GDS against the abstract by LVS. Sign-off times SS and FF only, so the TT views are held by the Liberty check alone.

Outline and pins
----------------

The outline is 431.244 x 317.250 um. All signal pins are on the die edges, on
M7 at the north and south edges and on M6 at the east and west edges.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position in the closure layout (run record "Closure layouts"), um
   * - ``emit0_``, ``emit1_``, ``emit2_``, ``emit3_``
     - north
     - in slice order from 61.7 to 99.1, 99.2 to 135.1, 296.1 to 332.0 and 332.2 to 369.6, each in the order of its
       slice's emit pins, so ``emit0_data`` and ``emit1_data`` rise in bit order from west to east and ``emit2_data``
       and ``emit3_data`` from east to west, with the control bits after bit 255
   * - ``rast_``
     - east
     - 142.1 to 180.6, centred on the spine
   * - ``axi_aw``, ``axi_w``, ``axi_b``
     - south
     - 61.8 to 135.1, over the south-west slice
   * - ``axi_ar``, ``axi_r``
     - south
     - 296.2 to 369.5, over the south-east slice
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
command link. A ``SLICE_LIMIT`` word is taken once its slice has taken its previous message, and the slice holds the
setting until every invocation dispatched to it before the word has ended. Until then the slice takes no further
message, so the next ``ORDER`` or ``SLICE_LIMIT`` word for that slice waits in the command decoder and the one after
it waits at the port. A spill region word waits at the port until the subsystem is idle. While a word waits at the
port, ``cmd_ready`` is low, and every later word waits behind it. The front end must therefore dispatch invocations
without waiting on ``cmd_ready``. In particular, an invocation whose ``ORDER`` word is already sent, or lies behind the
waiting word, is dispatched and run to its end regardless of the command link. For example, after an ``ORDER`` of two
invocations, a ``SLICE_LIMIT`` and an ``ORDER`` for the same slice, a further ``ORDER`` for that slice waits at the
port until the second of the two invocations has ended. A front end that holds that invocation until the link takes
the further word deadlocks.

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
pin. The slice abstract that the top uses closes M1 to M6, bands included. The hand-off abstracts open the bands again
(Hand-off views).

Power
-----

The block has three supply nets. ``VDD`` and ``VSS`` feed the core. ``VDD_TS`` feeds the thermal sensor alone, and its
reference drifts with that supply. Bumps stand on a 50 um pitch for each rail, with ``VSS`` columns midway between
``VDD`` columns and half a pitch apart in y. A core bump is 14.4 um wide and stands on four 1.6 um M9 straps of its
net, 4 um apart. One ``VDD_TS`` bump and one ``VSS`` bump stand over the sensor, which sits at the die centre. The
``VDD_TS`` bump is 7.2 um wide on two straps over the sensor's west half, and the ``VSS`` column runs 8.4 um east of
the sensor's centre, so that its straps keep 3.2 um from the ``VDD_TS`` straps. The ``VDD_TS`` straps reach no
further than the sensor. The top's floorplan (``make floorplan-top``) places 48 ``VDD``, 56 ``VSS`` and 1 ``VDD_TS``
bumps and writes five source points on each strap under every bump (960, 1,120 and 10 points).
``signoff/gsr_top_power.toml`` holds these points, and ``make check-power-top`` fails when they differ from the grid.

The floorplan also writes the bump table, ``build/flow/gsr_top/reports/bumps.txt``, with each bump's net, centre and
pad width. Its least gap between pads is 2.0 um, between the ``VDD_TS`` bump at (211.384, 158.760) and the ``VSS`` bump
at (224.184, 158.760), whose centres stand 12.8 um apart. This is the least pad spacing of the kit's LEF, and the chip's
bump rules must allow it (design review F5). Every other pair keeps at least 14.2 um between pads, and two core bumps
at least 14.9 um.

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
place-slice``, ``make place-top``) give 830 flops in each slice's chain 0 and 829 in its chain 1, and 3,811, 3,812,
3,812 and 3,812 in the top's chains 8 to 11. The routed slice netlist holds the same 1,659 scan flops. Every flop's
scan output is its inverting ``QN``, so the chains of odd length (each slice's chain 1 and the top's chain 8)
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
