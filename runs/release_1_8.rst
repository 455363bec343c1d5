Release 1.8
===========

Release 1.8 is a new layout of the top from the RTL of commit ba6dbef, whose design change is in the order merger;
the slice's RTL did not change. Since release 1.6 the planner marked every strip of fewer than two beats as a reason
to track a run's allowances, so a run that closed on an empty invocation tracked all of them and, at the switch to
another slice, waited about six cycles for the last one to come back. A strip of two or three beats behind an empty
strip was tracked in the same way, however long ago its slice had last been read. With a strip and an empty
invocation per token and the tokens dealt to the slices in turn, release 1.7 read 0.40 beats per cycle with strips of
four vertices and 0.25 with strips of two. The planner also spent a cycle of its own on each order token, so a strip
of two and an empty invocation per token could not pass two beats in three cycles even without the tracking.

The merger now marks strips of one beat as before release 1.6, and tracks a strip of two or three beats behind a
single strip that the slice passes over only when its slice was read or skipped just before the strip is loaded, or
before it joins a run that has no known beat left: five cycles without an allowance or skip to the slice suffice,
and two where the last allowance to the slice was untracked. An allowance sent in the cycle in which a closed strip
joins such a run counts as an allowance for a known beat. The planner starts the next order token in the cycle in
which the token before takes its last record (specification, "Order merger" and "RTL freeze").

The release took three runs of ``make signoff`` in clean clones, on three commits:

