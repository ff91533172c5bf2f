/* ============================================================================
   thermal_sensor_ss.lib
   Thermal sensor timing, slow corner
   ============================================================================ */

/* The figures are those of the sensor's data sheet, which are the same at
   every corner. Pin capacitances and output transitions are not on the sheet
   and are those of a small kit gate. The sensor's power is accounted outside
   this view, so the cell carries no power data. */

library (thermal_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;

  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, ff);

  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  nom_process     : 1;
  nom_temperature : 100;
  nom_voltage     : 0.63;

  operating_conditions (PVT_0P63V_100C) {
    process     : 1;
    temperature : 100;
    voltage     : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  default_cell_leakage_power : 0;
  default_fanout_load        : 1;
  default_max_transition     : 320;
  default_inout_pin_cap      : 0;
  default_input_pin_cap      : 0;
  default_output_pin_cap     : 0;

  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library      : 1;

  lu_table_template (thermal_sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  lu_table_template (thermal_sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }

  lu_table_template (thermal_sensor_transition) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 46.08");
  }

  type (thermal_sensor_mode) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }

  type (thermal_sensor_result) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from  : 11;
    bit_to    : 0;
    downto    : true;
  }

  cell (thermal_sensor) {
    area             : 576;
    interface_timing : true;
    dont_touch       : true;
    dont_use         : true;

    pg_pin (VDD) {
      pg_type      : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type      : primary_ground;
      voltage_name : "VSS";
    }

    /* Clock */
    pin (clk) {
      direction       : input;
      clock           : true;
      capacitance     : 0.6;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* Sampled inputs, 300 ps setup and 100 ps hold to the rising edge */
    pin (start) {
      direction       : input;
      capacitance     : 0.6;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (thermal_sensor_constraint) {
          values ("300, 300", "300, 300");
        }
        fall_constraint (thermal_sensor_constraint) {
          values ("300, 300", "300, 300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (thermal_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (thermal_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }

    bus (mode) {
      bus_type        : thermal_sensor_mode;
      direction       : input;
      capacitance     : 0.6;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (thermal_sensor_constraint) {
          values ("300, 300", "300, 300");
        }
        fall_constraint (thermal_sensor_constraint) {
          values ("300, 300", "300, 300");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (thermal_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (thermal_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }

    /* Outputs
       The sheet gives only "valid 3 ns after the rising edge". The outputs
       are taken to hold their previous value until that same time, so the
       minimum and the maximum clock-to-output delay are both 3,000 ps, at any
       load up to max_capacitance. */
    bus (result) {
      bus_type         : thermal_sensor_result;
      direction        : output;
      max_capacitance  : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (thermal_sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        cell_fall (thermal_sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        rise_transition (thermal_sensor_transition) {
          values ("12, 110");
        }
        fall_transition (thermal_sensor_transition) {
          values ("10, 90");
        }
      }
    }

    pin (done) {
      direction        : output;
      max_capacitance  : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin  : "clk";
        timing_type  : rising_edge;
        timing_sense : non_unate;
        cell_rise (thermal_sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        cell_fall (thermal_sensor_delay) {
          values ("3000, 3000", "3000, 3000");
        }
        rise_transition (thermal_sensor_transition) {
          values ("12, 110");
        }
        fall_transition (thermal_sensor_transition) {
          values ("10, 90");
        }
      }
    }
  }
}
