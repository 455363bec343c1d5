First sign-off of the routed top
================================

The top was built at commit c863497 (``make gds-top final-report-top check-top-routed``) over the slice of the
run record "Sign-off of the routed slice", and the full sign-off run of ``gsr_top``
(``signoff run signoff/gsr_top.toml -j 5 --record``) ended::

  SIGNOFF FAIL gsr_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, parasitics, slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv``. Its verdict was FAIL and not OPEN because ``drc``, which it
reached last, was not yet in ``signoff/pending``. With every failing check listed there, a second full run on the
same layout (``signoff run signoff/gsr_top.toml -j 5``) ended::

  SIGNOFF OPEN gsr_top (not signed off): 23 passed; open: routing, ir, drc, lvs, parasitics, slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults

with the same figures, ``record`` among the passes (19 of 19 figures within 2% of ``runs/signoff.csv``).

Layout
------

The top is placed in the 84 um spine at a target density of 0.65, clocked by one tree, routed on M2 to M7 with
blockages that keep M1 to M6 off the slices (but for the outer 0.3 um of M6, where the top meets the slice pins), and
filled. Its grid has M8 straps at a 5.2 um pitch and M9 straps under the bumps.

The runs that led there, with the flow's extracted timing (``make final-report-top``) and the router's leftover
violations:

.. list-table::
   :header-rows: 1

   * - change
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - blockages over the slices; SRAM clocks on a leaf that feeds clock gates only, 50 ps more hold at the
       SRAM inputs, density 0.85
     - -59.6
     - -11.5
     - not read
   * - SRAM clocks on a leaf of flops
     - -103.5
     - -14.2
     - 3,804
   * - 10 ps more hold at the SRAM inputs instead of 50, slews of the case-analysis nets repaired, delay cells on the
       port enables' clear; M5 straps over the top's SRAMs at 0.54 um, M8 at 5.2 um
     - -98.9
     - -2.0
     - 7,401
   * - SRAM straps back at 2.16 um, density 0.65
     - -39.9
     - -6.9
     - 1,735
   * - the same with global-route capacity cut by a quarter, and by half over the SRAMs, and hold repaired 15 ps past
       the estimate
     - -260.7
     - -17.9
     - 6,282

The fourth row is the layout signed off here. With the SRAM clocks on a leaf that feeds clock gates, the combiner SRAM
was clocked 105 ps ahead of its registers. With 50 ps more hold at the SRAM inputs, the repairs put delay cells of
100 ps on the combiner's write data, which are its setup-critical paths. Denser M5 straps over the SRAMs and cut
global-route capacity both crowded detailed routing further over the combiner SRAMs, so both were taken back. The
first sign-off run, on the second row's layout, read a static drop of 6.3% on ``VDD`` at the slices. M8 then went from
a 12.5 um to a 5.2 um pitch, since it carries the slices' current across to the bump columns 50 um apart.

Excerpts
--------

::

  slack     setup/func/SS -0.033483 ns  u_combiner.wpar[0]/QN to u_combiner.u_combiner_ram1.u_macro/addr_in[0];
                                        6 of 33,064 endpoints miss, by 0.089 ns in all
            setup/func/TT 0.119985 ns, setup/func/FF 0.182225 ns
            hold/func/SS  0.003322 ns
            hold/func/TT  -0.003503 ns  axi_rdata[46] to u_axi.r_data[46]/D; 2 endpoints miss
            hold/func/FF  -0.010159 ns  axi_rdata[46] to u_axi.r_data[46]/D; 6 endpoints miss
            setup/shift SS 0.737085, TT 0.784444, FF 0.81395 ns; hold/shift as in func
  clocks    port skew 0.0268 ns (at most 0.05), mean arrival 0.381 ns at SS; clock slew 52.2 ps (at most 60)
  electrical slew/func/SS and slew/shift/SS: 79 pins over, worst u_streamout.g_slot[5].data_q[81]/SE 0.3483 ns
            (at most 0.32)
  placement die 431.244 x 317.250 um, core rows 431.244 x 83.970 um (the spine), 77,793 placed instances,
            cells 11,156 um2
  routing   1,908 rule violations, most at x 262 to 284 um, y 120 to 200 um (the combiner SRAMs)
  lvs       382 shorts, 1 open (_012718_); 5 of 7 items pass
  parasitics 1 of 81,897 loaded nets with partial parasitics (_012718_)
  ir        drop/VDD 3.9147 % at u_slice2, drop/VSS 3.074 % at u_slice1 (at most 2.5); VDD_TS passes
  power     308.86 mW on test=workload, mode func, TT (macros 293.87 mW, the four slices at 61.25 mW each)
  drc       V6.S.1-2-3 1,685; M6.S.2 54; M4.S.2 52; V5.S.1-2-3 37; M6.W.2 32; M5.S.2 18; V4.S.1-2-3 3;
            M7.S.2 2 (282 of 1,408 windows)
  passed    lock, size, structure, design, equiv, crossings, placement, rtl, coverage, grid, corners, power, macros,
            gatesim, bench, exceptions, clocks, constrained, sdc, mutants, levels, goals

Misses and their causes
-----------------------

The router leaves 1,735 violations, nearly all over and beside the combiner SRAM next to the sensor and in the
13 um channel that the two combiner SRAMs face. About 1,040 SRAM pins open into that channel, and global routing,
which sees room there, does not foresee what detailed routing can fit. The shorts and the open of ``lvs``, the
open net of ``parasitics`` and the rule violations of ``routing`` and ``drc`` all lie there. The setup misses are the
combiner's writes into the same SRAMs. A wider channel, or SRAM pairs turned so that each macro's pins face a
channel of its own, is the next floorplan change.

The hold misses are top inputs (``axi_rdata``), whose registers sit on a late leaf of a gated branch. The slew misses
are on the scan enable's tree, at 0.348 ns against 0.32 ns.

The static drop is worst at the slices. The analysis feeds each slice's 61 mW in at its centre on its eleven M6
straps, so the drop gathers on the short stretch of M6 and M7 between that point and the M8 straps. The slice's own
run puts 0.40% inside the slice.

Not judged by this run: the paths inside the slices (see the flat timing reference), and the project's own checks,
which ``make own-checks`` runs (11 of 12 pass; the top keeps 213 shapes on M6 within 0.3 um inside the slice edges).
