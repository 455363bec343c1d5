Release layouts
===============

The closure layout of the top (run record "Closure layouts") ended its sign-off with 834 router violations after its
ECO, setup of -82.8 ps at SS on the combiner's SRAM write data, 89 slews over the limit and a static drop of 2.83% on
``VDD`` at the slices' centres. This record gives the changes that followed, each with the figures that decided it,
and the layout of the release. Every top trial ran ``make gds-top`` at 4 threads from the stage that its change
touched, in a build folder of its own with the same scripts; router counts are those at the end of each routing call.

Static drop of the top
----------------------

The sign-off's analysis feeds each slice's current (61.39 mW) into the centres of its M6 supply straps, and the worst
point was the centre of ``u_slice2``. The layer currents of that run showed each slice's current leaving its centre on
the top's M7 straps, crossing to the bump columns on M8 and reaching each bump on the two 1.6 um M9 straps under it.
M7, M8 and M9 all have 0.4 ohm a square, and a bump's two straps carried the whole current of the bump. Grid variants
were compared in an exploratory analysis outside the flow: the closure layout's database with its grid rebuilt by each
variant of ``flow/top_pdn.tcl``, solved by OpenROAD's static analysis with the layer resistances and instance powers of
the sign-off run, fed at each variant's bump source points. It gave 2.82% for the closure grid, against the sign-off's
2.83%.

.. list-table::
   :header-rows: 1

   * - grid variant
     - ``VDD`` drop
     - ``VSS`` drop
   * - closure grid (two straps under 7.2 um bumps)
     - 2.82%
     - 2.28% (sign-off)
   * - M7 strap pairs every 5.4 um instead of 10.8 um
     - 2.55%
     -
   * - ``VDD`` bumps 14.4 um wide on four straps
     - 2.25%
     -
   * - both rails on four straps, the ``VSS`` column through the sensor moved 4 um east to clear the ``VDD_TS`` straps
     - 2.30%
     - 1.98%
   * - the same with M7 pairs every 5.4 um
     - 2.11%
     -
   * - extra M7 straps in the slices' own grid (two variants)
     - 2.72%, 2.49%
     -
   * - release grid (four straps, bumps that fit the die whole)
     - 2.33%
     - 1.93%

The release grid has four 1.6 um M9 straps 4 um apart under every core bump of 14.4 um, and the ``VDD_TS`` bump keeps
7.2 um and two straps, since it shares the sensor's width with the ``VSS`` bump (integration notes, "Power"). Halving
the M7 pitch would have taken a further 14% of the top's M7 tracks, its only layer over the slices, for 0.2%.

Routing and the ECO
-------------------

The closure flow routed the top, repaired it on extracted wires and routed again only the nets that the repairs had
changed. Rebuilt with the constraints of the closure run's fixes, the same flow left 3,613 violations. The trials:

.. list-table::
   :header-rows: 1

   * - trial
     - before the ECO
     - ECO
   * - closure flow, density 0.55
     - setup -145.6 ps, 214 violations
     - 5,433 nets changed, 772 buffers and 2,133 hold cells, 3,613 violations
   * - ECO at margins of 5 ps and 5%, no moves of standing cells, the common hold margin
     - the same
     - 3,881 nets, 781 buffers and 912 hold cells, 3,961 violations
   * - the common hold margin before routing too (20 and 30 ps at the SRAMs and input registers had padded 2,449 ends)
     - setup -165.3 ps, 109 violations
     - 3,868 violations
   * - hold mended only where it misses, the whole top routed anew from its guides
     - the same
     - stopped at 12,211 after four passes
   * - the same at placement density 0.45
     - setup -48.2 ps, 136 violations
     - 1,141 nets, 361 buffers and 3 hold cells, 68 violations
   * - density 0.45, only the changed nets routed again
     - the same
     - 1,304 violations
   * - a second round of repairs, its changed nets routed again
     - -
     - 416 violations
   * - ports kept 6 um inside the crossing
     - 337 violations
     - stopped
   * - M7 over each slice closed outside the crossing, M6 closed in the strip beyond the slice
     - 113 violations, no M7 short
     - not run to its end
   * - the same with the register files' own strap grid and the margins below (release)
     - setup -84.3 ps, 27 violations
     - 927 nets, 0 violations

The violations of the trials at density 0.45 were of two kinds. 38 were M7 shorts at the north slices' pin edge at the
ends of the crossing: an emit bit ran from its port along the strip between the slice and the die's edge on M6, then
down an M7 track outside the crossing that ends on a slice pin. The routing stage now closes M7 over each slice outside
the crossing, bar a 1 um strip at the pin edge, and M6 in that outer strip. The rest were M4 spacing and end-of-line
markers at the pin edge of the mirrored register file of the order queue, whose seventh M5 strap stood 0.8 um from the
pin edge; a grid of three strap pairs for the register files leaves 1.88 um there.

The ECO now runs in two stages. ``6_eco`` repairs with margins for the fresh route that follows (slew 15%, setup 20 ps,
hold 10 ps, hold mended only where it misses), since a trial at 5 ps lost 201 ps on one buffer whose net the fresh
route led over 40 fF of detour, and then routes the whole top anew from its guides. ``6_final`` swaps cells on late
paths to the faster threshold voltage, whose cells have the same outline and pins, so that no wire changes (setup
-43.0 ps to -35.9 ps in the flow's extraction, hold -1.8 ps).

The last violations
-------------------

A sign-off run of the layout above without ``drc`` (``signoff run signoff/gsr_top.toml --only ...``) passed
``routing``, ``lvs``, ``parasitics`` and ``ir``, and left setup -13.1 ps at SS (7 endpoints, ``emit2_valid`` to the
clock gate of its skid buffer), hold -16.4 ps at FF (6 endpoints, ``emit0_data[254]`` to its skid register) and 11
slews of up to 0.3204 ns on scan enables. None of these showed in the flow's own timing, for two causes found in the
paths:

- The port delays count from the register nearest the mean clock arrival. The flow's sessions load both corners and
  picked a register whose arrival at FF was 235.7 ps, where sign-off, one corner a session, took one at 217.0 ps; the
  input bit thus arrived 19 ps later in the flow, and met hold there by 1 ps.
- ``scan_en`` is held at 0 in ``func``, so the flow did not time the scan enable nets, which sign-off holds to the
  slew limit too.

The ECO's last two stages now time one corner each (``6_setup`` at SS, ``6_final`` at FF), keep 20 ps more setup and
hold margin at the registers and clock gates a few cells behind input ports (1,045), take the 13 clock gates whose
enable comes within six cells of an input port to their LVT twin (17 ps less enable setup), and time the scan enables
with ``scan_en`` free when they look for slow edges (3 drivers swapped). ``6_final`` adds 1,021 delay cells and routes
their 2,037 nets again, with 0 router violations.
