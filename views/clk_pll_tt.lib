library (clk_pll_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSSPLL, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (clock_out_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("1, 2.5, 5, 10");
  }

  type (cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (clk_pll) {
    area : 1008;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : "VDDPLL";
    }
    pg_pin (VSSPLL) {
      pg_type : primary_ground;
      voltage_name : "VSSPLL";
    }

    /* leakage only, since the 4 mW that the running loop draws is booked
       per instance by the power analysis */
    cell_leakage_power : 2.0e+07;
    leakage_power () {
      value : 2.0e+07;
      related_pg_pin : VDDPLL;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      rise_capacitance : 0.8;
      fall_capacitance : 0.8;
      max_transition : 80;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    bus (cfg) {
      bus_type : cfg_bus;
      direction : input;
      capacitance : 0.5;
      rise_capacitance : 0.5;
      fall_capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* the arc carries the output driver's slew and the phase offset that
       remains after the loop aligns clk_out to ref_clk */
    pin (clk_out) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (clock_out_template) {
          index_1 ("5, 80");
          index_2 ("1, 2.5, 5, 10");
          values ( \
            "18, 20, 24, 31", \
            "18, 20, 24, 31" \
          );
        }
        rise_transition (clock_out_template) {
          index_1 ("5, 80");
          index_2 ("1, 2.5, 5, 10");
          values ( \
            "8, 11, 16, 26", \
            "8, 11, 16, 26" \
          );
        }
        cell_fall (clock_out_template) {
          index_1 ("5, 80");
          index_2 ("1, 2.5, 5, 10");
          values ( \
            "17, 19, 22, 28", \
            "17, 19, 22, 28" \
          );
        }
        fall_transition (clock_out_template) {
          index_1 ("5, 80");
          index_2 ("1, 2.5, 5, 10");
          values ( \
            "7, 9, 14, 22", \
            "7, 9, 14, 22" \
          );
        }
      }
    }
  }
}
