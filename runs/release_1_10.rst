Release 1.10
============

Release 1.10 is a new layout of both levels from the RTL of commit 4e11cd7, which changes the slice's descriptor
queue and the order merger's tracking. Release 1.9 lost a vertex and hung with tokens of a strip of four vertices and
five empty invocations on slice 1 and a strip of three on slice 2 in turn. Its planner left the item of a token's
closing empty record untracked, and cleared its count of empty records behind slice 1 when slice 2's strip of three
was read. The run that read slice 1's next strip then went untracked while the slice still passed the empty
invocations of the token before, one a cycle. An allowance that arrived in such a cycle was dropped. Its drop came
back after the run had ended on its budget and was counted in slice 2's next run, so the strip's last beat never got
an allowance. With each slice's tokens two in a row the same slice passed its joined empty invocations one a cycle,
and the merger tracked every strip behind them, so each switch waited about six cycles: 0.40 beats per cycle with a
strip of two vertices and an empty invocation per token, 0.38 with three and two, 0.45 with four and three.

In the slice, an entry now leaves the window with its joined empty invocations in one cycle, at its strip's last beat
or at its pass, once the granted total covers the last of them. An empty invocation reports on ``desc_cut`` whether
it joined. It joins the staged entry until the next closing strip needs the stage, which is now the only cycle in
which the stage is written into the SRAM, and joins the window's newest entry in slot 0 or 1 while that entry holds
two unread beats, so that a held backlog keeps its first strips' empty invocations in their entries too. The merger
counts, for each slice, the entries that the slice passes over since its last strip read from the ring, from that
flag, up to 64, and lowers the count by one a cycle while the slice is settled (seven cycles at rest with nothing of
it in the issuer and no token of it waiting for its grant). A strip behind two or three passed entries is tracked
unless it is read first after five or six cycles at rest, one behind four or more always. A grant of a token of empty
invocations ends a rest, and a run ends on its captured close behind passed entries only once they are surely passed
(specification, "Slice", "Order merger" and "RTL freeze").

The release took five runs of ``make signoff`` in clean clones, on five commits:

.. list-table::
   :header-rows: 1

   * - commit, time (UTC, 2026-12-27)
     - what it held
     - result
   * - b6eb3ea, from 14:55
     - the first RTL of this release: whole entries, the join flag, the passed-entry count and its decay
     - the slice's sign-off passed (setup +34.8 ps, hold +15.4 ps); stopped in the top's sign-off, since the new
       held phases with each slice's tokens two in a row read 422.6 (2+1), 700.0 (3+2) and 734.4 (4+3) on its
       RTL: an empty invocation that came a cycle after its strip's close found the stage already written, and the
       first strips of a held backlog, which enter the window at their start, took none
   * - c842a4b, 15:14 to 16:23
     - the stage written only when a close needs it, joins in slots 0 and 1, and care only after an untracked
       allowance came back unused
     - every run passed (top setup +23.1 ps at SS, hold +2.5 ps at FF; flat +10.3 ps, +3.4 ps); its mutant check left
       the top's draws 18 and 93 alive, for which the bench gained phases
   * - 4789852, from 16:28
     - the same RTL with those phases
     - stopped in the top's layout for the trial below
   * - 4e11cd7, 16:38 to 17:56
     - care again after any unused allowance for a known beat, tracked or not, as in release 1.9
     - the slice passed (its RTL and layout are those of c842a4b); the top's sign-off failed on port register skew
       alone, and the run was stopped after it
   * - eefcba0, 17:55 to END
     - the RTL of c842a4b again
     - the release run below

Care after an unused allowance for a known beat starts 127 cycles in which every allowance is tracked. Commit c842a4b
starts it only for an untracked one, since a tracked one was expected to find no beat. The order path unit bench's
``short_strips``, whose slice model drops first reads that the slice never drops, loses a vertex at every seed from 1
to 10 under that rule and at seeds 5 and 8 under release 1.9's, while the top bench reads the same under both. The
trial at 4e11cd7 took release 1.9's rule back. Its top met every timing check but one:

::

   FAIL  clocks ... port_skew/func/SS/clk 0.062356 ns (at most 0.05), u_decoder.word[56]$_DFF_P_/CLK at 0.4344,
         mean 0.3721; 7 of 3341 port registers over
   SIGNOFF FAIL gsr_top (not signed off): 28 passed; failed: clocks

