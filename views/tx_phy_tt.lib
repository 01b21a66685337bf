library (tx_phy_TT) {
  comment : "Transmit PHY black box, written from the link figures";
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.7);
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
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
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
            "32.75, 33.19, 34.09, 35.87, 39.44, 46.58, 60.87", \
            "33.05, 33.49, 34.39, 36.17, 39.74, 46.88, 61.17", \
            "33.65, 34.09, 34.99, 36.77, 40.34, 47.48, 61.77", \
            "34.85, 35.29, 36.19, 37.97, 41.54, 48.68, 62.97", \
            "37.25, 37.69, 38.59, 40.37, 43.94, 51.08, 65.37", \
            "42.05, 42.49, 43.39, 45.17, 48.74, 55.88, 70.17", \
            "51.65, 52.09, 52.99, 54.77, 58.34, 65.48, 79.77" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "32.75, 33.19, 34.09, 35.87, 39.44, 46.58, 60.87", \
            "33.05, 33.49, 34.39, 36.17, 39.74, 46.88, 61.17", \
            "33.65, 34.09, 34.99, 36.77, 40.34, 47.48, 61.77", \
            "34.85, 35.29, 36.19, 37.97, 41.54, 48.68, 62.97", \
            "37.25, 37.69, 38.59, 40.37, 43.94, 51.08, 65.37", \
            "42.05, 42.49, 43.39, 45.17, 48.74, 55.88, 70.17", \
            "51.65, 52.09, 52.99, 54.77, 58.34, 65.48, 79.77" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "9.93, 10.76, 12.41, 15.72, 22.35, 35.60, 62.09", \
            "10.03, 10.86, 12.51, 15.82, 22.45, 35.70, 62.19", \
            "10.23, 11.06, 12.71, 16.02, 22.65, 35.90, 62.39", \
            "10.63, 11.46, 13.11, 16.42, 23.05, 36.30, 62.79", \
            "11.43, 12.26, 13.91, 17.22, 23.85, 37.10, 63.59", \
            "13.03, 13.86, 15.51, 18.82, 25.45, 38.70, 65.19", \
            "16.23, 17.06, 18.71, 22.02, 28.65, 41.90, 68.39" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "9.93, 10.76, 12.41, 15.72, 22.35, 35.60, 62.09", \
            "10.03, 10.86, 12.51, 15.82, 22.45, 35.70, 62.19", \
            "10.23, 11.06, 12.71, 16.02, 22.65, 35.90, 62.39", \
            "10.63, 11.46, 13.11, 16.42, 23.05, 36.30, 62.79", \
            "11.43, 12.26, 13.91, 17.22, 23.85, 37.10, 63.59", \
            "13.03, 13.86, 15.51, 18.82, 25.45, 38.70, 65.19", \
            "16.23, 17.06, 18.71, 22.02, 28.65, 41.90, 68.39" \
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
