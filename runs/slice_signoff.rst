Sign-off of the routed slice
============================

The full sign-off run of ``gsr_slice`` (``signoff run signoff/gsr_slice.toml -j 8 --record``) on the routed DEF
and merged GDS built at commit 9cfec90 (``make gds-slice route-report-slice eq-slice-final``) ended::

  SIGNOFF PASS gsr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``record`` is not applicable in a recording run, which wrote the figures to ``runs/signoff.csv``. ``antenna``
is not applicable because the kit's technology file has no antenna rules.

Static IR drop
--------------

The first run on the routed slice failed ``ir`` at the descriptor SRAM alone. The analysis feeds a macro's
current in at its centre on every M4 supply rail, and the descriptor SRAM (6 um tall, 1 mW) took its current
along 0.1 um wide M4 rails to M5 straps up to 0.8 um away. Its straps now stand at a quarter of the ring
SRAMs' pitch, in a grid of their own.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch over the descriptor SRAM
     - ``VDD`` drop
     - ``VSS`` rise
   * - 2.16 um (the ring SRAMs' grid)
     - 0.838%
     - 0.833%
   * - 1.08 um
     - 0.544%
     - 0.595%
   * - 0.54 um
     - 0.384%
     - 0.399%

The limit is 0.5%. Away from the descriptor SRAM the worst nodes are 0.33% (``VDD``) and 0.22% (``VSS``), both
in the top row beside the pin edge, above the last M6 strap pair.

Excerpts
--------

::

  slack     setup/func/SS  0.061109 ns  u_desc_queue.u_desc.u_macro/rd_out[1] to u_desc_queue.window_distance[0][19]/D
            setup/func/TT  0.25722 ns
            setup/func/FF  0.36385 ns
            hold/func/SS   0.037805 ns  emit_data[7] to u_input.entry0_word[7]/D
            hold/func/TT   0.022572 ns
            hold/func/FF   0.008183 ns  u_desc_queue.granted_total[12]/QN to u_ring.hold_data[51]/SI
            setup/shift/SS 5.5174 ns; hold/shift/FF 0.008183 ns (the same scan path)
  clocks    port_skew/func/SS 0.030362 ns (at most 0.05), mean arrival 0.1873 ns; slew 29.3 ps (at most 60)
  electrical slew/func/SS worst 0.3177 ns at skip_request/SE (at most 0.32)
  placement die 206.280 x 112.320 um, core the same, utilization 56.0%, 11,459 placed instances
  routing   0 of 12,873 nets open, 0 violations, 313,893 um of wire, nothing above M6
  ir        drop/VDD 0.38414 %, drop/VSS 0.39943 % (at most 0.5), both at u_desc_queue.u_desc.u_macro
  power     61.25 mW on test=workload, mode func, TT (macros 58.50 mW)
  drc       0 violations of 258 rules on 51 of 252 windows; 38,523 markers in 11 rules that stock blocks break too
  lvs       0 opens, 0 shorts, 607 ports labelled; the kit has no LVS deck, so metal and vias were traced
            to the cells' pins
  size      7,182 cells (at most 72,000), 1,659 registers
  coverage  lines 99.5%, branches 99.4%; mutants 86.7% of all and 80.0% of control logic

Not judged by this run: flat timing across the levels and the slice's timing views against its layout (see
the flat timing reference), and the project's own layout checks, which ``make own-checks`` runs.

The slice was rebuilt from the layout scripts after their tool-specific options moved into procedures of the tools
folder; its DEF is the same file, byte for byte, and its GDS was streamed again. A full run on that GDS
(``signoff run signoff/gsr_slice.toml -j 10``) ended ``SIGNOFF PASS gsr_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults``, with ``record`` passing against ``runs/signoff.csv`` (run record "Second
layout of the top").