The trial's RTL differs from that of c842a4b by one register and a few gates of the merger, and the tree built on its
placement clocked seven of the command decoder's port registers 62 ps after the mean. The layout of c842a4b met the same check at 35.4 ps. A mend of
the tree was not tried, because the wider rule guards only against drops that the probe has never seen, and the RTL
went back to that of c842a4b, whose layout had passed. In ``runs/runs.csv`` the rows ``release_1_10_first_*`` hold
the run at c842a4b, ``release_1_10_trial_*`` the one at 4e11cd7 and ``release_1_10_*`` the release run.

The fix
-------

The top bench gained the phases of the test plan's ``stalls`` (``empty_sweep``), ``empty_mixes`` and ``token_rate``
rows, and two more sets of phases for the merger's rest and settled rules. The figures below are at seed 1 on the RTL
of release 1.9 (this release's bench, built outside the repository with release 1.9's RTL) and on this release's RTL
(the release run's sign-off bench runs).

.. list-table::
   :header-rows: 1

   * - phase (floor)
     - release 1.9's RTL
     - this release's RTL
   * - ORDER 1/6 and 2/1 three times over, a strip of four and five empty invocations on slice 1, a strip of three on
       slice 2
     - the fourth vertex of slice 1's third strip lost, ``idle`` 0xf5 after a hang
     - every vertex in order
   * - 300 phases of two slices in turn, a strip of 2 to 6 vertices and 2 to 7 empty invocations against a strip of 1
       to 5, credits free and held
     - 33 fail: 27 lose a vertex and hang, 6 send slice a's last vertex after slice b's strip
     - all pass
   * - 24 random mixes of ``mixed +seed=5``
     - 3 fail
     - all pass
   * - a strip of two and an empty invocation per token, two in a row on each slice; random slices (990)
     - 404.3; 662.7
     - R21A; R21B
   * - a strip of three and two empty invocations, two in a row; random slices (990)
     - 377.1; 371.5
     - R32A; R32B
   * - a strip of four and three empty invocations, two in a row; random slices (990)
     - 449.8; 449.8
     - R43A; R43B
   * - a strip of three and two empty invocations, slices 0 and 1 in turn (990)
     - 606.6
     - R32C

The one lost cycle with strips of two falls at the release of the held backlog. Every earlier phase reads as before,
among them 1000.0 in the four held rows and the stream of release 1.9, 995.9 and 991.2 with a strip of two and an
empty invocation per token on four and on two slices in turn, 667.8, 508.6 and 501.3 on one slice at its emit port's
rate, and 517.2, 500.5 and 486.2 with strips of one. In a bench copy with the remaining rows of held tokens, 3+1,
4+2, 5+2, 6+3, 5+4 and 8+4 with each slice's tokens two in a row and on random slices all read 1000.0.

The bench probe (``make bench-probe``, test plan "Checks") fails when an allowance that the issuer left untracked
comes back unused. On release 1.9's RTL it fires in the six-token phase at cycle 56 and in 7 sweep phases that lose no
vertex. On this release's RTL it found none in the 22 runs of ``make bench-probe`` (index_wrap among them), in 24 more
sets of ``empty_mixes`` (seeds 1 to 12 and 100 to 1200) and in ``mixed`` at seeds 1 to 9.

``index_wrap`` takes 4,237,626 cycles, against 4,237,644, and 98 s in ``make bench-probe``. The order path unit bench at seeds 1 to 10 misses in
``empties`` at seed 10 (994 against 1000), ``short_strips`` at seeds 5 and 8, and ``cut_through`` and ``cut_stalls`` at
every seed (test plan, "Benches of one level").

The run
-------

RUNTEXT

What was not run
----------------

No ECO on release 1.9's routed layouts was tried: the change touches the slice's descriptor queue and read control and
the merger's planner and issuer, and both levels were laid out anew. The protocol models were not run again, and their
merger model does not hold the slice's descriptor window. The rows of held tokens beyond the bench's were run once, in
a bench copy. The rest thresholds and the 15 cycles before a run ends on its captured close behind passed entries are
not shown to be needed by a failing phase. The ECO's scripts and sign-off configuration of release 1.4 were not run;
they run at commit d8c78ff. No second machine rebuilt the release.
