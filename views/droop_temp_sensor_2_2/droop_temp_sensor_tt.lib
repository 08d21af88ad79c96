/* ----------------------------------------------------------------------
   droop_temp_sensor_tt.lib
   Sensor timing at TT, digital pins on VDD
   ---------------------------------------------------------------------- */

library (droop_temp_sensor_tt) {
  delay_model             : table_lookup ;
  time_unit               : "1ps" ;
  voltage_unit            : "1V" ;
  current_unit            : "1mA" ;
  leakage_power_unit      : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;

  nom_process     : 1 ;
  nom_temperature : 25 ;
  nom_voltage     : 0.7 ;
  voltage_map (VDD, 0.7) ;
  voltage_map (VDDA, 0.7) ;
  voltage_map (VSS, 0) ;
  operating_conditions (PVT_0P7V_25C) {
    process     : 1 ;
    temperature : 25 ;
    voltage     : 0.7 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;

  input_threshold_pct_rise       : 50 ;
  input_threshold_pct_fall       : 50 ;
  output_threshold_pct_rise      : 50 ;
  output_threshold_pct_fall      : 50 ;
  slew_lower_threshold_pct_rise  : 10 ;
  slew_lower_threshold_pct_fall  : 10 ;
  slew_upper_threshold_pct_rise  : 90 ;
  slew_upper_threshold_pct_fall  : 90 ;
  slew_derate_from_library       : 1 ;
  default_max_transition         : 320 ;
  default_cell_leakage_power     : 0 ;
  default_fanout_load            : 1 ;

  /* digital pins switch at the core supply */
  input_voltage (core_input) {
    vil   : 0 ;
    vih   : 0.7 ;
    vimin : 0 ;
    vimax : 0.7 ;
  }
  output_voltage (core_output) {
    vol   : 0 ;
    voh   : 0.7 ;
    vomin : 0 ;
    vomax : 0.7 ;
  }

  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5, 320") ;
    index_2 ("0.72, 46.08") ;
  }
  lu_table_template (sensor_slew) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08") ;
  }
  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("5, 320") ;
    index_2 ("5, 320") ;
  }

  type (bus_trim) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from  : 3 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_droop) {
    base_type : array ;
    data_type : bit ;
    bit_width : 6 ;
    bit_from  : 5 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_temp) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from  : 9 ;
    bit_to    : 0 ;
    downto    : true ;
  }

  cell (droop_temp_sensor) {
    area              : 1350 ;
    is_macro_cell     : true ;
    dont_touch        : true ;
    interface_timing  : true ;
    /* The 0.5 mW that the sensor draws from VDDA is added per instance by
       the sign-off power settings, so this view states no power of its own. */
    cell_leakage_power : 0 ;

    /* The digital part runs on the core supply VDD and the analog part
       on its own supply VDDA. Both are primary_power pins, as on a
       multi-rail macro, because backup_power and internal_power stand
       for retention and switched rails, which VDDA is not. */
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type      : primary_power ;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA ;
      pg_type      : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type      : primary_ground ;
    }

    pin (clk) {
      direction          : input ;
      clock              : true ;
      capacitance        : 0.9 ;
      input_voltage      : core_input ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    pin (enable) {
      direction          : input ;
      capacitance        : 0.6 ;
      input_voltage      : core_input ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          values ("90, 90", "90, 90") ;
        }
        fall_constraint (sensor_constraint) {
          values ("90, 90", "90, 90") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          values ("25, 25", "25, 25") ;
        }
        fall_constraint (sensor_constraint) {
          values ("25, 25", "25, 25") ;
        }
      }
    }

    bus (trim) {
      bus_type : bus_trim ;
      direction          : input ;
      capacitance        : 0.6 ;
      input_voltage      : core_input ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint) {
          values ("90, 90", "90, 90") ;
        }
        fall_constraint (sensor_constraint) {
          values ("90, 90", "90, 90") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint) {
          values ("25, 25", "25, 25") ;
        }
        fall_constraint (sensor_constraint) {
          values ("25, 25", "25, 25") ;
        }
      }
    }

    pin (alert) {
      direction          : output ;
      max_capacitance    : 46.08 ;
      output_voltage     : core_output ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        rise_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
        fall_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
      }
    }

    bus (droop) {
      bus_type : bus_droop ;
      direction          : output ;
      max_capacitance    : 46.08 ;
      output_voltage     : core_output ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        rise_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
        fall_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
      }
    }

    bus (temp) {
      bus_type : bus_temp ;
      direction          : output ;
      max_capacitance    : 46.08 ;
      output_voltage     : core_output ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        rise_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
        fall_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
      }
    }

    pin (temp_valid) {
      direction          : output ;
      max_capacitance    : 46.08 ;
      output_voltage     : core_output ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        cell_fall (sensor_delay) {
          values ("180, 180", "180, 180") ;
        }
        rise_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
        fall_transition (sensor_slew) {
          values ("9.0, 12.2, 18.6, 32.0, 58.9, 112.0, 218.9") ;
        }
      }
    }
  }
}
