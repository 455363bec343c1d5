Temperature alert ECO: layout trials
====================================

The layout ECO of the temperature alert (specification at commit d8c78ff, "Temperature alert (ECO on release 1.3)",
Layout ECO) was built up on a copy of release 1.3's build, four threads a stage, with the patched synthesis of the
release's script and settings. Each trial ran the stages from the patch on, and timing was read in the stages' own
sessions and, for from trial 5 on, in sessions that time the DEF as sign-off does (func at SS and FF, shift at SS and
FF).

.. list-table::
   :header-rows: 1

   * - trial
     - patch
     - setup after ``8_setup``
     - what it showed
   * - 1
     - 597 cells added, 701 removed, cells at the mean of their nets' cells
     - -280 ps, with 1,800 slew buffers on 1,669 nets all over the top
     - the slew repair works on every net unless the standing ones are held
   * - 2
     - the same, standing nets held, ``-area_per_period 30``
     - -355 ps at the entries' clock gates, 143 ends
     - the repair set these ends apart and stopped; ``sts_ready`` was ten cells deep in the copied count
   * - 3
     - 1,324 cells, every end that ``sts_ready`` reaches split on it
     - not reached: the router still had 4,083 violations after 12 minutes
     - splitting at the 206 ends doubled the cones and crowded the spine; stopped
   * - 4
     - 657 cells, nets split where they fan out to four, cofactors from nets ``sts_ready`` does not reach
     - -92 ps, 71 ends, ``reading_request`` to an entry gate
     - the critical path ran 155 um to 34 um and back over seven buffers: cells at the mean of their nets zigzag
   * - 5
     - 658 cells, each cell at the median of the ends that it feeds
     - -6.2 ps; sign-off's timing -1.0 ps at ``u_status.room``, hold +2.1 ps at FF
     - ``room`` is one end, so its cone was not split
   * - 6
     - 737 cells, 16,384 patterns, ends split too where ``sts_ready`` is more than three cells deep
     - sign-off's timing +4.9 ps at SS, hold +2.1 ps at FF and +15.9 ps at SS, shift met
     - the ECO's equivalence, structure and frozen checks pass; flat timing missed by 15.0 ps at the combiner's
       SRAM writes, and the full sign-off run found 38 nets without parasitics and 27 clock pins over 60 ps of
       slew at TT (94.2 ps), all at the new registers, whose 14 decoder registers hung on one combiner leaf
   * - 7
     - new registers two to a leaf, each beside its neighbour, and bracket-escaped names
     - sign-off's timing -3.5 ps at SS (``reading_request`` to ``room``), hold -1.0 ps at FF on a scan input
     - the decoder's own leaves came 10 ps later; the hold repair could not buffer the standing scan net
   * - 8
     - a new clock buffer for each group of new registers, fed from the net of the neighbour's leaf driver; setup
       and hold repair free to buffer standing nets on failing paths
     - sign-off's timing +5.2 ps at SS, hold +1.6 ps at FF and +18.3 ps at SS, shift met
     - the ECO of release 1.4's first build; its sign-off failed on clock-pin slew alone, 71.0 ps at TT on 16 new
       register pins, whose buffer stood at the scan neighbour's place, 55 um away
   * - 9
     - each group's clock buffer at the centre of its registers, fed from the nearest standing leaf driver's input
       net of the same root
     - -0.4 ps in the stage; sign-off's slack check -56.9 ps at SS (``sts_ready`` to ``u_status.alert_pending``),
       27 ends
     - the FF hold repair had put a 117 ps delay cell (``HB4xp67``) on the port net of ``sts_ready``, ahead of every
       path from the port, for four status registers 32 ps short at FF; that session sees FF alone
   * - 10
     - the same patch; the FF hold repair first on nets that touch a new cell, then on any net
     - -0.4 ps in the stage; sign-off's slack and clocks checks: setup +4.03 ps at SS, hold +1.91 ps at FF, clock-pin
       slew 55.07 ps at TT
     - the four delay cells went on new nets; the build of release 1.4 (run record "Release 1.4"), whose flat
       timing then missed setup at SS by 10.1 ps at one entry gate enable
   * - 11
     - the same patch; the setup stage's repair to a margin of 25 ps in place of 5
     - -12.3 ps in the stage, with 394 setup buffers in place of 228; flat timing -8.0 ps at SS,
       ``reading_request`` to ``u_status.room``, 2 ends
     - a wider margin moves the flat miss to another end of the same cone and does not clear it; not taken

Trials 9 to 11 ran on a copy of the build of release 1.4 (run record "Release 1.4", commit c1cc7a4), with ``signoff
run signoff/gsr_top_eco.toml --only clocks,slack`` in a folder of its own for each. Trial 10's clocks check failed on
one item only, the pending row of the slew miss under which nothing failed any more; the row was then removed.
Trial 11 ran the ECO's layout and flat timing (``make eco-layout eco-flat-timing``) alone.

Trial 2's worst path, in the stage's session, went from the port through the copied count to the gate::

   sts_ready (in)                                   878.3
   port_buffer_sts_ready/Y (BUFx4_ASAP7_75t_R)      916.1
   _053316_/Y (AND2x6_ASAP7_75t_L)                  949.3
   ...  ten copied cells and six buffers
   u_status.g_entry[1].u_entry_gate.u_cell/ENA     1544.6   required 1191.7, slack -352.9

In release 1.3 the same gate's enable met with 34.6 ps, through five cells that the placement stage had rebuilt. The
repairs of the ECO keep to sizes and buffers on the new cells, since the standing cells are held, so the split is what
shortens the port's path.

Trial 4's equivalence and frozen checks (``signoff run --only frozen,equiv,structure,rtl``) gave::

   FAIL  equiv        5 of 6 items passed, 275 s
           fail registers: 2 of 15239 registers' next states differ from the synthesised netlist: u_decoder.errors[31], u_status.result[10]
   PASS  frozen       7 of 7 items passed, 289 s

With 4,096 patterns the error counter's top bit never saw the 31 ones below it that its new logic needs, so it was
not taken as a changed end, and a net in the cone of ``result[10]`` matched a routed net that differs only in a
pattern the simulation did not draw. The patterns that set a bus's bits alike found the first, and the larger count
the second; trial 6's equivalence check passed. In trial 2 the repairs had moved a standing inverter (``_051476_``)
by 0.108 um and 765 more cells had changed place or gone, as the frozen check of that build showed. dont_touch alone
leaves the repairs free to shift standing neighbours of their buffers, so from trial 4 on the standing cells are
also locked while the repairs run, and the frozen check found no moved cell.