.. list-table::
   :header-rows: 1

   * - commit, time (UTC, 2026-12-26)
     - what it held
     - result
   * - 63b5001, 10:08 to 11:24
     - the merger with five cycles of rest alone (commit c756027)
     - every run passed (top setup +16.09 ps at SS, hold +3.56 ps at FF; flat +6.2 ps, +3.1 ps); then a bench phase
       of strips of two on two slices in turn read 509.1, and the merger gained the shorter rest after an untracked
       allowance (commit ba6dbef)
   * - ba6dbef, 13:18 to 14:36
     - the merger of this release
     - both levels SIGNOFF PASS (top setup +1.25 ps at SS, an emit port's register; hold +5.39 ps at FF), own checks
       and simulations passed; flat timing missed setup at SS by 1.8 ps on one endpoint, the combiner's SRAM write
       data (``u_combiner.in_valid[1]`` to ``wd_in[120]``), which the top's setup ECO stage had left at +4.9 ps
   * - b2b7ce5, 15:21 to 16:37
     - the same RTL; the setup ECO stage keeps 10 ps in hand, not 5; the bench phases of strips of three and of five
       and of random tokens with 5% empty invocations
     - the release run below

An earlier run at ba6dbef, from 11:54, ended with the machine that ran it, which was replaced; its build folder was
lost, and the run from 13:18 started anew. In ``runs/runs.csv`` the rows ``release_1_8_first_*`` and
``release_1_8_second_*`` hold the runs at 63b5001 and ba6dbef, and ``release_1_8_*`` the release run.

The fix
-------

The top bench run ``latency`` gained seven ``token_rate`` phases, each of which holds a backlog while the rasterizer
returns no credit and then reads it with every credit returned in the cycle after its beat. The figures below are the
run's own, at its seed 1, on the RTL of release 1.7 (this release's bench, built outside the repository with release
1.7's RTL, on 2026-12-26) and on this release's RTL (``tests/run_bench.sh`` at commit 3b2cf88).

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
   * - 64 tokens of a strip of two vertices and an empty invocation, slices 0 and 1 in turn (990)
     - 253.4
     - 991.2
   * - 128 tokens of a strip of three vertices and an empty invocation, slices in turn (990)
     - 334.5
     - 1000.0
   * - 128 tokens of a strip of five vertices and an empty invocation, slices in turn (990)
     - 456.1
     - 1000.0
   * - 160 random tokens, each on another slice than the token before, one to four strips of 2 to 32 vertices an
       invocation, 8% empty invocations (998)
     - 991.6
     - 1000.0
   * - the same with 5% empty invocations (998)
     - 997.7
     - 999.6

The lost cycle with strips of two falls at the release: the run that waits there was planned while its strip was
still open. In a bench copy with further phases, run at seeds 1 to 4 on this RTL, strips of three, four and five on
slices 0 and 1 in turn read 1000.0, strips of two on three slices in turn 994.4, and random tokens with 5% empty
invocations 999.5 to 1000.0. The phases of strips of two with a token per invocation, dealt in turn and under one
token keep 1000.0, and strips of one keep 517.2, 500.5 and 486.2.

The same bench copy put a strip and an empty invocation per token on one slice, more tokens than the slice can hold
before the release: with strips of two the rate read 704.4, with strips of three 875.6, while the slice wrote the
rest of its tokens. Such a token brings a descriptor a beat with strips of two, as strips of one do, and the slice's
one descriptor port bounds that rate (specification, "Slice"); the cause was not traced further, and the case is
listed in the README's open items.

Run ``mixed`` (phases ``empty_runs``) adds, four times, 24 random tokens of strips of two or three vertices with
empty invocations on random slices. The earlier short-strip phases, which lose a vertex on release 1.5's RTL, pass.

A bench probe kept outside the repository counted each allowance that came back unused without being tracked. On the
RTL of commit c756027 it counted none in the 18 runs of ``tests/run_bench.sh``, in ``empty_runs`` at seeds 1 to 8,
``mixed`` at seeds 1 to 12, ``token_rate`` at seeds 1 to 5, and ``workload``, ``workload_so``, ``draws``, ``stalls``
and ``spill_full`` at seeds 2 and 3, all of which pass; on this release's RTL it counted none in 52 runs of the same
kinds. With the rest cut to none in a copy of the RTL outside the repository, it counted none either in
``empty_runs`` at seeds 1 to 3, ``mixed`` at seed 5, and ``token_rate``, ``workload`` and ``draws`` at seed 1: no
bench phase shows that the rest is needed, and the rule rests on the argument in the specification.

The order path unit bench (``tb/unit/order/run.sh``), run by hand at seeds 1 to 10 on this RTL, passes ``empties`` at
nine seeds, where release 1.7's RTL missed at four, and misses at seed 10 with a lowest window of 994 beats, as
release 1.7's RTL does there. The same probe traced that window: slice 3 closes a strip of eight and three empty
invocations in four cycles in a row, the close-rate rule tracks the run's allowances for 31 cycles, and the switch
after the run waits five cycles. ``short_strips`` loses a vertex at seed 5 on this RTL and on release 1.7's alike,
and ``cut_through`` and ``cut_stalls`` fail at every seed as before (test plan, "Benches of one level"). Protocol
model test cases 2 and 10 pass.

The flat timing miss
--------------------

At ba6dbef the top's setup ECO stage (specification, "Floorplan") sized the combiner's SRAM write data from -79.4 ps
to +4.9 ps against its margin of 5 ps, and stopped there. Flat timing read ``wd_in[120]`` 6.7 ps slower, at -1.8 ps:
the path ends in an RVT ``OA331x2`` (106.5 ps) and a ``BUFx2`` that drives 12.5 fF (98.9 ps), which the stage had
left as they were, since its own reading met its margin. Sign-off read the top's worst path, an emit port into its
main register, at +1.25 ps, at least 3.7 ps below the stage's worst after the hold stage that follows. The stage now
keeps 10 ps in hand (commit b2b7ce5). In a working tree with the ba6dbef run's build, only the top's two last stages
ran again (14:58 to 15:05 UTC); the stage ended at +10.0 ps, flat timing read +10.9 ps setup at SS and +4.0 ps hold
at FF, and a sign-off run of the slack check alone +12.5 ps setup and +5.2 ps hold. The threshold voltage swaps of
the same stage change no cell on this layout; that was not traced.

The run
-------

A clean clone of commit b2b7ce5 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 15:21 to 16:37 UTC on 2026-12-26, in one make call. It ended with exit status 0
and "every sign-off run, own check and simulation passed". Lines of its log, with the clock items of the top's
sign-off report (``report.json``) after the slack line:

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 654 s
   slew/func/TT | 50.246 ps (at most 60), u_combiner.ov_data[54]$_DFF_P_/CLK; 0 of 15283 pins over
   port_skew/func/SS/clk | 0.041991 ns (at most 0.05), u_decoder.word[11]$_DFF_P_/CLK at 0.4354, mean 0.3934
   PASS  gatesim      24 of 24 items passed, 1244 s
   figures: ... synth_cells=45472 ... cell_area_um2=11481 wire_length_um=1.2905e+06 power_mw=311.15 period_ns=1 setup_slack_ns=0.012523 hold_slack_ns=0.005216
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21907 flops in 12 chains, 21907 scan flops in the netlist, 3914 shifts
   12 runs, 0 failed
   every sign-off run, own check and simulation passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7's top (commit 38cca99)
     - release 1.8's top
   * - setup at SS, hold at FF, hold at SS
     - +7.59 ps (``emit0_data[173]`` to its main register), +5.21 ps, +16.7 ps
     - +12.52 ps (``emit0_data[235]`` to ``u_emit0.main_word[235]``), +5.22 ps (``u_streamout.g_slot[7].data_q[67]``
       to ``g_slot[1].data_q[53]``), +25.4 ps
   * - clock-pin slew at TT, port register skew at SS (limits 60 ps, 50 ps)
     - 58.0 ps, 29.7 ps
     - 50.2 ps, 42.0 ps (``u_decoder.word[11]``)
   * - IR drop ``VDD``, ``VSS``, ``VDD_TS``
     - 2.33%, 1.93%, 0.07%
     - 2.33%, 1.93%, 0.07%
   * - power on the workload, TT
     - 311.05 mW
     - 311.15 mW
   * - synthesized cells, placed cells, cell area, wire
     - 45,314, 81,680, 11,427 um2, 1.270 m
     - 45,472, 82,038, 11,481 um2, 1.290 m
   * - own checks; flat setup at SS, hold at FF, least budget margins
     - 18 of 18; +6.1 ps, +5.5 ps, 42.9 ps and 41.8 ps
     - 18 of 18; +10.9 ps, +4.0 ps, 43.2 ps and 48.8 ps
   * - scan chains of the top
     - 3,811, 3,812, 3,812, 3,812
     - 3,817, 3,818, 3,818, 3,818
   * - hold at the SRAM inputs at FF, flow's last stage (an estimate)
     - +16.1 ps
     - +12.9 ps

The top's layout differs from the first run's at 63b5001 in every stage, since the merger's RTL changed, and the
figures move with it: setup at SS is 3.6 ps lower, hold at FF 1.7 ps higher, the clock-pin slew 2.9 ps higher, and
the port register skew at SS 7.8 ps higher, 8.0 ps under its limit. Flat timing and sign-off's slack repeat the
figures of the working tree in which the ECO stage's change was tried, to the tenth of a picosecond. The slice's
routed DEF is release 1.7's to the byte, and its figures repeat (+49.9 ps setup, +12.9 ps hold, IR 0.40%, power on
the workload 61.37 mW). The bench figures of both levels are unspilled 1000, spilled 990.6 with a spilled share of
26.5% and latency 6. Coverage of the top is 99.9% of lines (1,817 of 1,819) and 99.4% of branches (785 of 790), by
the design's own bench alone too, and mutants are caught 30 of 30 and 19 of 20 (control), 28 and 18 by the design's
own bench alone, survivor 92 as before. The bench run ``latency`` now takes about 177,000 cycles.

