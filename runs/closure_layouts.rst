Closure layouts
===============

The second layout of the top (runs record "Second layout of the top") left 149 router violations, 143 of them M7
shorts where the emit and AXI buses passed the slices' pin edges beside the slice pins' connections, setup of
-80.7 ps at SS on the combiner's SRAM writes, and flat timing that used up to 400 ps more than the slice budgets. This
record gives the layouts that followed, with the cause found in each and the change it led to. Every top run is
``make gds-top`` from the floorplan on; trials ran in build folders of their own with the same scripts.

Track plan and SRAM positions
-----------------------------

The port wires over a slice have only M7, and in the second layout the emit and AXI ports stood above the slice pins
of the edge they cross. Where a port wire and a slice pin's connection both turn into the spine, they need the same
M7 tracks. The slice pins were therefore given a stretch without pins between the emit pins and the clock, and the
top's emit ports (north) and AXI ports (south) cross the slices there only, spread evenly over the M7 tracks that no
supply strap covers. The merger's pins moved to the end of the pin edge nearest the spine centre, beside the output
bus, and the SRAMs moved beyond the output buses (specification, "Floorplan").

.. list-table::
   :header-rows: 1

   * - trial
     - router violations, first iterations
     - cause read from the router's report and global routing
   * - slice pins four tracks apart, 46 um without pins, combiner beside the west buses
     - 50,646, 58,736, 44,679 ... 24,187 after 8 iterations, stopped
     - 522 emit ports of a column on 522 of its 615 free tracks, every track taken where they turn into the spine
   * - slice pins three tracks apart, 82 um without pins, combiner beside the west buses, order queue at the west end
     - 44,872, 47,440, stopped
     - 9,465 of the first iteration's 15,000 markers at x 110 to 160 um, in the strips above and below the
       combiner's east SRAM, which blocked M1 to M4 across the middle of the west half and held 916 repair buffers
       and about 900 hold buffers
   * - combiner at the west end, order queue between it and the west buses
     - 29,408, 12,939, 2,082, 539, 207, 47, 35, 12 (M7 spacing to supply straps)
     - routes; its slice dropped 5.7% at the ends of the pin edge (below)

Static drop of the slice
------------------------

With the pins three tracks apart the slice's sign-off failed ``ir``: 5.72% on ``VDD`` at (1.593, 112.05) um and 3.28%
on ``VSS`` at (204.417, 112.32) um, against 0.5%, where the layout before dropped 0.40%. The slice's M5 supply straps
stand every 1.08 um, VDD and VSS in turn, and a strap that covers every M5 track of a pin ends below the pin row, so
that it no longer feeds the top two rails; 110 straps were cut, and at the ends of the pin edge the rails had no strap
for tens of microns. Keeping every strap clear of the pins cut none but left only 64 um for the crossing ports. With one
strap of each net in every four kept clear, 0 straps are cut in the pin rows that matter, the stretch is 74 um, and the
slice's drop is 0.40% again (``signoff run signoff/gsr_slice.toml --only ir``, then the full run below).

Placement density and the slice budgets at the top
--------------------------------------------------

The top built with the budget views of the slice (the slice pins at their budgets) and the pins above routed worse
than the trial before it: the router's first pass found 46,904 violations, then 54,026 and 71,517, and a run stopped
at 10,034 after its first call. The markers of its first pass lay at x 40 to 140 um, 47,656 in all, 12,338 on M2 and
10,703 on M4, in the strips above and below the combiner's SRAMs and round the order queue, which the placer had
filled at its target density of 0.65. Three trials from the same placement inputs, each to global routing and one
pass of detailed routing:

.. list-table::
   :header-rows: 1

   * - trial
     - global routing
     - detailed routing, first two passes
   * - target density 0.55
     - 7% of the die above 100%, at most 149%, no gcell edge short
     - 16,652, 6,957
   * - slice timing views of the slice itself in place of the budget views
     - 10% of the die above 100%, 61 gcell edges short
     - not run
   * - order queue at the east end
     - 6% above 100%, at most 147%
     - 35,537, 34,970

The budget views were therefore kept, and the top is placed at 0.55.

The closure layout of the top
-----------------------------

