Slice timing budgets
====================

Every slice port is registered on the slice side (interface reference, "Slice partition ports"), and every
top-level register that faces a slice lies in the spine. A path across the boundary is therefore a register
in the spine, a route over M7 to the slice's pin edge, and a register in the slice's pin-edge strip, or the
reverse. Some slice outputs meet logic in the top before their register, as listed below. The slice constraints give the outside part of each such path as the port's input or output
delay, counted from the mean clock arrival at the registers. The same figures stand in the slice's sign-off
configuration, and the slice closes against them in each of its four placed contexts.

Route lengths
-------------

The lengths are taken from the placed top of the trial netlist (run record "Trial netlist"): a die of 431.352 by
317.250 um, slices of 206.280 by 112.320 um in two rows around a spine of 83.97 um (y 116.640 to 200.610), and a
channel of 10.152 um between the two slices of a row. Each length is the longest Manhattan distance, over the four
slices, from a slice pin to the top register that drives or captures it. Where cells other than buffers lie between an
output pin and its register, the length is summed over the placed cells of the path, and the logic levels are given.

.. list-table::
   :header-rows: 1

   * - ports
     - top register, as placed
     - longest route
     - logic levels in the top
   * - ``emit_`` in
     - emit input register, in the spine under the emit port's column
     - 98 um (``u_slice3``)
     - 0
   * - ``emit_ready``
     - clock gate enable of the emit input register
     - 110 um (``u_slice3``)
     - 2
   * - ``mrg_``
     - merger issuer, x 158 to 194 um, west of the sensor
     - 219 um (``mrg_count`` to ``u_slice2``)
     - 0
   * - ``spl_credit``, ``spl_clear``
     - combiner, x 198 um
     - 165 um (``u_slice3``)
     - 0
   * - ``desc_``
     - merger's ``desc_`` capture registers, x 148 to 183 um
     - 197 um (``u_slice3``)
     - 0, 1 for ``desc_start`` and ``desc_close``
   * - ``out_data``
     - merger select register
     - 285 um (``u_slice1``), 228 um to the first gate
     - 2
   * - ``out_valid``, ``out_spill``, ``out_last``
     - merger beat stage and combiner input registers
     - 265 um (``u_slice3``)
     - up to 7
   * - ``rst_n``
     - the slice's own distribution stage
     - 23 um
     - 0
   * - ``cfg_`` in
     - decoder message registers, x 92 to 162 um
     - 100 um (``u_slice1``)
     - 0
   * - ``cfg_ready``
     - decoder ready register
     - 210 um (``u_slice3``)
     - 5
   * - ``stat_sel``
     - status encoder select register, x 137 um
     - 264 um (``u_slice2``)
     - 0
   * - ``stat_value``, ``stat_idle``
     - status encoder result register, decoder idle flag
     - 279 um and 260 um (``u_slice2``)
     - 2

The planned floorplan put the merger east of the sensor and the decoder and status encoder at the west end, which
gave 240 um for the merger's ports and 400 um for ``cfg_`` and ``stat_``. As placed, the merger's slice-facing
registers lie west of the sensor and the decoder and status encoder near the middle of the west half, so the east
slices set the longest routes of both groups. The scan ports run to the top's chain ends and are not listed.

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
rounded up to 50 ps. The budgets are those of the slice's sign-off configuration. The last column applies the delay
figures above, interpolated linearly in the route length, to the placed routes. Logic levels on the top's side of an
output are not in the derivation and come on top of the figure given.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
     - placed route, derivation figure
   * - ``emit_valid``, ``emit_data``, ``emit_cut``, ``emit_end``, ``emit_empty``, ``mrg_``, ``spl_credit``,
       ``spl_clear``, ``rst_n``, ``scan_in``
     - in
     - 250 ps
     - 219 um, 179 + 50 = 229 ps, holds
   * - ``emit_ready``
     - out
     - 200 ps
     - 110 um, 71 + 31 + 50 = 152 ps and two gates, 48 ps left for them
   * - ``desc_``
     - out
     - 200 ps
     - 197 um, 92 + 31 + 50 = 173 ps and one gate, holds
   * - ``out_``
     - out
     - 350 ps
     - 285 um, 130 + 31 + 50 = 211 ps before two gates (``out_data``), and 265 um, 118 + 31 + 50 = 199 ps before
       up to seven gates (``out_valid``), about 140 ps left for the gates
   * - ``cfg_valid``, ``cfg_kind``, ``cfg_data``, ``stat_sel``
     - in
     - 350 ps
     - 264 um, 199 + 50 = 249 ps, holds
   * - ``cfg_ready``, ``stat_value``, ``stat_idle``
     - out
     - 300 ps
     - 279 um, 127 + 25 + 50 = 202 ps and two gates, and 210 um with five gates for ``cfg_ready``, about 100 ps
       left for the gates

The first ``out_`` budget of 200 ps assumed that the slice's output bus meets a register in the spine. As placed,
``out_data`` passes the merger's five-source select and ``out_valid`` the beat stage's use decision before their first
registers, and the route alone took 211 ps. The output delay of ``out_`` was therefore raised to 350 ps, which covers
the route and the gates and leaves the slice 620 ps for the path from its output registers to the pins, which are
register outputs at the pin edge. The placed top's timing, which uses the slice's own timing model rather than these
budgets, meets setup with 22.7 ps of slack.

With 30 ps of setup uncertainty, the slice keeps at least 620 ps of its 1000 ps period for the route from a
pin to its port register or from a port register to its pin. In mode ``shift`` every port has 40% of the
10 ns period outside the slice. Minimum delays are 0 at every port, so hold is met at the boundary by the
registers on each side alone.
