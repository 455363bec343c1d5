Release 1.8
===========

Release 1.8 is a new layout of the top from the RTL of commit c756027, whose design change is in the order merger;
the slice's RTL did not change. Since release 1.6 the planner marked every strip of fewer than two beats as a reason
to track a run's allowances, so a run that closed on an empty invocation tracked all of them and, at the switch to
another slice, waited about six cycles for the last one to come back. A strip of two or three beats behind an empty
strip was tracked in the same way, however long ago its slice had last been read. With a strip and an empty
invocation per token and the tokens dealt to the slices in turn, release 1.7 read 0.40 beats per cycle with strips of
four vertices and 0.25 with strips of two. The planner also spent a cycle of its own on each order token, so a strip
of two and an empty invocation per token could not pass two beats in three cycles even without the tracking.

The merger now marks strips of one beat as before release 1.6, and tracks a strip of two or three beats behind a
single strip that the slice passes over only when its slice was read or skipped in the five cycles before the strip
is loaded, or before it joins a run that has no known beat left. An allowance sent in the cycle in which a closed
strip joins such a run counts as an allowance for a known beat. The planner starts the next order token in the cycle
in which the token before takes its last record (specification, "Order merger" and "RTL freeze").

The fix
-------

The top bench run ``latency`` gained three ``token_rate`` phases, each of which holds a backlog while the rasterizer
returns no credit and then reads it with every credit returned in the cycle after its beat. The figures below are the
run's own, at its seed 1, on the RTL of release 1.7 (bench of this release, built outside the repository) and on this
release's RTL.

.. list-table::
   :header-rows: 1

   * - phase, rate from the 17th beat to the last (floor)
     - release 1.7's RTL
     - this release's RTL
   * - 128 tokens of a strip of four vertices and an empty invocation, slices in turn (990)
     - 401.9
     - 1000.0
   * - 128 tokens of a strip of two vertices and an empty invocation, slices in turn (990)
     - 251.6
     - 995.9
   * - 160 random tokens, each on another slice than the token before, one to four strips of 2 to 32 vertices an
       invocation, 8% empty invocations (998)
     - 994.7
     - 1000.0

The one cycle lost with strips of two falls at the release: the run that waits there was planned while its strip was
still open. At seeds 1 to 4 of run ``token_rate`` the random phase gives 992.8 to 997.2 on release 1.7's RTL and
999.5 to 1000.0 on this one, where the few lost cycles also fall at the release. The phases of strips of two with a
token per invocation, dealt in turn and under one token keep 1000.0, and strips of one keep 517.2, 500.5 and 486.2.

Run ``mixed`` (phases ``empty_runs``) adds, four times, 24 random tokens of strips of two or three vertices with empty
invocations on random slices. The earlier short-strip phases, which lose a vertex on release 1.5's RTL, pass.

A bench probe kept outside the repository counted each allowance that came back unused without being tracked. On
this release's RTL it counted none in the 18 runs of ``tests/run_bench.sh``, in ``empty_runs`` at seeds 1 to 8,
``mixed`` at seeds 1 to 12, ``token_rate`` at seeds 1 to 5, and ``workload``, ``workload_so``, ``draws``, ``stalls``
and ``spill_full`` at seeds 2 and 3, all of which pass. With the five cycles of rest cut to none in a copy of the RTL
outside the repository, it counted none either in ``empty_runs`` at seeds 1 to 3, ``mixed`` at seed 5, and
``token_rate``, ``workload`` and ``draws`` at seed 1: no bench phase shows that the rest is needed, and the rule rests
on the argument in the specification.

The order path unit bench (``tb/unit/order/run.sh``), run by hand at seeds 1 to 10 on this RTL, passes ``empties`` at
nine seeds, where release 1.7's RTL missed at four, and misses at seed 10 with a lowest window of 994 beats, as
release 1.7's RTL does there. The same probe traced that window: slice 3 closes a strip of eight and three empty
invocations in four cycles in a row, the close-rate rule tracks the run's allowances for 31 cycles, and the switch
after the run waits five cycles. ``short_strips`` loses a vertex at seed 5 on this RTL and on release 1.7's alike, and
``cut_through`` and ``cut_stalls`` fail at every seed as before (test plan, "Benches of one level"). Protocol model
test cases 2 and 10 pass.

