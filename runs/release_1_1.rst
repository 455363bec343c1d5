Release 1.1
===========

Release 1.1 is commit 11a1576. It changes only the top's last two ECO stages (``6_setup`` and ``6_final``); the RTL,
the slice, the floorplans and the first ECO stage (``6_eco``) are those of release 1.0, and so are their results.

The causes of the last misses
-----------------------------

Release 1.0 left three misses at the top's sign-off: setup -10.9 ps at SS on ``emit3_data[168]`` into its main
register (and -3.5 ps on ``emit3_data[237]``), setup -6.8 ps on the combiner's SRAM write data (``wd_in[4]`` of
``u_combiner_ram0``), and removal -0.8 ps at FF in ``shift`` on ``rst_n`` into the enable of port 7. Flat timing missed
setup by 16.5 ps on the same SRAM writes and hold by 7.7 ps on the same port enable.

To judge each change before a sign-off run, an exploratory timing session outside the repository read the routed DEF
and the cell views as sign-off's timing step does, extracted it with the same rules file and cut resistances, and
timed ``func`` at SS and FF and ``shift`` at FF with the project's constraints. On the release 1.0 layout it gave
sign-off's figures to the hundredth of a picosecond (-10.92, -0.76 and +2.00 ps), so its figures below stand for a
sign-off run that was not made; the sign-off run of the chosen layout is further down.

The paths gave three causes:

- SRAM write data: the combiner's last write mux stands about 100 um east of the SRAM pins, which face each other in
  the channel between the two SRAMs, and every cell on the path was already LVT, so the stage that only swapped
  threshold voltages could not mend it (-16.5 ps in the flow's extraction, which reads these paths 10 ps slower than
  sign-off and equal to flat timing).
- Emit inputs: the flow's one-corner session at SS took a port reference register clocked 23 ps earlier than the one
  sign-off takes, and put 10 ps less of the long port nets' delay (the emit ports cross the north slices, 117 um on M7)
  on the paths: ``emit3_data[168]`` met setup by 20.8 ps in the flow and missed by 10.9 ps at sign-off. The 20 ps of
  extra margin covered only part of that, and only at registers up to three cells behind a port, while the
  ``emit3_data[237]`` path has two buffers and a mux before its register. A session with the kit's cut resistances set
  on the database gave the same figures as one without, so the gap is not in the extraction of vias.
- Removal: the port enables take their clear straight from ``rst_n`` in ``shift``, and the stage that adds hold delay
  times only ``func``, where that path is not a hold check.

Trials
------

Each trial reran ``6_setup`` and ``6_final`` from the release 1.0 ``6_eco`` database (about a minute each); the
router ended each stage with 0 violations.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - exploratory sign-off timing
     - flat timing
   * - 1
     - ``6_setup`` sizes and buffers after the swaps and routes the changed nets (68); 35 ps more setup margin at the
       registers and clock gates up to three cells behind input ports; ``6_final`` takes the clear delays a size up
       and the ``rst_n`` buffers to RVT
     - setup -4.06 ps (``emit3_data[237]``, four cells from its port), hold +2.01 ps, removal +16.97 ps
     - setup -0.4 ps (one SRAM write), hold -1.6 ps (4 emit bits)
   * - 2
     - the margins at up to six cells, setup and hold alike
     - the repair stalled at -27.8 ps on an emit clock gate's enable in the flow, which sign-off had met by 6 ps,
       and left the SRAM writes at -15.3 ps; not timed further
     -
   * - 3
     - as 2, clock gates out of the setup margin, 5 ps in hand in the sizing
     - setup -33.99 ps (``emit0_data[254]``: the hold margin at six cells put delay cells on 2,400 emit paths),
       hold +1.93 ps
     - setup -22.4 ps, hold +3.4 ps
   * - 4 (release)
     - setup margin at up to six cells (registers only), hold margin at up to three
     - setup +1.48 ps, hold +1.93 ps, removal +19.00 ps
     - setup +2.3 ps, hold -1.3 ps (2 emit bits at FF)

In trial 4, ``6_setup`` resized 81 cells (67 up, 7 down, 7 threshold swaps) and routed 165 nets again; ``6_final``
added 1,033 delay cells, resized 11, and routed 2,081 nets again.

The release run
---------------

The release run is ``make signoff SIGNOFF_JOBS=12`` in the working build of commit 11a1576 at the default 4 layout
threads; the build held that commit's layouts, which trial 4 had made from the same files, so the run rebuilt
nothing. It started at 14:45 and ended at 15:58 UTC (73 minutes) with exit status 2: ``make signoff`` listed
"gsr_top sign-off" as failed. Both sign-off runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/gsr_slice.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/gsr_top.toml --record``
     - SIGNOFF FAIL, 28 checks passed, ``clocks`` failed; not signed off
   * - ``make own-checks``
     - 18 of 18 checks pass
   * - ``make flat-timing``
     - ran; every slice budget met in every copy; hold -1.3 ps at FF inside the top
   * - ``make scan-sim``
     - SCAN PASS on both levels (top: 21,845 flops in 12 chains)
   * - ``make reset-x-sim``, ``make bench-four-state``
     - RESET PASS (slice, top with ``test_mode`` 0 and 1), bench passes

Figures of the top from its run: setup +1.48 ps at SS in ``func`` and hold +1.93 ps at FF in both modes, as the
exploratory session had read them; removal and recovery met; ``slack`` 45 of 45 items. ``clocks`` failed on the
clock-pin slew at TT: 60.423 ps against 60 ps on 5 of 15,221 pins (``slew/func/TT`` and ``slew/shift/TT``), all on
the command decoder's leaf ``clknet_leaf_1__017895_``. That leaf's wiring differs from release 1.0's although none
of its pins moved: the router changes neighbouring nets while it routes the changed ones, and here it lengthened a
clock leaf in ``6_setup``. Its clock-pin slew in the flow's extraction is 60.58 ps at TT and 58.24 ps at FF. The row now stands on
the pending list; it was not listed when the run started, hence FAIL rather than OPEN.

Router and sign-off routing clean, LVS, parasitics, electrical, DRC (282 windows) and IR pass; static drop 2.33% on
``VDD``, 1.93% on ``VSS`` and 0.07% on ``VDD_TS`` with each slice at 61.39 mW; power 311.05 mW; cell area 11,478 um2;
wire length 1.348 m; 81,904 placed cells. The slice's figures equal release 1.0's (setup +49.9 ps, hold +12.9 ps).

Own checks (``build/checks/summary.txt``): as in release 1.0 but for the top's cell count; IR shares 0.384 + 2.334 =
2.718% on ``VDD`` and 0.399 + 1.931 = 2.331% on ``VSS`` (3%); sensor pins met at SS (setup 560.4 ps, hold 88.3 ps) and
FF (696.0 ps, 17.3 ps).

Flat timing (``build/flat/summary.txt``): ``func`` SS WNS +2.3 ps, ``shift`` SS met; FF hold -1.3 ps on 2 endpoints
in both modes (``emit0_data[252]`` into its skid register, ``emit0_data[4]`` into its main register, each four cells
behind its port). Every port group of every slice copy meets its setup and hold budget, and hold inside each slice is
met flat.

Not run in the release: ``make handoff``, the protocol models, and a run from a clean clone.
