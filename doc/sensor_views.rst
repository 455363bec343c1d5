Sensor views and macro models
=============================

The thermal sensor is a hard macro that the analog team supplies as a black box. Its abstract, its timing views at three
corners and its behavioural model are written by the project from the sensor statement (LUARCA-GSR requirements, Hard
IP). No characterization or layout data stands behind them, so every figure on this page is an estimate. The same page
describes the behavioural models of the kit's memory macros, which the project also writes itself.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``views/thermal_sensor.lef``
     - abstract, written by ``views/thermal_sensor_lef.tcl``
   * - ``views/thermal_sensor_ss.lib``
     - timing at SS, 0.63 V, 100 C (library ``thermal_sensor_ss``)
   * - ``views/thermal_sensor_tt.lib``
     - timing at TT, 0.70 V, 25 C (library ``thermal_sensor_tt``)
   * - ``views/thermal_sensor_ff.lib``
     - timing at FF, 0.77 V, 0 C (library ``thermal_sensor_ff``)
   * - ``models/thermal_sensor.sv``
     - behavioural model
   * - ``models/thermal_sensor_pkg.sv``
     - package ``thermal_sensor_pkg`` with the temperature that a testbench sets

Abstract
--------

The sensor is a ``CLASS BLOCK`` macro of 20.304 um by 23.760 um (482.4 um2). The statement's 20 um by 24 um is rounded
so that the outline is a whole number of placement sites (376 of 0.054 um, 88 rows of 0.270 um) and of M4 and M5
tracks (0.048 um). When its origin is placed on a multiple of 0.432 um in x and 2.160 um in y, every pin lies on an M5
track of the platform.

All signal pins are on M5 at the south edge, 0.024 um wide and 0.096 um long, four tracks apart and centred on the
edge, with the inputs west of the outputs. The supplies are M5 stripes 0.120 um wide that run from 0.576 um to
23.184 um in y, seven for each net, alternating 1.296 um apart. The top reaches them from its own M8 and M9 straps
with a via stack where the straps cross the stripes.

Obstructions cover the whole body on M1 to M4, which implements the statement's rule that no signal is routed on M1 to
M4 over the sensor. M5 and the layers above stay free apart from the pins and stripes, so the top may route over the
sensor on M5 to M7. A routing blockage on M1 to M4 drawn by the floorplan over the body does not cut off the pins,
because they are on M5. The 4 um placement halo belongs to the top's floorplan.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - layer
     - x of left edge (um)
     - function
   * - ``clk``
     - input
     - M5
     - 7.824
     - core clock that captures ``enable`` and ``trim``
   * - ``enable``
     - input
     - M5
     - 8.016
     - conversions run while high
   * - ``trim[n]``
     - input
     - M5
     - 8.208 + 0.192 n
     - reading offset
   * - ``conv_clk``
     - output
     - M5
     - 9.936
     - conversion clock, 50 MHz, asynchronous to ``clk``
   * - ``valid``
     - output
     - M5
     - 10.128
     - high for one ``conv_clk`` period after each conversion
   * - ``reading[n]``
     - output
     - M5
     - 10.320 + 0.192 n
     - conversion result, held between strobes
   * - ``VDD_TS``
     - inout (power)
     - M5
     - 1.680 + 2.592 n, n = 0 to 6
     - sensor supply
   * - ``VSS``
     - inout (ground)
     - M5
     - 2.976 + 2.592 n, n = 0 to 6
     - ground, shared with the core

Timing
------

Each Liberty file holds one cell, ``thermal_sensor``, in ns and pF as the kit's memory macros are. The library name ends
in the corner, and the operating conditions are those of the kit's standard cells at that corner. Inputs are captured on
the rising edge of ``clk``, and outputs are launched from the rising edge of ``conv_clk``.

.. list-table::
   :header-rows: 1

   * - pin
     - arc
     - SS
     - TT
     - FF
   * - ``enable``, ``trim[*]``
     - setup to ``clk`` rising
     - 0.150 ns
     - 0.150 ns
     - 0.150 ns
   * - ``enable``, ``trim[*]``
     - hold to ``clk`` rising
     - 0.040 ns
     - 0.040 ns
     - 0.040 ns
   * - ``reading[*]``, ``valid``
     - from ``conv_clk`` rising, up to 2.88 fF
     - 2.000 ns
     - 2.000 ns
     - 2.000 ns
   * - ``reading[*]``, ``valid``
     - from ``conv_clk`` rising at 46.08 fF, rise and fall
     - 2.073 and 2.059 ns
     - 2.046 and 2.039 ns
     - 2.031 and 2.028 ns
   * - ``reading[*]``, ``valid``
     - transition at 46.08 fF, rise and fall
     - 0.172 and 0.125 ns
     - 0.108 and 0.084 ns
     - 0.075 and 0.062 ns

Every input has 0.001 pF and a maximum transition of 0.320 ns, the kit's default. Every output has a maximum load of
0.04608 pF. The files carry no power data, because the sign-off configuration gives the sensor its 0.5 mW.

``conv_clk`` is an output with no arc. The top's constraints declare the conversion clock on it, for example
``create_clock -name ts_clk -period 20 [get_pins u_sensor/conv_clk]``, and paths from ``reading`` and ``valid`` then
start at ``ts_clk`` with the launch delay above. OpenSTA reports STA-1212 and STA-1214 (timing group from output port)
when it reads these arcs, and keeps them. The check described below confirms that the paths are launched by the clock on
``conv_clk``.

The following is assumed where the statement is silent:

