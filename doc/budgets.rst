Slice timing budgets
====================

Every slice port is registered on the slice side at its pin edge (interface reference, "Slice partition ports"), and
every top-level register that faces a slice lies in the spine. A path across the boundary is therefore a register in
the spine, a route over M7, possibly some logic in the top, and a register in the slice's pin-edge strip, or the
reverse. The slice constraints give the part of each such path that lies outside the slice as the port's input or
output delay, counted from the mean clock arrival at the slice's registers. One set of figures must hold in all four
placed copies (``u_slice0`` to ``u_slice3``), and the same figures stand in the slice's sign-off configuration.

At 1000 ps with 30 ps of setup uncertainty, 970 ps are shared between the slice and the top. The slice needs only
the path from its pin to the port register and that register's setup time, or the path from the port register to its
pin, so most of the period goes to the top, which routes up to 285 um and passes up to seven gates before its first
register.

Derivation
----------

Each side's need is the worst path of the port group over its four copies, at the SS corner:

- The slice's need is its worst path from the pin to the register, setup included, or from the register's clock to
  the pin, both counted from the mean clock arrival, on the routed and extracted slice (period less setup uncertainty,
  less the budget, less the slack of the port's worst path).
- The top's need is what the routed top uses of the budget in flat timing across both levels (reference "Flat
  timing"), the budget less the port group's margin, in the copy where it is largest.

The budget leaves the slice its need plus 50 ps, rounded up to 10 ps, and gives the top the rest. Where the two needs
and both margins do not fit into 970 ps, the time left over is split evenly and rounded to 10 ps. A path laid out
against a loose budget says little about the slice's need, because repair stops once the path meets its budget: the
slice routed for the earlier budgets (input 250 to 350 ps, output 200 to 350 ps) took up to 434 ps from an
``out_data`` register to its pin. The slice's need below is therefore taken from the slice routed with budgets raised
close to the ones derived here, and the slice routed with the final budgets is shown beside it.

Flat timing of the routed databases of the run records "Sign-off of the routed slice" and "Second layout of the top"
(``make flat-timing``) gives the top's needs, in ``func`` at SS:

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - slice, earlier layout (ps)
     - slice need (ps)
     - top need (ps), copy and pin
     - budget (ps)
     - slice slack, final layout (ps)
     - top margin (ps)
   * - ``emit_valid``, ``emit_data``, ``emit_cut``, ``emit_end``, ``emit_empty``
     - in
     - 460.2
     - 410.3
     - 346.5, ``u_slice3`` ``emit_valid``
     - 460
     - 108.7
     - 113.5
   * - ``emit_ready``
     - out
     - 273.6
     - 223.5
     - 427.1, ``u_slice3``
     - 690
     - 46.2
     - 262.9
   * - ``out_data``
     - out
     - 433.5
     - 250.0
     - 540.9, ``u_slice1`` ``out_data[24]``
     - 670
     - 52.6
     - 129.1
   * - ``out_valid``, ``out_spill``, ``out_last``
     - out
     - 282.9
     - 220.0
     - 731.6, ``u_slice3`` ``out_spill``
     - 740
     - 14.9
     - 8.4
   * - ``mrg_grant``, ``mrg_count``, ``mrg_read``, ``mrg_skip``
     - in
     - 217.0
     - 195.5
     - 650.5, ``u_slice2`` ``mrg_count[4]``
     - 720
     - 66.1
     - 69.5
   * - ``desc_``
     - out
     - 305.8
     - 265.5
     - 359.1, ``u_slice3`` ``desc_spill``
     - 650
     - 37.1
     - 290.9
   * - ``spl_credit``, ``spl_clear``
     - in
     - 206.0
     - 189.2
     - 566.3, ``u_slice3`` ``spl_credit``
     - 730
     - 59.9
     - 163.7
   * - ``cfg_valid``, ``cfg_kind``, ``cfg_data``
     - in
     - 333.9
     - 309.3
     - 505.8, ``u_slice3`` ``cfg_valid``
     - 610
     - 71.7
     - 104.2
   * - ``cfg_ready``
     - out
     - 310.5
     - 241.4
     - 582.5, ``u_slice3``
     - 670
     - 39.9
     - 87.5
   * - ``stat_sel``
     - in
     - 190.3
     - 179.4
     - 574.0, ``u_slice2`` ``stat_sel[0]``
     - 740
     - 40.7
     - 166.0
   * - ``stat_value``, ``stat_idle``
     - out
     - 309.7
     - 284.1
     - 634.6, ``u_slice3`` ``stat_value[3]``
     - 660
     - 28.2
     - 25.4
   * - ``rst_n``
     - in
     - 197.2
     - 177.3
     - 212.1, ``u_slice3``
     - 740
     - 72.9
     - 527.9
   * - ``scan_in``
     - in
     - 194.1
     - 182.2
     - 637.4, ``u_slice1`` ``scan_in[0]``
     - 730
     - 70.4
     - 92.6
   * - ``scan_out``
     - out
     - 338.3
     - 249.8
     - 589.2, ``u_slice0`` ``scan_out[1]``
     - 670
     - 47.6
     - 80.8

The slice slack is that of the slice routed with these constraints (``make gds-slice``), extracted and timed at SS.
Its repair stops at 10 ps of slack, so a path of the final layout may use more of its share than the slice's need in
the table. The top margin is the budget less the top's need. The slice's sign-off run on this layout reads 38.9 ps of
setup at SS (``stat_sel[0]``), 43.0 ps at the outputs (``out_valid``) and 9.5 ps of hold at FF (``emit_data[30]``),
with every check passed but the comparison with the recorded figures of the earlier layout.

The emit inputs keep 460 ps, 40 ps less than the rule gives, because the top needs only 347 ps there. The 40 ps
stay with the slice's longest port path, from ``emit_valid`` to the enable of the clock gate of the slice's input
register, whose gate is clocked near the root of the tree, about 160 ps ahead of the registers.

Two groups do not fit with 50 ps on each side. The control bits of the output bus need 952 ps between the two sides,
because the merger's beat stage decides on ``out_valid`` and ``out_spill`` in up to seven gates before its first
register, and the status outputs need 919 ps. Both budgets split the rest evenly, which leaves the top 8.4 ps and
25.4 ps on its present layout. The data bits of the output bus take their own budget, since they meet the merger's
select register after two gates.

Flat timing with the slice routed to these constraints in place of the signed-off one, in the same routed top, meets
every setup budget at SS in all four copies, with at least 17.6 ps to spare (``out_spill`` of ``u_slice3``), 34.6 ps at
``stat_value`` and 54.1 ps at ``mrg_``.

Hold budgets
------------

A minimum input delay is the shortest time from the top's launching register to the slice pin, and a minimum output
delay less than zero is a promise by the slice that its output stays unchanged for that long after the mean clock
arrival, on top of the hold uncertainty. Both are counted from the mean clock arrival of each copy, which the top's
tree sets apart by up to 12.4 ps at SS and 9.3 ps at FF:

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - SS
     - 345.2 ps
     - 343.5 ps
     - 355.9 ps
     - 354.7 ps
   * - FF
     - 194.9 ps
     - 191.6 ps
     - 200.9 ps
     - 199.7 ps

Every input keeps a minimum delay of 0. The top's shortest path to a slice input arrives at least 84.8 ps after the
mean at SS and 44.2 ps at FF (``scan_in[0]`` of ``u_slice2`` at both), so the top has that much to spare, and the slice
keeps its own hold repair for what its clock tree adds.

At several outputs the top's shortest path to its capturing register is shorter than the clock skew between that
register and the copy's registers, so the top needs the slice's output to stay unchanged for a while after the mean
arrival. The slice's own output register and buffer give it that time without repair. The minimum output delay is the
smaller of the two, with 20 ps of margin each: the slice's own time at FF less 20 ps, rounded down to 5 ps, or the
top's need plus 20 ps, rounded up to 5 ps, and never above 0. The output bus takes the figure of its data bits.

.. list-table::
   :header-rows: 1

   * - ports
     - top need at SS / FF (ps)
     - slice own at FF, earlier layout (ps)
     - minimum delay (ps)
     - slice hold slack at FF, final layout (ps)
     - top margin at SS / FF (ps)
   * - ``emit_ready``
     - -14.5 / -3.3
     - 70.7
     - -20
     - 40.0
     - 34.5 / 23.3
   * - ``out_data``
     - 75.7 / 39.6
     - 53.7
     - -30
     - 21.2
     - -45.7 / -9.6
   * - ``out_valid``, ``out_spill``, ``out_last``
     - -8.2 / -2.4
     - 63.2
     - -30
     - 31.7
     - 38.2 / 32.4
   * - ``desc_``
     - 64.0 / 42.3
     - 69.8
     - -45
     - 33.6
     - -19.0 / 2.7
   * - ``cfg_ready``
     - -5.3 / 9.3
     - 85.0
     - -30
     - 42.1
     - 35.3 / 20.7
   * - ``stat_value``, ``stat_idle``
     - 45.7 / 32.6
     - 63.2
     - -40
     - 21.0
     - -5.7 / 7.4
   * - ``scan_out``
     - -40.4 / -21.7
     - 81.8
     - 0
     - 67.2
     - 40.4 / 21.7

The top's need is the hold margin that flat timing reports against a minimum delay of 0, with its sign turned: the
time after the mean arrival, plus the hold uncertainty, before which the top's capturing register sees the slice's
output change. Where it exceeds what the slice gives (``out_data``, ``desc_`` and ``stat_value`` at SS, ``out_data``
at FF), the top must add the difference itself, which it sees through the budget view below. Until it does, the top
fails hold flat against the slice routed to these constraints, whose output paths are shorter than before: three
endpoints at SS, by up to 6.5 ps, from ``out_data`` of ``u_slice2`` into the spill write combiner's input registers,
and one at FF by 0.1 ps.

Output loads
------------

Each output group's load is the largest routed wire and pin capacitance that the top hangs on it, over the four
copies, plus a fifth, rounded up to 5 fF. These are the loads of the routed top of the run record "Second layout of
the top", extracted as for flat timing:

.. list-table::
   :header-rows: 1

   * - ports
     - routed load (fF), copy and pin
     - load in the constraints (fF)
   * - ``out_``
     - 14.77, ``u_slice2`` ``out_data[94]``
     - 20
   * - ``desc_``
     - 10.55, ``u_slice3`` ``desc_close``
     - 15
   * - ``stat_value``, ``stat_idle``
     - 11.73, ``u_slice0`` ``stat_value[1]``
     - 15
   * - ``scan_out``
     - 9.73, ``u_slice0`` ``scan_out[0]``
     - 15
   * - ``cfg_ready``
     - 7.86, ``u_slice1``
     - 10
   * - ``emit_ready``
     - 6.43, ``u_slice0``
     - 10

The top drives the slice inputs with transitions of up to 97.7 ps (``emit_data``), 90.4 ps (``mrg_``), 89.0 ps
(``spl_``) and 87.4 ps (``cfg_``) at SS, where the driving cell of the slice constraints (``BUFx4_ASAP7_75t_R``)
gives about 13 ps. The slice closes with the buffer's edge, and the budget view charges a slower edge to the top.

Mode ``shift``
--------------

In mode ``shift`` every port has 40% of the 10 ns period outside the slice, as at the top's own ports, except
``scan_in`` and ``scan_out`` with 50%. A slice scan port is joined straight to a scan port of the top, which already
leaves 40% of the period outside the top, and the route between the two takes up to 187 ps more at SS. The minimum
delays are those of ``func``, because the outputs come from the same registers in both modes.

Budget timing view
------------------

The top's placement, clock tree and repair must see each slice pin at its budget rather than at the slice's own,
shorter delay, so that the top's paths come within what the slice constraints leave them. ``flow/slice_budget_view.py``
writes a timing view of the slice for each corner (``gsr_slice_budget_ss.lib``, ``_tt``, ``_ff`` beside the slice's
own views, ``make budget-views-slice``). It takes the pins, buses, capacitances, transitions and clock arcs from the
slice's own view of the corner, the budgets and loads from ``constraints/gsr_slice_func.sdc``, and the mean clock
arrival L at the registers, which the session that writes the slice's own view measures and writes beside it
(``gsr_slice_CORNER.arrival``). Each port with a budget gets these arcs, with T the period, U and Uh the setup and
hold uncertainty:

.. list-table::
   :header-rows: 1

   * - arc
     - value
   * - input setup
     - T - U - L - Dmax
   * - input hold
     - L + Dmin - Uh
   * - clock to output, late
     - L + T - U - Omax
   * - clock to output, early
     - L + Uh - Omin

Checked with the top's timer, the SS view of the final layout (L = 168.1 ps) gives 341.9 ps of setup and 158.1 ps
of hold at ``emit_data[5]``, 81.9 ps of setup at ``mrg_count[4]``, and from the clock 468.4 and 208.1 ps to
``out_data[100]``, 398.4 and 208.1 ps to ``out_spill`` and 488.4 and 223.1 ps to ``desc_spill`` at the constraints'
loads, which agrees with the table to within the 0.1 fF of the pin's own capacitance.

Both checks are judged at the budget at every corner. Each view holds the late and the early clock-to-output arc of
an output as two arcs (the early one marked by a condition, as in the slice's own view), and the timer takes the late
one for setup and the early one for hold. The slice's constraints apply the same budgets at every corner, so the
view of each corner carries all four values with that corner's own L (168.1, 121.1 and 95.1 ps at SS, TT and FF). Setup
at FF and hold at SS are thus covered by the same figures as the slice's own sign-off, and no view needs to stand in
for another corner.

The budget holds at the constraints' load and for an ideal edge, and the view keeps the slice's own sensitivity beyond
them. A heavier load than the constraints' adds what it adds in the slice's own view to the late arc, and a lighter
one takes it off the early arc. A slower input edge adds to the setup time what it adds in the slice's own view, and a
slower clock edge shifts every arc as it shifts the slice's clock tree. Ports without a budget (``clk``, ``scan_en``,
``test_mode``) keep the slice's own arcs. The generator stops on a budget port that the view lacks, a line of the
constraints that it cannot read, an output without both arcs, or a budget that is not counted from the mean arrival.

Two effects of the top's own constraints apply to the view as to any cell. Before the tree is built, with ideal
clocks, the timer takes the slice's internal clock latency off its arcs, the longest for a launch and the shortest
for a capture, which at SS leaves setup and hold about 20 ps looser than the budget at inputs and 30 ps at outputs.
From the tree on, the clocks are propagated and the budgets are exact. The top's 5% derate also scales the
clock-to-output arcs, by 20 to 25 ps late and 10 ps early at SS, although the budget already contains the slice's own
derate.

Read with the view of its corner in place of the slice's own, the routed top of the run record "Second layout of the
top" shows per port group, in its worst copy:

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``emit_`` in
     - 93.2
     - 117.0
     - 54.3
   * - ``emit_ready``
     - 235.9
     - -15.2
     - 1.4
   * - ``out_``
     - -14.3
     - -115.2
     - -42.1
   * - ``mrg_``
     - 29.1
     - 141.5
     - 67.8
   * - ``desc_``
     - 265.0
     - -69.2
     - -20.6
   * - ``spl_``
     - 125.3
     - 182.1
     - 85.6
   * - ``cfg_`` in
     - 83.5
     - 112.9
     - 53.5
   * - ``cfg_ready``
     - 62.2
     - -2.2
     - 4.0
   * - ``stat_sel``
     - 140.5
     - 159.5
     - 78.1
   * - ``stat_value``, ``stat_idle``
     - -0.2
     - -70.0
     - -22.3
   * - ``rst_n``
     - 512.7
     - 124.7
     - 60.0
   * - ``scan_in``
     - 41.7
     - 96.2
     - 44.6
   * - ``scan_out``
     - 59.8
     - -19.7
     - -9.1

These are the figures that the top must meet. They fall below the margins of the tables above by the derate, by the
slow edges at the slice inputs (up to 40 ps at ``mrg_``) and, for hold, by the outputs whose routed load lies well
below the constraints' load, where the slice's output is faster than at its budget.
