Release 1.7
===========

Release 1.7 is release 1.6's design with a longer top bench run ``latency``. The rate with every strip of one vertex
had been listed as 517.2 beats per 1000 cycles, the figure of the ``token_rate`` phases, which read a backlog of 64
strips held in the slices and then 63 invocations in all. A sustained stream reads less. The slice needs two cycles
a beat for such strips, and the merger loses about one cycle at each switch to another slice's token, so the held
backlog's head start of 64 strips at a higher rate fades as the stream grows.

Two phases were added at the end of ``token_rate``. Each sends 2000 invocations of 16 strips of one vertex with a
token each, on slice 1 alone and dealt to the four slices in turn, and the invocations that the slices can't hold
wait in the emit ports and on the command link. Each must reach 16/33 of a beat per cycle (484.8 per 1000 cycles),
two cycles a beat with at most one lost cycle at each token switch. The listed miss (``signoff/pending``, README) is
now the dealt stream's figure. The RTL, constraints and flow did not change.

.. list-table::
   :header-rows: 1

   * - stream of strips of one vertex, rate from the 17th beat to the last
     - beats
     - beats per 1000 cycles
   * - 63 invocations on slice 1, a token each (release 1.6's figure)
     - 992
     - 517.2
   * - 2000 invocations on slice 1, a token each
     - 31,984
     - 500.5
   * - 2000 invocations dealt to slices 0 to 3 in turn, a token each
     - 31,984
     - 486.2

The dealt stream took 65,785 cycles against 63,902 on one slice, 1,883 cycles more over 1,999 token switches. With
500 invocations the two streams gave 502.1 and 490.3, so the rate still falls between 500 and 2000 invocations. A
first floor of 490 per 1000 cycles failed at 2000, and the floor was then derived from the two costs above.

To see the check fail, a copy of the RTL outside the repository held the issuer's ring reads for one cycle after each
new run was loaded. That merger read 471.9 in the dealt stream and failed the floor, and 969.9 with strips of two
dealt in turn, below the phases' goal of 990, while the one-slice streams kept their rates.

The run
-------

A clean clone of commit 38cca99 with a new, empty ``build/`` ran ``make signoff`` (four threads a layout stage,
``-j 8`` for each sign-off run) from 06:50 to 08:06 UTC on 2026-12-26, in one make call, while CI ran in another clone
for its first 20 minutes. It ended with exit status 0 and "every sign-off run, own check and simulation passed".

::

   SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 1632 s
   SIGNOFF PASS gsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 of 18 checks pass
   flat timing met in 4 sessions: setup, hold, the slice budgets of 4 copies and hold inside them
   SCAN 21883 flops in 12 chains, 21883 scan flops in the netlist, 3908 shifts
   12 runs, 0 failed

The sign-off bench run ``latency`` printed both sustained rates, on the RTL and on the final netlist alike::

   strips of one, a token per invocation, sustained: 31984 beats in 63902 cycles after the first 16, 500.5 per 1000 cycles
   strips of one, tokens dealt to the slices in turn, sustained: 31984 beats in 65785 cycles after the first 16, 486.2 per 1000 cycles

Every figure of both levels repeats release 1.6 (run record "Release 1.6"): the slice at +49.9 ps setup, +12.9 ps
hold and 61.40 mW, and the top at +7.59 ps setup at SS, +5.21 ps hold at FF, 58.0 ps clock-pin slew at TT, 311.05
mW, 45,314 synthesized cells and 11,427 um2, with flat timing at +6.1 ps and +5.5 ps. The top's routed DEF is the same
as release 1.6's to the byte. Coverage of the top is 99.9% of lines and 99.4% of branches, and mutants are caught 30
of 30 and 19 of 20 (control), survivor 92, as before. The bench run ``latency`` now takes about 144,000 cycles, and
the top's gate-level stage took 1632 s against 1686 s at release 1.6.

``tests/run_bench.sh`` ran its 18 runs at commit 3f2f03d in ``build/`` of the working tree (06:51 to 07:19 UTC), all
passing, and ``tests/run_model_cases.sh`` followed (07:19 to 07:41 UTC), protocol model cases 2 and 10 passing. CI passed at commits 3f2f03d and 9315545 in clean clones with an
empty HOME (exit status 0, 06:51 to 07:10 and 08:10 to 08:25 UTC). ``make handoff`` and ``make images`` ran in the release clone after the run (08:06 to 08:10 UTC): both abstracts held
to their GDS with 0 faults, the top's Liberty views to timing sessions with 84 arcs and 0 faults, and the pictures
came out the same as release 1.6's to the byte.

What was not run
----------------

The sustained phases run only with a token per invocation; under one token for all 2000 invocations they were not
run. The ECO's scripts and sign-off configuration were not run; they run at commit d8c78ff. No second machine
rebuilt the release.
