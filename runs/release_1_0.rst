Release 1.0
===========

Release 1.0 is commit ec9cf6a. The release run is ``make signoff SIGNOFF_JOBS=12`` on a clean clone of that commit
with ``build/`` empty (a link to an empty folder), at the default 4 layout threads. It started at 08:19 and ended at
10:03 UTC (104 minutes) with exit status 0 ("every sign-off run, own check and simulation passed"). Both levels were
built from RTL to GDS in the run, and both sign-off runs wrote their figures to ``runs/signoff.csv``, which the
commit after the release holds.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/gsr_slice.toml --record``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/gsr_top.toml --record``
     - SIGNOFF OPEN, 28 checks passed, ``slack`` open (the pending row); not signed off
   * - ``make own-checks``
     - 18 of 18 checks pass
   * - ``make flat-timing``
     - ran; every slice budget met in every copy, misses inside the top listed below
   * - ``make scan-sim``
     - SCAN PASS on both levels (top: 21,845 flops in 12 chains)
   * - ``make reset-x-sim``, ``make bench-four-state``
     - RESET PASS (slice, top with ``test_mode`` 0 and 1), bench passes

Figures of the top from its run: setup -10.9 ps at SS in ``func`` (4 of 33,078 endpoints, ``emit3_data[168]`` to
its main register), removal -0.8 ps at FF in ``shift`` (``rst_n`` to one port enable), hold met; router and sign-off
routing clean, LVS, parasitics, electrical and DRC pass; static drop 2.33% on ``VDD``, 1.93% on ``VSS`` and 0.07% on
``VDD_TS`` with each slice at 61.39 mW; power 311.05 mW; cell area 11,473 um2; wire length 1.351 m. The slice's
figures equal those of its closure run (setup +49.9 ps, hold +12.9 ps, power 61.39 mW).

Own checks (``build/checks/summary.txt``): sensor IR 0.122% (1%), sensor pin timing met at SS and FF, SLVT 0% on both
levels, slice start utilization 53.4% and outline 1.837:1, channels 10 um, 41.3% of the slice's M6 tracks free, no
top shape below M7 over the slices, port edges without fault on both levels, sensor centred with an empty halo and
no M1 to M4 signal over it, IR shares 0.384 + 2.334 = 2.718% on ``VDD`` and 0.399 + 1.931 = 2.331% on ``VSS``
(3%), port clock arrival within 28.5 ps of each copy's mean, 12 scan chains with every scan flop, latency 6 cycles.

Flat timing (``build/flat/summary.txt``): ``func`` SS WNS -16.5 ps on 11 endpoints, FF hold -1.8 ps on 4;
``shift`` FF hold -7.7 ps on 6, SS met. Every port group of every slice copy meets its setup and hold budget (least
margins +7.9 ps setup on ``scan_`` out, +47.0 ps hold), and hold inside each slice is met flat.

Not run in the release: ``make handoff`` (views of the released layouts), the protocol models.
