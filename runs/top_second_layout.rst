Second layout of the top
========================

The first routed top (runs record "First sign-off of the routed top") left 1,735 router violations round the
combiner SRAMs and the order queue's channel, a static drop of 3.9% at the slices, 1,685 V6 spacing markers, 213
M6 shapes of the top inside the slice outlines, hold misses on the AXI read data and slews on the scan enable. This
record gives what was found in the routed layout and the reports, the changes that followed, and the figures of each
run. Every run is ``make gds-top final-report-top`` from the floorplan on, on the slice of the run record "Sign-off of
the routed slice" (its DEF rebuilt here is the same file byte for byte). The top's full sign-off run is at the end.

Causes found
------------

- **Bus landings.** The east slices' output buses (259 pins each) come down into the spine between x = 222.5 and
  288.7 um, the west slices' between 142.5 and 208.7 um. The combiner pair stood at x = 234 to 314 um, right under
  the east landing, and the router's violations gathered over its first SRAM and in its 12.96 um channel.
- **Order queue at the east end.** Its channel met the rasterizer's 259 east pins and the merger's output register;
  the mirrored register file's pins alone took 377 M4 spacing violations once it moved (next point).
- **Pins of mirrored SRAMs.** The SRAM pins are M4 squares at the pin edge, 24 nm (register file) and 60 nm (64x256)
  from the ends of the macro's M4 supply rails. The router reaches a pin by a V4 via on an M5 track; where the
  nearest track falls over the pin's inner side, the via's M4 enclosure comes within spacing of the rail end. The
  R0 macros happened to have a track outside their edge, the MY macros one inside.
- **Static drop.** The analysis feeds each slice's 61 mW at the centre of each of its eleven M6 supply straps. The
  nearest top M7 strap stood 2.9 um away, so about 6 mA a strap ran along 2.9 um of 0.544 um M6 (2 ohm), about half
  of the 27 mV drop.
- **V6 and M6 markers.** All 1,685 V6 spacing markers and the 32 M6 width markers lay over the sensor, in the via
  stacks from its M5 stripes to its M8 straps, which had no cut pitch and 1.6 um wide M8 straps (an M6 piece in the
  stack may be at most 0.64 um tall).
- **Port wires over the slices.** Over a slice a port's wire has only M7. North and south ports stood two M7 tracks
  apart with no regard to the slice pins on the pin edge they cross or to the M7 supply straps; a port wire on a
  slice pin's track meets that pin's connection, and one under a strap has no way down.

Runs
----

Router violations are the count at the router's end; setup and hold are the flow's extracted timing at SS and FF.

.. list-table::
   :header-rows: 1

   * - change
     - router violations
     - setup (ps)
     - hold (ps)
   * - first routed top (commit c863497)
     - 1,735
     - -39.9
     - -6.9
   * - order queue west of the west landing, combiner (channel 17.28 um) and readback pairs flush with the east end,
       M7 straps in pairs at the slice centres, sensor stacks at a 78 nm cut pitch on 0.6 um M8 straps, M6 over the
       slices open only round the slice pins
     - 859 (377 at the mirrored register file's pins)
     - not extracted
     - not extracted
   * - SRAMs moved by less than a track so that an M5 track stands 15 nm outside the pin edge; ports skip the M7
       track over the middle of each slice pin and the tracks under M7 straps, east and west ports the M6 straps'
       tracks; emit ports on every free track over their emit column
     - 323
     - not extracted
     - not extracted
   * - emit ports two tracks apart, over the emit column and 8 um beyond each end
     - 179
     - not extracted
     - not extracted
   * - a second routing call, which goes on from the first call's wires
     - 156
     - not extracted
     - not extracted
   * - ports also skip the tracks beside a slice pin, emit ports on every free track (taken back)
     - 301
     - not extracted
     - not extracted
   * - emit ports spread over half a slice's width each (taken back)
     - 2,296
     - not extracted
     - not extracted
   * - the 156-violation layout with a quarter of the slew limit kept in hand at the routed estimate
     - 163
     - -135.9
     - -8.6
   * - ECO stage on the routed top: setup repair and hold repair on extracted parasitics, the 5,601 nets whose pins
       changed or moved routed again
     - 162
     - -95.7
     - +8.3
   * - the same with hold repaired first at the common margin (taken back)
     - 166
     - -111.1
     - +4.7

An earlier try gave every register behind an interface input, through any logic, 20 ps more hold margin. It took in
2,539 registers, among them the AXI write data register, whose load enable comes from ``axi_wready``, and padded its
setup-critical data path from the combiner with 380 ps of delay cells. The margin now goes only to registers that
take the input straight from its pin through buffers (1,375 registers).

The ECO stage repairs on the parasitics extracted from the routed wires, sized the combiner's write data drivers and
brought the repair's own setup estimate to -26 ps, but the wires of the nets it touched, routed again through the
crowded combiner channel, came out longer than its estimate: -95.7 ps after extraction. The worst path runs from
``u_combiner.wpar[2]`` through 15 levels of logic placed far from the SRAM's pins, over a 31 fF wire, and through
120 ps of delay cells that the SRAM's 50 ps hold needs at FF.

Sign-off run
------------

``signoff run signoff/gsr_top.toml -j 5 --record`` on the ECO stage's layout (commit 71fd1ff). A first run on the
same layout was stopped after its ``ir`` and ``parasitics`` checks had passed and failed only because their rows in
``signoff/pending`` no longer had a miss under them; the rows were removed and the run was started again. It ended::

  SIGNOFF FAIL gsr_top (not signed off): 23 passed; failed: levels; open: routing, drc, lvs, slack, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed because the slice's GDS had been streamed again when the slice was rebuilt (its DEF is the same file
as the one signed off, byte for byte, but the GDS is a new file), and no run of the slice had judged that file. A
full run of ``gsr_slice`` on it (``signoff run signoff/gsr_slice.toml -j 10``) and a run of ``levels`` alone for the
top followed::

  SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  levels       1 of 1 items passed   (signoff run signoff/gsr_top.toml --only levels --out build/signoff/gsr_top_levels)

