library (thermal_sensor_ss) {
  comment : "thermal_sensor at SS, 0.63 V, 100 C, written from the sensor statement as an estimate";
  revision : 1.0;
  technology (cmos);
  delay_model : table_lookup;

  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  operating_conditions (PVT_0P63V_100C) {
    process : 1.0;
    voltage : 0.63;
    temperature : 100.0;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;

  default_max_transition : 0.320;
  default_input_pin_cap : 0.001;
  default_output_pin_cap : 0.0;
  default_inout_pin_cap : 0.001;
  default_fanout_load : 1.0;
  default_cell_leakage_power : 0.0;

  input_threshold_pct_rise : 50.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_rise : 50.0;
  output_threshold_pct_fall : 50.0;
  slew_lower_threshold_pct_rise : 10.0;
  slew_upper_threshold_pct_rise : 90.0;
  slew_lower_threshold_pct_fall : 10.0;
  slew_upper_threshold_pct_fall : 90.0;
  slew_derate_from_library : 1.0;

  lu_table_template (sensor_output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0, 0.00288, 0.00576, 0.01152, 0.02304, 0.04608");
  }

  type (sensor_trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  type (sensor_reading_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 482.42304;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
      max_transition : 0.320;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.001;
      max_transition : 0.320;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.040");
        }
        fall_constraint (scalar) {
          values ("0.040");
        }
      }
    }

    bus (trim) {
      bus_type : sensor_trim_bus;
      direction : input;
      capacitance : 0.001;
      max_transition : 0.320;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.040");
        }
        fall_constraint (scalar) {
          values ("0.040");
        }
      }
    }

    pin (conv_clk) {
      direction : output;
      max_capacitance : 0.04608;
    }

    bus (reading) {
      bus_type : sensor_reading_bus;
      direction : output;
      max_capacitance : 0.04608;
      timing () {
        related_pin : "conv_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output_load) {
          values ("2.0000, 2.0000, 2.0060, 2.0163, 2.0354, 2.0727");
        }
        rise_transition (sensor_output_load) {
          values ("0.0114, 0.0211, 0.0309, 0.0505, 0.0906, 0.1723");
        }
        cell_fall (sensor_output_load) {
          values ("2.0000, 2.0000, 2.0056, 2.0146, 2.0300, 2.0587");
        }
        fall_transition (sensor_output_load) {
          values ("0.0136, 0.0207, 0.0278, 0.0416, 0.0690, 0.1250");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 0.04608;
      timing () {
        related_pin : "conv_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_output_load) {
          values ("2.0000, 2.0000, 2.0060, 2.0163, 2.0354, 2.0727");
        }
        rise_transition (sensor_output_load) {
          values ("0.0114, 0.0211, 0.0309, 0.0505, 0.0906, 0.1723");
        }
        cell_fall (sensor_output_load) {
          values ("2.0000, 2.0000, 2.0056, 2.0146, 2.0300, 2.0587");
        }
        fall_transition (sensor_output_load) {
          values ("0.0136, 0.0207, 0.0278, 0.0416, 0.0690, 0.1250");
        }
      }
    }
  }
}
