Placement of both levels at commit 8ca5458
==========================================

Both levels were placed again after the readback lookahead change and the raised output bus budget of the slice,
with ``make place-slice check-slice eq-slice place-top check-top route-trial-top images`` on four threads (2 min,
the slice's synthesis reused). SS corner, 5% derates (10% on the typical-only SRAM views), 30 ps setup and 10 ps
hold uncertainty, ideal clocks; the top uses the slice's placed SS timing model, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - placed standard cells
     - WNS
     - TNS
     - worst hold
   * - ``gsr_slice``
     - 7,173
     - 8,722 (RVT 7,724, LVT 998, SLVT 0)
     - +18.5 ps
     - 0
     - -7.7 ps (before the clock tree)
   * - ``gsr_top``
     - 44,464
     - 55,156 (RVT 47,354, LVT 7,802, SLVT 0)
     - +47.6 ps
     - 0
     - +1.6 ps

The slice's placed netlist was proved equal to its RTL. Both placed-design checks passed::

  outline 206.280 x 112.320 um, aspect 1.84, utilization 54.9%
  pins: 604 signal pins along M6 at y 112.272, pitch 0.256 um
  scan: 1658 scan flops, chains of 829 and 829
  placed design meets the floorplan and scan targets

  die 431.244 x 317.250 um, spine 83.97 um, channel 10.000 um
  scan: 15201 scan flops, chains of 3800 3800 3800 3801
  placed top meets the floorplan and scan targets

The trial global route of the top ends with one gcell edge one track short, and its timing estimate gives a WNS of
+23.2 ps. Detailed routing was not run. The slice's slack is 2 ps below the placement before the output bus budget
was raised, since its output registers now have 150 ps less outside time.
