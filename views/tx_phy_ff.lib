library (tx_phy_FF) {
  comment : "Transmit PHY black box, written from the link figures";
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  lu_table_template (delay_template_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  lu_table_template (constraint_template_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (tx_data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 40;
    bit_from : 39;
    bit_to : 0;
    downto : true;
  }
  type (tx_serial_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  cell (tx_phy) {
    area : 7000;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (phy_refclk) {
      direction : input;
      clock : true;
      capacitance : 1.8;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    pin (word_clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "phy_refclk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "25.64, 25.98, 26.65, 28.01, 30.71, 36.13, 46.96", \
            "25.94, 26.28, 26.95, 28.31, 31.01, 36.43, 47.26", \
            "26.54, 26.88, 27.55, 28.91, 31.61, 37.03, 47.86", \
            "27.74, 28.08, 28.75, 30.11, 32.81, 38.23, 49.06", \
            "30.14, 30.48, 31.15, 32.51, 35.21, 40.63, 51.46", \
            "34.94, 35.28, 35.95, 37.31, 40.01, 45.43, 56.26", \
            "44.54, 44.88, 45.55, 46.91, 49.61, 55.03, 65.86" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "25.64, 25.98, 26.65, 28.01, 30.71, 36.13, 46.96", \
            "25.94, 26.28, 26.95, 28.31, 31.01, 36.43, 47.26", \
            "26.54, 26.88, 27.55, 28.91, 31.61, 37.03, 47.86", \
            "27.74, 28.08, 28.75, 30.11, 32.81, 38.23, 49.06", \
            "30.14, 30.48, 31.15, 32.51, 35.21, 40.63, 51.46", \
            "34.94, 35.28, 35.95, 37.31, 40.01, 45.43, 56.26", \
            "44.54, 44.88, 45.55, 46.91, 49.61, 55.03, 65.86" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.73, 8.37, 9.63, 12.17, 17.24, 27.38, 47.65", \
            "7.83, 8.47, 9.73, 12.27, 17.34, 27.48, 47.75", \
            "8.03, 8.67, 9.93, 12.47, 17.54, 27.68, 47.95", \
            "8.43, 9.07, 10.33, 12.87, 17.94, 28.08, 48.35", \
            "9.23, 9.87, 11.13, 13.67, 18.74, 28.88, 49.15", \
            "10.83, 11.47, 12.73, 15.27, 20.34, 30.48, 50.75", \
            "14.03, 14.67, 15.93, 18.47, 23.54, 33.68, 53.95" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "7.73, 8.37, 9.63, 12.17, 17.24, 27.38, 47.65", \
            "7.83, 8.47, 9.73, 12.27, 17.34, 27.48, 47.75", \
            "8.03, 8.67, 9.93, 12.47, 17.54, 27.68, 47.95", \
            "8.43, 9.07, 10.33, 12.87, 17.94, 28.08, 48.35", \
            "9.23, 9.87, 11.13, 13.67, 18.74, 28.88, 49.15", \
            "10.83, 11.47, 12.73, 15.27, 20.34, 30.48, 50.75", \
            "14.03, 14.67, 15.93, 18.47, 23.54, 33.68, 53.95" \
          );
        }
      }
    }
    pin (word_clk) {
      direction : input;
      clock : true;
      capacitance : 2.4;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (tx_data) {
      bus_type : tx_data_bus;
      direction : input;
      capacitance : 0.9;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("55.0, 55.0", "55.0, 55.0");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("55.0, 55.0", "55.0, 55.0");
        }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("25.0, 25.0", "25.0, 25.0");
        }
        fall_constraint (constraint_template_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("25.0, 25.0", "25.0, 25.0");
        }
      }
    }
    pin (pll_lock) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (tx_serial_p) {
      bus_type : tx_serial_bus;
      direction : output;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
    bus (tx_serial_n) {
      bus_type : tx_serial_bus;
      direction : output;
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
    }
  }
}
