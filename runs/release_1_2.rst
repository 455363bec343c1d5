Release 1.2
===========

Release 1.2 is commit 306c70e. It changes only the top's last ECO stage (``6_final``) against release 1.1; the RTL,
the slice, the floorplans and the earlier stages are those of release 1.1, and so are their results.

The last miss of release 1.1
----------------------------

Release 1.1's top sign-off failed one check: the clock-pin slew at TT was 60.423 ps against 60 ps on 5 pins of the
command decoder's clock leaf ``clknet_leaf_1__017895_``. None of that leaf's pins had moved, yet its wiring differed
from release 1.0's: the router of the SS stage (``6_setup``), routing the 165 nets whose pins had changed, had also
rerouted that leaf and lengthened it. A trial that kept registers, clock gates and clock buffers out of that stage's
repair changed nothing (the same 165 nets, the same leaf), and the stage's legalization moved no cell, so no register
of the leaf had moved or changed. In the flow's extraction the leaf read
60.58 ps at TT and 58.24 ps at FF.

``6_final`` now reads the clock-pin slew of every register at FF before its hold repair, and takes the driver of each
clock leaf that reaches 56 ps (60 ps at TT scaled by the 0.96 that the failed leaf showed between FF and TT, less
1.7 ps) to its next size; the hold repair then times the new arrival, and the leaf is routed again with the changed
nets. It found that one leaf. It also holds registers, clock gates and clock buffers in place while it legalizes
the new delay cells, so that no clock net needs routing again because a pin moved. The worst clock-pin slew at TT in
the flow's extraction fell to 57.65 ps, and the exploratory timing session of "Release 1.1" read setup +2.51 ps at
SS, hold +1.93 ps at FF and removal +18.84 ps.

The release run
---------------

The release run is ``make signoff SIGNOFF_JOBS=12`` in a working build of commit 306c70e at the default 4 layout
threads. That build was a copy of release 1.1's layouts in which the flow had rerun ``6_setup`` and ``6_final`` from
the commit's files, so the run rebuilt no layout; it ran the slice's equivalence check again, since the files' dates
were new. It started at 16:21 and ended at 17:26 UTC (65 minutes) with exit status 0 ("every sign-off run, own check
and simulation passed"). Both sign-off runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/gsr_slice.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/gsr_top.toml --record``
     - SIGNOFF PASS, 29 checks passed
   * - ``make own-checks``
     - 18 of 18 checks pass
   * - ``make flat-timing``
     - ran; every slice budget met in every copy; hold -1.2 ps at FF inside the top
   * - ``make scan-sim``
     - SCAN PASS on both levels (top: 21,845 flops in 12 chains)
   * - ``make reset-x-sim``, ``make bench-four-state``
     - RESET PASS (slice, top with ``test_mode`` 0 and 1), bench passes

Figures of the top from its run: setup +2.51 ps at SS in ``func``, +113.6 ps at TT; hold +1.93 ps at FF in both
modes, +12.7 ps at TT; removal and recovery met; clock-pin slew at most 55.7 ps at TT (limit 60); router and sign-off
routing clean, LVS, parasitics, electrical, DRC (282 windows) and IR pass; static drop 2.33% on ``VDD``, 1.93% on
``VSS`` and 0.07% on ``VDD_TS`` with each slice at 61.39 mW; power 311.05 mW; cell area 11,478 um2; wire length
1.348 m; 81,905 placed cells. The slice's figures equal release 1.0's (setup +49.9 ps, hold +12.9 ps).

Own checks (``build/checks/summary.txt``): 18 of 18 pass; IR shares 0.384 + 2.334 = 2.718% on ``VDD`` and 0.399 +
1.931 = 2.331% on ``VSS`` (3%); sensor pins met at SS (setup 560.4 ps, hold 88.3 ps) and FF (696.0 ps, 17.3 ps).

Flat timing (``build/flat/summary.txt``): ``func`` SS WNS +2.3 ps, ``shift`` SS met; FF hold -1.2 ps on 2 endpoints
in both modes, the ``emit0`` bits of release 1.1, each four cells behind its port. Every port group of every slice
copy meets its setup and hold budget, and hold inside each slice is met flat.

Not run in the release: ``make handoff``, the protocol models, and a run from a clean clone.