``make handoff``, ``make images`` and ``make unit-cells`` ran in the release clone after the run (16:42 to 16:46 UTC, and
``make -k handoff`` once more after them): both abstracts held to their GDS with 0 faults. The top's Liberty views,
held to timing sessions of the routed top, gave 84 arcs and 2 faults, so ``make handoff`` ended with exit status 2:
the falling setup arc of ``axi_rdata[0]`` reads -196.11 ps in the view against -200.27 ps in the session at SS (+4.17
ps against a tolerance of 4.00), and -153.92 against -157.81 ps at TT (+3.89 against 3.79); its hold arcs read about
4 ps lower in the view, within the tolerance. Every view was built and copied, the sensor's too under ``make -k``,
and the cause was not traced. The first run's layout at 63b5001 met the tolerance on all 84 arcs. The top's two
pictures were rendered anew, and the slice's two came out the same as release 1.7's to the byte. ``make unit-cells``
rewrote the cell counts per unit in ``checks/unit_cells.rst`` and the specification from the release netlists.

CI
--

``.ci/run`` on a clean clone of commit 34bf14d, with an empty ``HOME``, ran from 16:48 to 17:05 UTC on 2026-12-26
and ended with exit status 0 after every step of ``make ci`` (README, "Using the repository"), among them the
wrappers (12,076 checks passed), the top bench in the four-state simulator (12 runs, 0 failed), and the scan and
reset simulations of the routed slice.

What was not run
----------------

No ECO on release 1.7's routed top was tried: the change adds registers to the issuer and the planner, and a new
layout of the top was made instead. The sustained phases of strips of one vertex run only with a token per
invocation; under one token for all 2000 invocations they were not run. The phases with a strip and an empty
invocation per token on one slice, more than it holds, are not in the bench: they ran once in a bench copy. The ECO's
scripts and sign-off configuration of release 1.4 were not run; they run at commit d8c78ff. No second machine rebuilt
the release.