The run
-------

A clean clone of commit 63b5001 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 10:08 to 11:24 UTC on 2026-12-26, in one make call. It ended with exit status 0
and "every sign-off run, own check and simulation passed".

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 567 s
   slew/func/TT | 47.326 ps (at most 60), u_combiner.g_input[1].data_q[186]$_DFF_P_/CLK; 0 of 15279 pins over
   PASS  gatesim      24 of 24 items passed, 1288 s
   figures: ... synth_cells=45438 ... cell_area_um2=11205 wire_length_um=1.2739e+06 power_mw=310.97 period_ns=1 setup_slack_ns=0.016087 hold_slack_ns=0.003563
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21903 flops in 12 chains, 21903 scan flops in the netlist, 3913 shifts
   12 runs, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7's top (commit 38cca99)
     - release 1.8's top
   * - setup at SS, hold at FF, hold at SS
     - +7.59 ps (``emit0_data[173]`` to its main register), +5.21 ps, +16.7 ps
     - +16.09 ps (``u_combiner.ov_owner[2]`` to ``wd_in[136]`` of ``u_combiner.u_combiner_ram1``), +3.56 ps
       (``emit0_data[239]`` to ``u_emit0.skid_word[239]``), +7.6 ps (``axi_rdata[150]`` to ``u_axi.r_data[150]``)
   * - clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 58.0 ps, 29.7 ps
     - 47.3 ps, 34.2 ps
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.05 mW
     - 310.97 mW
   * - synthesized cells, placed cells, cell area, wire
     - 45,314, 81,680, 11,427 um2, 1.270 m
     - 45,438, 78,444, 11,205 um2, 1.274 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +6.1 ps, +5.5 ps, 42.9 ps and 41.8 ps
     - 18 of 18; +6.2 ps, +3.1 ps, 45.9 ps and 36.1 ps
   * - scan chains of the top
     - 3,811, 3,812, 3,812, 3,812
     - 3,816, 3,817, 3,817, 3,817
   * - hold at the SRAM inputs at FF, flow's last stage (an estimate)
     - +16.1 ps
     - +16.2 ps

The slice's routed DEF is release 1.7's to the byte, and its figures repeat (+49.9 ps setup, +12.9 ps hold, IR
0.40%), but for its power on the workload, 61.37 mW against 61.40 mW: the slice's workload is the top bench's, in
which the merger now reads the slices at other times. The bench figures of both levels are unspilled 1000, spilled
990.6 with a spilled share of 26.5% (986.8 and 25.5% at release 1.7) and latency 6. Coverage of the top is 99.9% of
lines (1,815 of 1,817) and 99.4% of branches (785 of 790), and mutants are caught 30 of 30 and 19 of 20 (control), 28
and 18 by the design's own bench alone, survivor 92 as before. The bench run ``latency`` now takes about 159,000
cycles.

The same RTL was laid out once before in a working tree whose ``build/`` held release 1.7's results, so that only the
top's stages ran again, while other simulations loaded the machine (09:27 to 10:35 UTC). Its sign-off figures and
routed DEF are those of the release run to the byte.

``make handoff`` and ``make images`` ran in the release clone after the run (11:25 to 11:29 UTC): both abstracts held
to their GDS with 0 faults, the top's Liberty views to timing sessions with 84 arcs and 0 faults. The top's two
pictures were rendered anew, and the slice's two came out the same as release 1.7's to the byte. ``make unit-cells``
rewrote the cell counts per unit in ``checks/unit_cells.rst`` and the specification from the release netlists.

What was not run
----------------

No ECO on release 1.7's routed top was tried: the change adds registers to the issuer and the planner, and a new
layout of the top was made instead. The sustained phases of strips of one vertex run only with a token per invocation;
under one token for all 2000 invocations they were not run. The phases with a strip and an empty invocation per token
were run with the tokens dealt to the four slices in turn; with two slices in turn, where each slice is read again
two cycles after its last read, they were not run, and their allowances would then be tracked. The ECO's scripts and
sign-off configuration of release 1.4 were not run; they run at commit d8c78ff. No second machine rebuilt the release.