- The 2.0 ns launch delay is met at every corner up to a load of 2.88 fF. Above that, delay and transition follow the
  kit's BUFx4 (RVT) at the same corner, taken at an input transition of 20 ps.
- The setup and hold figures hold at every corner, since the statement gives them at the pins.
- Input capacitance is that of a small buffer, about 1 fF.

Behavioural model
-----------------

``thermal_sensor`` has exactly the pins of the abstract apart from the supplies. Its conversion clock runs free from time
zero with a period of 20 ns and its first rising edge at 3.217 ns, so it is not aligned to a ``clk`` of 1 ns. The model
sets its own time scale (1 ns / 1 ps).

``enable`` and ``trim`` are captured on the rising edge of ``clk``. While the captured ``enable`` is high, a conversion
ends every 64 ``conv_clk`` cycles, the first 64 cycles after ``enable`` is seen. At the end of a conversion ``reading``
takes its new value and ``valid`` rises, both 2.0 ns after the rising edge of ``conv_clk``. ``valid`` stays high for one
``conv_clk`` period, and ``reading`` holds until the next conversion ends. The count restarts at each ``conv_clk`` edge
that finds the captured ``enable`` low, and ``valid`` falls there while ``reading`` holds. An ``enable`` that is low for
less than one ``conv_clk`` period may meet no such edge, and the schedule then runs on. Both outputs are 0 from time
zero.

The reading is ``thermal_sensor_pkg::temperature_code`` plus ``trim`` taken as a two's complement offset, limited to 0
to 4095. The code is 1600 unless the testbench assigns the package variable, which it can do at any time. The next
conversion then uses the new value.

Memory models
-------------

The kit ships empty stubs for some of its memory macros and a register file model with other ports than its LEF, so the
project writes one model for each macro that the RTL uses. Each has exactly the signal pins and directions of the
macro's LEF.

.. list-table::
   :header-rows: 1

   * - macro
     - model
     - wrapper
   * - ``fakeram_256x128``
     - ``models/fakeram_256x128.sv``
     - ``gsr_ram_256x128``
   * - ``fakeram7_64x28``
     - ``models/fakeram7_64x28.sv``
     - ``gsr_ram_64x28``
   * - ``fakeram7_64x256``
     - ``models/fakeram7_64x256.sv``
     - ``gsr_ram_64x256``
   * - ``fakeregfile_128x64``
     - ``models/fakeregfile_128x64.sv``
     - ``gsr_rf_128x64``

The single-port memories write ``wd_in`` on a rising edge of ``clk`` with ``ce_in`` and ``we_in`` high, and load
``rd_out`` with the addressed word on a rising edge with ``ce_in`` high and ``we_in`` low. A write leaves ``rd_out``
unchanged, and so does an idle cycle. The register file writes the bits of ``wdata_in`` that ``wmask_in`` selects on a
rising edge of ``wclk`` with ``wen_in`` high, and loads ``rdata_out`` on a rising edge of ``rclk`` with ``ren_in`` high.
A read and a write of one address on the same edge return the old word. Words that were never written read as unknown
in a four-state simulation.

Use in simulation and sign-off
------------------------------

A testbench that compiles the RTL lists the memory models, ``models/thermal_sensor_pkg.sv`` ahead of its own files, and
``models/thermal_sensor.sv``. The clock gate wrapper instantiates the kit's ``ICGx1_ASAP7_75t_R``, whose model is the
kit's ``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``. That file is referenced where it
lies and runs in Verilator 5 and in the four-state simulator.

The sign-off command builds a model of every kit cell from the kit's Liberty, so ``design.json`` names no kit Verilog.
Each macro gets a ``[[macro]]`` entry whose ``model`` lists its model file, for the sensor
``models/thermal_sensor_pkg.sv`` and ``models/thermal_sensor.sv``, with ``lef`` and ``lib`` as in the table at the top
of this page. The bench lists ``models/thermal_sensor_pkg.sv`` among its files, so that it can set the temperature.

Checks
------

``make -C tests/wrappers check`` builds a self-checking testbench in Verilator and runs it from three random start
states. It writes and reads every memory wrapper, reads one address right after a write to another, checks that writes
and idle cycles keep the read data, reads and writes one register file address in the same cycle, and runs several
thousand random cycles against a reference. It counts clock gate edges when enabled, in reset, in scan shift and
closed, and checks that a gated register takes the value from before the common edge. It checks the latency of both
synchronizers, the reset bypass, and the sensor model's clock period, launch delay, strobe width, conversion interval,
saturation and hold while disabled.

``make -C tests/wrappers views`` regenerates the LEF and compares it with the committed file. At each corner it then
reads the LEF with the kit's technology LEF in OpenROAD and checks outline, pin layers, widths and tracks, supply pins
and obstructions, compares the pins of LEF, Liberty and model, lists the Liberty arcs, and times a small netlist for
setup, hold and launch delay. Last it places the sensor with 23 flip-flops in a small block and routes every sensor pin
on M2 to M7.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench in Verilator, three seeds
     - 12,076 checks passed, none failed
   * - testbench in the four-state simulator
     - 12,076 checks passed, none failed
   * - views at SS, TT and FF
     - no fault
   * - trial route
     - every sensor pin routed, no violation

Each check was seen to fail once on a deliberately broken input that was not kept: a 64x28 model that loads
``rd_out`` on a write, a register file that returns the new word, a sensor that converts every 63 cycles, a clock gate
that ignores ``reset_active``, a setup of 0.100 ns, a missing ``valid`` arc, a pin on M3, an obstruction on M5 to M7,
and two pins that overlap.