The slice run's ``record`` check compares its figures with ``runs/signoff.csv`` and passes. The recording run of the
top wrote the top's figures to ``runs/signoff.csv``. No full run of the top has followed the slice run, so the top's
latest full verdict stays FAIL on ``levels``.

::

  slack     setup/func/SS -0.080714 ns  u_combiner.wpar[2]/QN to u_combiner.u_combiner_ram0.u_macro/wd_in[107];
                                        34 of 33,064 endpoints miss, by 0.479 ns in all
            setup/func/TT +0.098219 ns, setup/func/FF +0.17297 ns (axi_wready to u_axi.u_w_skid_gate)
            hold/func SS +0.025451, TT +0.016012, FF +0.00808 ns (u_axi.r_data[84] to a streamout scan input)
            setup/shift SS +0.65987, TT +0.7427, FF +0.78303 ns; hold/shift as in func
            removal/shift/FF -0.001793 ns  rst_n to u_reset.u_sync.first_stage/RESETN
  clocks    port skew 42.2 ps at SS (at most 50), 36.8 at TT, 32.9 at FF; clock slew 53.9 ps (at most 60)
  electrical slew/func/SS and slew/shift/SS: 1 pin over, _074909_/Y 0.3221 ns (at most 0.32)
  ir        drop/VDD 2.1554 % at u_order.g_bank[0] (at most 2.5), drop/VSS 1.7034 %, drop/VDD_TS 0.075 %
  routing   149 rule violations: 143 M7 shorts at the slices' pin edges, 5 M6 shorts at the combiner SRAM next
            to the sensor, 1 V6 cut spacing; 0 of 85,563 signal nets open
  lvs       148 shorts; 6 of 7 items pass
  drc       one V6.S.1-2-3 marker at (417.87, 199.98), the router's V6 violation (282 of 1,408 windows)
  power     63.97 mW on test=workload, mode func, TT
  passed    lock, size, structure, design, crossings, placement, rtl, coverage, grid, corners, power, macros, ir,
            gatesim, bench, equiv, exceptions, clocks, constrained, sdc, mutants, parasitics, goals

The first run on the first layout read 308.86 mW, with 61.25 mW for each slice; this run reads 63.97 mW. The slices'
share is the likely difference, since ``levels`` found no run of the slice for its GDS, but that has not been traced.

Against the first layout: the static drop fell from 3.91% to 2.16% (the M7 pairs at the slice centres), the DRC
markers from 1,883 to 1, the shorts from 382 to 148 and the open net is gone, hold at FF went from -10.2 to +8.1 ps
and the slews over the limit from 79 pins to 1, while setup at SS went from -33.5 to -80.7 ps.

Open
----

- The M7 shorts where the emit and AXI buses pass the slices' pin edges: the port wires and the slice pins'
  connections share the M7 tracks there and turn onto M6 in the spine's first microns. Ports on fewer tracks, or a
  keep-out for the turns, are the next things to try.
- Setup on the combiner's SRAM writes: the write-data logic sits far from the SRAM pins, and the SRAMs' 50 ps hold
  puts delay cells on the same paths. A placement region for that logic in the combiner's channel is the next step.
- The order queue's move west of the sensor changes the plan's floorplan and has not had the plan's review.
