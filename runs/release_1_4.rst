Release 1.4
===========

Release 1.4 is release 1.3 with the temperature alert, added as an ECO on release 1.3's routed top (specification at
commit d8c78ff, "Temperature alert (ECO on release 1.3)"). The RTL, bench, scripts and databases of release 1.3 are
unchanged, and the ECO's RTL and bench changes are the two patches in ``eco/``. Release 1.4 is commit d8c78ff; the
commits after it change documents and the picture rule alone.

The run
-------

A clean clone of commit d8c78ff with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run), 08:51 to 12:33 UTC on 2026-12-25, in one make call: both levels from the RTL to
GDS, both levels' sign-off runs, the release's own checks, flat timing and simulations, and then the temperature
alert ECO's layout, GDS, sign-off run, own checks, flat timing, scan and reset simulations and patched bench. It
ended with exit status 2 and this failed list::

   failed:
   eco-flat-timing
     MISS func ss: setup WNS -10.1 ps, TNS -10.1 ps, 1 failing endpoint, worst path u_decoder.reading_request$_SDFF_PP0_ to u_status.g_entry[2].u_entry_gate.u_cell (-10.1 ps)

Every sign-off run gave SIGNOFF PASS; flat timing of the changed top misses setup at SS by 10.1 ps at one clock
gate enable, and is the one miss of the run. ``make eco-handoff`` then ran in the same clone.

Release part
------------

The release rebuilt from nothing repeated the figures of release 1.4's first build below to the last digit, and
passed as release 1.3 did.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - ``gsr_slice`` verdict, setup, hold, power
     - SIGNOFF PASS, +49.9 ps, +12.9 ps, 61.39 mW
     - SIGNOFF PASS (28 checks), +49.9 ps, +12.9 ps, 61.39 mW
   * - ``gsr_top`` verdict, setup at SS, hold at FF
     - SIGNOFF PASS, +6.74 ps, +2.06 ps
     - SIGNOFF PASS (29 checks), +5.66 ps, +1.95 ps
   * - ``gsr_top`` cells, wire, power, IR ``VDD``
     - 80,889, 1.349 m, 311.03 mW, 2.33%
     - 80,888, 1.349 m, 311.04 mW, 2.33%
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +6.5 ps, +3.4 ps, 43.3 ps and 47.0 ps
     - 18 of 18; +4.4 ps, +3.5 ps, 42.2 ps and 47.0 ps

The scan, reset and four-state simulations passed.

ECO part
--------

The patch: 317 changed ends, 735 cells (715 gates, 18 registers and 2 clock buffers), 319 pins connected again, 17
nets split on ``sts_ready`` and 767 cells removed. The decoder group's clock buffer stands at its 14 registers, fed
from ``clknet_5_3__f_clk`` whose leaf driver stands 5.3 um away; the status group's stands at the centre of its 4
registers, which lie within 40.2 um of it. The setup stage added 662 slew buffers and 228 setup buffers and resized 96
new cells (setup -0.4 ps in its own session); the hold stage found 7 ends short by up to 32.5 ps at FF and added 4
delay cells, all on nets that touch a new cell. 528,680 of the release's fill cells stood where they were and 5,924
gave way to new cells. The build is the same, to the byte of its netlist and DEF, as trial 10 of run record
"Temperature alert ECO: layout trials".

The changed top's sign-off run (``signoff run signoff/gsr_top_eco.toml -j 8 --record``) ended::

   PASS  clocks       10 of 10 items passed, 3129 s
   PASS  drc          3 of 3 items passed, 3807 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cell_area_um2=11509 wire_length_um=1.3727e+06 power_mw=311.12 period_ns=1 setup_slack_ns=0.004034 hold_slack_ns=0.001908 ...
   SIGNOFF PASS gsr_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's top
     - changed top
   * - setup at SS, hold at FF, hold at SS
     - +5.66 ps, +1.95 ps, +17.5 ps
     - +4.03 ps (``emit2_valid`` to the emit skid gate), +1.91 ps, +16.6 ps
   * - clock-pin slew at TT (limit 60 ps), port skew at FF (limit 50 ps)
     - 54.4 ps
     - 55.07 ps, 48.3 ps
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.04 mW
     - 311.12 mW
   * - placed cells, cell area, wire
     - 80,888, 11,416 um2, 1.349 m
     - 81,750, 11,509 um2, 1.373 m
   * - frozen figures (goal)
     - 
     - 1,629 cells added (2,000), 767 removed (800), 0 moved (0), 0 resized (0), 6,484 nets routed again (8,000);
       ports, pins, pin order, outline, placement and clock tree unchanged but for the listed exceptions
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +4.4 ps, +3.5 ps, 42.2 ps and 47.0 ps
     - 18 of 18; -10.1 ps (fails, one end), +3.4 ps, 37.7 ps and 32.3 ps

