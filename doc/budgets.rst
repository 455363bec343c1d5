Slice timing budgets
====================

Every slice port is registered on the slice side (interface reference, "Slice partition ports"), and every
top-level register that faces a slice lies in the spine. A path across the boundary is therefore a register
in the spine, a route over M7 to the slice's pin edge, and a register in the slice's pin-edge strip, or the
reverse. The slice constraints give the outside part of each such path as the port's input or output
delay, counted from the mean clock arrival at the registers. The same figures stand in the slice's sign-off
configuration, and the slice closes against them in each of its four placed contexts.

Route lengths
-------------

The lengths follow the top floorplan of the specification ("Floorplan"): a die of 462 by 314 um, slices of
about 220 by 122 um in two rows around a 60 um spine, and a 10 um channel between the two slices of a row.
The pin edge faces the spine, so a route crosses at most the spine's height and runs along it for the rest.
Lengths are the longest Manhattan distance from the unit's registers to the farthest pin of the group.

.. list-table::
   :header-rows: 1

   * - ports
     - unit in the spine
     - longest route
   * - ``emit_``
     - emit input register, under its emit port's column
     - 230 um (the column of ``emit1`` over ``u_slice0`` to the far end of ``u_slice1``'s emit pins)
   * - ``out_``, ``mrg_``, ``desc_``, ``spl_credit``
     - merger and combiner, east of the sensor
     - 240 um (the west end of a west slice's output bus to the merger)
   * - ``cfg_``, ``stat_``
     - command decoder and status encoder, at the west end
     - 400 um (to the middle of an east slice's pin edge)
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - reset distribution stage and the top's scan ends
     - 240 um

Delays
------

The figures below are static timing at the SS corner of a DFFHQNx2 launching into a BUFx8 and a route of
the given length on M7, cut into equal segments by BUFx8 repeaters and modelled as distributed RC with the
platform's M7 values (12.5 ohm and 0.147 fF per um), ending at the D pin of a second DFFHQNx2.

.. list-table::
   :header-rows: 1

   * - route
     - repeaters
     - clock to D pin
     - setup
   * - 0 um
     - 0
     - 126 ps
     - 9 ps
   * - 240 um
     - 1
     - 184 ps
     - 31 ps
   * - 400 um
     - 2
     - 284 ps
     - 25 ps

Clock to output of the launching register is 82 ps, so the route itself costs 102 ps at 240 um and 202 ps
at 400 um, about 0.45 ps per um with its repeaters. A margin of 50 ps covers detours around the sensor's
routing keep-out and the M6 bands, and the 5% derate on the route.

Budgets
-------

An input budget is clock to output, route and margin, and an output budget is route, setup and margin. Each is
rounded up to 50 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
     - derivation
   * - ``emit_valid``, ``emit_data``, ``emit_cut``, ``emit_end``, ``emit_empty``, ``mrg_``, ``spl_credit``,
       ``rst_n``, ``scan_in``
     - in
     - 250 ps
     - 184 + 50
   * - ``emit_ready``, ``out_``, ``desc_``, ``scan_out``
     - out
     - 200 ps
     - 102 + 31 + 50
   * - ``cfg_valid``, ``cfg_kind``, ``cfg_data``, ``stat_sel``
     - in
     - 350 ps
     - 284 + 50
   * - ``cfg_ready``, ``stat_value``, ``stat_idle``
     - out
     - 300 ps
     - 202 + 25 + 50

With 30 ps of setup uncertainty, the slice keeps at least 620 ps of its 1000 ps period for the route from a
pin to its port register or from a port register to its pin. In mode ``shift`` every port has 40% of the
10 ns period outside the slice. Minimum delays are 0 at every port, so hold is met at the boundary by the
registers on each side alone.