At 0.55 the top routed to 167 violations after the first call and 145 after the second (commit 29b6a0e,
``make gds-top``), against 162 in the second layout of the top. Of the 145, 43 are M7 shorts at the north slices' pin
edge, 16 M6 shorts in the spine at x 40 to 80 um and about 50 M4 spacing and end-of-line markers at x 120 to 160 um;
no M7 short remains where a through-bus passes a slice pin. Extracted, the routed top missed setup by 117.3 ps at SS
on the combiner's SRAM write data (a weak OA332 gate driving 28 fF to the SRAM pins, 193 ps), and by up to 99 ps on
the emit inputs, whose 48 fF port wires reach their registers with a slew of 207 ps through hold delay cells that the
routed wires made unnecessary (134 ps of hold slack at FF after routing).

The ECO stage repaired on the extracted top and touched 3,185 nets: setup went to -71.5 ps (20 endpoints, all but one
on the combiner's SRAM write data) and the router left 1,073 violations, since the new cells went into the crowded
strips round the combiner's SRAMs and the router stopped after a minute, its count no longer falling. The same flow
with the slices' M6 straps joined across the channel (commit 0cdab99) routed identically up to the ECO, whose router
then left 834 violations; that layout went to sign-off (below). Two changes tried after it did not help and were taken back: port buffers placed where each north
or south port's wire enters the spine left the routed setup at -117.2 ps, and a second routing call in the ECO took
its violations from 2,108 to 1,477 only.

Sign-off of the slice
---------------------

``signoff run signoff/gsr_slice.toml -j 8 --record`` on the slice of commit 29b6a0e (the layout that the top below is
built on): SIGNOFF PASS, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - second layout of the top's slice
     - closure slice
   * - setup, ``func`` at SS / TT / FF (ps)
     - +61.1 / +257.2 / +363.9
     - +49.9 / +108.2 / +135.6
   * - hold, ``func`` at SS / TT / FF (ps)
     - +37.8 / +22.6 / +8.2
     - +32.4 / +22.6 / +12.9
   * - port skew at SS (limit 50 ps)
     - 30.4 ps
     - 27.9 ps
   * - static drop, ``VDD`` / ``VSS`` (limit 0.5%)
     - 0.40% / 0.40%
     - 0.38% / 0.40%
   * - power on the workload, TT
     - 61.25 mW
     - 61.39 mW

The slice's setup at TT and FF is lower because the new budgets give the slice a smaller share of each port path
(reference "Slice timing budgets"); the binding figure at SS is the path from ``scan_in[0]`` to an output register's
scan input.

Power and static drop of the top
--------------------------------

The top's sign-off counts each slice instance with the power of the slice's own sign-off run ("each gsr_slice counts
with the 61.39 mW of its own run"), and only when ``levels`` finds that run on the same GDS. In the second layout of
the top ``levels`` found none, because the slice's GDS had been streamed again, so the four slices counted nothing:
its 63.97 mW were the top's cells and macros alone, and its static drop of 2.16% on ``VDD`` was computed without the
slices' current. With the slice run in place, the analysis of the closure layout assigns:

.. list-table::
   :header-rows: 1

   * - instances
     - power (mW), from the sign-off's IR script of ``VDD``
   * - ``u_slice0`` to ``u_slice3``, each
     - 61.391
   * - combiner SRAMs (``u_combiner.u_combiner_ram0``, ``ram1``)
     - 7.841, 7.840
   * - readback SRAMs (``u_readback.u_readback_ram_low``, ``high``)
     - 7.826, 7.828
   * - order queue register files (``u_order.g_bank[0]``, ``[1]``)
     - 8.512, 8.512
   * - all 90,555 instances
     - 310.49

With that current the top drops 2.83% on ``VDD`` at the centre of ``u_slice2`` (323.772, 258.647) um, where the
analysis feeds the slice's current into its M6 supply straps, against the top's 2.5%; with the slice's own 0.38% the
rail comes to 3.21%, against 3% for the two levels together. ``VSS`` and the sensor's ``VDD_TS`` pass. Joining the
slices' M6 straps across the channel left the figure at 2.8284% to the fourth digit, so the drop lies in the top's M7
and M8 straps between the bumps and the slice centres. The grid has not been changed for it yet.

Sign-off of the top
-------------------

``signoff run signoff/gsr_top.toml -j 5 --record`` on the top of commit 0cdab99 (the slice of 29b6a0e, whose run above
``levels`` reads), after a first run on the layout before the grid's channel pieces (commit 29b6a0e) that was stopped
once its ``ir`` had failed at the same 2.8284%.

.. list-table::
   :header-rows: 1

   * - check
     - second layout of the top
     - closure layout
   * - slack, setup at SS in ``func``
     - -80.7 ps, 34 endpoints
     - -82.8 ps, 343 endpoints (2.45 ns in all), the combiner's SRAM write data
   * - slack, hold and removal
     - removal -1.8 ps at FF in ``shift`` (``rst_n``)
     - met at every corner in both modes
   * - electrical
     - 1 pin over the slew limit (0.3221 ns)
     - 89 pins over, the worst 0.368 ns on scan enables
   * - lvs
     - 148 shorts
     - 196 shorts, 3 opens
   * - routing
     - 149 violations
     - 39 of 42 rule groups fail, 3 open nets
   * - parasitics
     - passed
     - failed: the 3 open nets have no parasitics
   * - ir
     - 2.16% (without the slices' current)
     - 2.83% ``VDD`` (with the slices' current)
   * - sdc
     - passed
     - failed: the derate of 1.0 on the slice's view, taken out of the constraints after the run
   * - drc
     - 1 marker (V6 spacing)
     - 149 markers in 9 rules, most at x 115 to 150 um round the order queue's register files
   * - levels, power, bench, mutants, crossings, equiv, clocks, gatesim
     - levels failed, the rest passed
     - all passed

Excerpts of the report:

::

    OPEN  slack        44 of 45 items passed
            fail setup/func/SS: -0.08275 ns (at least 0), u_combiner.lead[2]$_SDFF_PP0_/QN to
            u_combiner.u_combiner_ram1.u_macro/wd_in[234]; 343 of 33078 endpoints miss, by 2.449 ns in all
    FAIL  ir           2 of 3 items passed
            fail drop/VDD: 2.8284 % (at most 2.5), 19.8 mV at u_slice2 (323.772, 258.647)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 3 of 94631 loaded nets have no or partial parasitics (unrouted or open?): net20804, net39651, net962
    OPEN  lvs          5 of 7 items passed
            fail shorts: 196 shorts
            fail opens: 3 of 94701 nets open
    FAIL  sdc          18 of 20 items passed
            fail derate/func: gsr_slice -early, gsr_slice -late: under 5%
    PASS  power        3 of 3 items passed
            note: each gsr_slice counts with the 61.39 mW of its own run
    OPEN  drc          3 of 12 items passed
    SIGNOFF FAIL gsr_top (not signed off): 21 passed; failed: ir, parasitics, sdc; open: routing, drc, lvs, slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 94 minutes at ``-j 5``, 5,638 s of it until DRC ended. The power figure that the run records for the top is
310.99 mW on the workload at TT, the four slices' 245.6 mW included.

Own checks and simulations
--------------------------

On the closure layouts, before the top's sign-off report existed: ``make own-checks`` passed 16 of 18. The top's pin
check failed on all four slices because it still held the output bus, not the merger's pins, nearest the spine
centre; the check follows the floorplan since and passes on this layout. ``ir_shares`` did not run, having no report
of the top's run; with the figures above the ``VDD`` shares come to 0.38% + 2.83% = 3.21% against 3%. The other
checks pass: the sensor's pins drop 0.224% (1%), its pin timing has +577.5 ps setup and +101.2 ps hold at SS and
+702.5 / +20.9 ps at FF, each copy's port registers lie at most 28.5 ps from the copy's mean arrival at SS (50 ps),
12 scan chains hold 21,845 flops, and the latency is 6 cycles. ``make scan-sim-top reset-x-sim-top`` passed: a shift
through all 12 chains, and no control output unknown after a reset of 8 cycles in either test mode.

After the top's sign-off run, ``make own-checks`` passed 17 of 18, the top's pin check included; ``ir_shares`` missed
with ``VDD`` at 0.384% + 2.828% = 3.213% and ``VSS`` at 0.399% + 2.280% = 2.680%, against 0.5% + 2.5% = 3%.