The changed top's own checks passed 18 of 18, the scan check counting 18 flops added by the ECO; the scan shift
simulation (21,863 flops in 12 chains) and the reset simulation passed, and the patched bench passed 18 runs with 0
failed. ``make eco-handoff`` (12:38 to 12:45 UTC) built the changed top's hand-off views: its abstract held to its
GDS with 0 faults, and its Liberty to timing sessions, 84 arcs with 0 faults. The README's picture of the changed
top came from the same build by ``make eco-image`` in a worktree of commit ff0cf01, which adds that rule, with both
DEFs taken as made (``make -o``).

The flat timing miss
--------------------

Flat timing times the changed top with the four slices as their routed netlists and parasitics, where sign-off reads
the slices' timing views. Its one failing path runs from ``u_decoder.reading_request`` through the copied cone of the
status queue's count to the enable of entry 2's clock gate::

   u_decoder.reading_request$_SDFF_PP0_/CLK      425.3   launch clock
   ... four release cells, four slew buffers, ten copied cells, the choice on sts_ready, two repair buffers
   u_status.g_entry[2].u_entry_gate.u_cell/ENA  1241.3   required 1231.2 (capture clock 289.0, setup 47.6 ps)
   slack -10.1 ps

The same path, timed in a session set up as sign-off's (a diagnostic script kept outside the repository, which reads
the changed top's DEF, extracts it itself and reads sign-off's Liberty copies, whose worst slacks came out equal to
sign-off's: +4.03 ps setup at SS, +1.91 ps hold at FF), arrives at 1218.8 ps and meets by 13.4 ps falling and by
12.7 ps rising. Both sessions see the same cells and nearly the same clocks (425.3 ps and 424.4 ps at the launch
register, 289.0 ps and 290.0 ps at the gate); the flat session reads about a tenth more wire capacitance on the
path's long nets (11.9 fF against 10.4 fF behind ``load_slew56954``, 13.3 fF against 12.0 fF behind
``load_slew56955``), so its 22 stages arrive 22.5 ps later. The four slew buffers on the path are the setup stage's
own: it times the nets that its repairs change by the resizer's estimate, not by extraction, and its report ended at
-0.4 ps worst at SS. Those long nets, once routed and extracted as flat timing extracts them, are the probable cause
of the miss. On the release's top, flat setup came out 1.3 ps under sign-off's. A wider setup margin in the ECO's
setup stage moved the miss to another end of the same cone (trial 11 of run record "Temperature alert ECO: layout
trials", -8.0 ps). A setup repair on extracted wires at the end of the ECO's stages, then a new ECO layout, sign-off
and flat timing run, is the next step.

Release 1.4's first build
--------------------------

The first build of release 1.4 gave the record below; its ECO failed sign-off on clock-pin slew, and the final build
above carries the fix.

First build: the run
~~~~~~~~~~~~~~~~~~~~

The release was rebuilt in a clean clone of commit c1cc7a4 with a new, empty ``build/``: ``make signoff
SIGNOFF_JOBS=6``, 04:07 to 06:27 UTC, exit 0. The commits after c1cc7a4 change only ``eco/``, the ECO's stages, the
make rules that run the release's checks on the changed top, and documents; the rules of the release expand to the
same commands and stamps. The ECO then ran in a clone of commit 5bf7ef8 on the same ``build/``, with its files dated
before the release's results so that make took the release as built: ``make eco-layout eco-gds``, 05:35 to 05:54
UTC, then ``make signoff-eco SIGNOFF_JOBS=6`` and ``make eco-handoff``. The release's part of the run and the ECO's
are therefore two make calls, not one ``make signoff``.

First build: release part
~~~~~~~~~~~~~~~~~~~~~~~~~

The release rebuilt from nothing passed as release 1.3 did: both sign-off runs gave SIGNOFF PASS, the own checks
passed 18 of 18, flat timing was met, and the scan, reset and four-state simulations passed ("every sign-off run,
own check and simulation passed"). The slice repeated release 1.3's figures. The top came out a little different,
as the record of release 1.3 found for a machine with other jobs beside the run (here the ECO's trials and a
second sign-off run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4's rebuild
   * - ``gsr_slice`` setup, hold, power
     - +49.9 ps, +12.9 ps, 61.39 mW
     - +49.9 ps, +12.9 ps, 61.39 mW
   * - ``gsr_top`` setup at SS, hold at FF
     - +6.74 ps, +2.06 ps
     - +5.66 ps, +1.95 ps
   * - ``gsr_top`` cells, wire, power, IR ``VDD``
     - 80,889, 1.349 m, 311.03 mW, 2.33%
     - 80,888, 1.349 m, 311.04 mW, 2.33%
   * - flat setup at SS, hold at FF, least budget margins
     - +6.5 ps, +3.4 ps, 43.3 ps and 47.0 ps
     - +4.4 ps, +3.5 ps, 42.2 ps and 47.0 ps

First build: ECO part
~~~~~~~~~~~~~~~~~~~~~

The patch of this build is the one of trial 8 in run record "Temperature alert ECO: layout trials", computed from
the rebuilt top: 317 changed ends (256 queue entry bits, the 32 error counter bits, 14 register read result bits, the
four entry gates' enables and 11 control registers), 735 cells (715 gates, 18 registers and 2 clock buffers), 319
pins connected again, 17 nets split on ``sts_ready`` and 767 cells removed. The setup stage added 662 slew buffers
and 247 setup buffers and made 148 resizes of new cells, the hold stage 4 delay cells; 528,657 of the release's fill
cells stood where they were and 5,947 gave way to new cells.

The changed top's sign-off run (``signoff run signoff/gsr_top_eco.toml -j 8 --record`` within ``make
signoff-eco``, 06:00 to 07:14 UTC) ended::

   FAIL  clocks       8 of 10 items passed, 3475 s
           fail slew/func/TT: 71.006 ps (at most 60), u_decoder.threshold[8]$_SDFFE_PP1P_/CLK; 16 of 15239 pins over
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL gsr_top-eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

Equivalence with the patched synthesis, the RTL check, the frozen check, timing in every mode and corner, routing,
DRC, LVS, IR drop and power all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4's rebuilt top
     - changed top
   * - setup at SS, hold at FF, hold at SS
     - +5.66 ps, +1.95 ps, +17.5 ps
     - +5.22 ps, +1.63 ps, +18.3 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 54.4 ps
     - 71.0 ps (fails, 16 pins)
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.04 mW
     - 311.12 mW
   * - placed cells, cell area, wire
     - 80,888, 11,416 um2, 1.349 m
     - 81,769, 11,510 um2, 1.373 m
   * - frozen figures (goal)
     - 
     - 1,648 cells added (2,000), 767 removed (800), 0 moved (0), 0 resized (0), 6,669 nets routed again (8,000)
   * - flat setup at SS, hold at FF, least budget margins
     - +4.4 ps, +3.5 ps, 42.2 ps and 47.0 ps
     - +4.5 ps, +3.2 ps, 22.1 ps and 32.1 ps

``make signoff-eco`` then ran the changed top's own checks (18 of 18 pass, the scan check counting 18 flops added by
the ECO), flat timing (met in all four sessions), the scan shift simulation (21,863 flops in 12 chains) and the
reset simulation (14 control outputs), all passing, and the patched bench (18 runs, 0 failed). Its failed list then
held ``gsr_top-eco sign-off`` alone, yet ``make signoff-eco`` ended with exit status 0, because the target did not
test the list; it now fails on any entry in it, and ``make signoff`` still lists every failure at its end. ``make
eco-handoff`` built the changed top's views: its abstract held to its GDS with 0 faults, and its Liberty to timing
sessions, 84 arcs with 0 faults.

First build: the slew miss
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 pins over 60 ps are the clock pins of new registers. The patch gives each group of new registers a clock
buffer of its neighbour's leaf driver cell, fed from the net that feeds that leaf, and puts it at the place of the
neighbour, the scanned register behind which the group joins its chain. The registers themselves start at the median
of the ends that they feed. The decoder's 14 registers stand at about (115, 189) um and their ``BUFx8_ASAP7_75t_L``
at (168, 169) um, so the clock net runs some 55 um out to them. The buffer must stand at its registers' centre; the
slew then falls to that of a leaf. That change, with the new order of the hold repair, is what the final build above
carries.

The slice budget margins fell from 42.2 ps to 22.1 ps for setup (``u_slice0`` scan output group) and from 47.0 ps
to 32.1 ps for hold, because the ECO's setup and hold repairs may buffer standing nets on failing paths; both stay
met.
