library (tx_phy_SS) {
  comment : "Transmit PHY black box, written from the link figures";
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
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
            "45.95, 46.60, 47.89, 50.48, 55.67, 66.04, 86.77", \
            "46.25, 46.90, 48.19, 50.78, 55.97, 66.34, 87.07", \
            "46.85, 47.50, 48.79, 51.38, 56.57, 66.94, 87.67", \
            "48.05, 48.70, 49.99, 52.58, 57.77, 68.14, 88.87", \
            "50.45, 51.10, 52.39, 54.98, 60.17, 70.54, 91.27", \
            "55.25, 55.90, 57.19, 59.78, 64.97, 75.34, 96.07", \
            "64.85, 65.50, 66.79, 69.38, 74.57, 84.94, 105.67" \
          );
        }
        cell_fall (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "45.95, 46.60, 47.89, 50.48, 55.67, 66.04, 86.77", \
            "46.25, 46.90, 48.19, 50.78, 55.97, 66.34, 87.07", \
            "46.85, 47.50, 48.79, 51.38, 56.57, 66.94, 87.67", \
            "48.05, 48.70, 49.99, 52.58, 57.77, 68.14, 88.87", \
            "50.45, 51.10, 52.39, 54.98, 60.17, 70.54, 91.27", \
            "55.25, 55.90, 57.19, 59.78, 64.97, 75.34, 96.07", \
            "64.85, 65.50, 66.79, 69.38, 74.57, 84.94, 105.67" \
          );
        }
        rise_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "13.25, 14.40, 16.71, 21.32, 30.53, 48.96, 85.83", \
            "13.35, 14.50, 16.81, 21.42, 30.63, 49.06, 85.93", \
            "13.55, 14.70, 17.01, 21.62, 30.83, 49.26, 86.13", \
            "13.95, 15.10, 17.41, 22.02, 31.23, 49.66, 86.53", \
            "14.75, 15.90, 18.21, 22.82, 32.03, 50.46, 87.33", \
            "16.35, 17.50, 19.81, 24.42, 33.63, 52.06, 88.93", \
            "19.55, 20.70, 23.01, 27.62, 36.83, 55.26, 92.13" \
          );
        }
        fall_transition (delay_template_7x7) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
            "13.25, 14.40, 16.71, 21.32, 30.53, 48.96, 85.83", \
            "13.35, 14.50, 16.81, 21.42, 30.63, 49.06, 85.93", \
            "13.55, 14.70, 17.01, 21.62, 30.83, 49.26, 86.13", \
            "13.95, 15.10, 17.41, 22.02, 31.23, 49.66, 86.53", \
            "14.75, 15.90, 18.21, 22.82, 32.03, 50.46, 87.33", \
            "16.35, 17.50, 19.81, 24.42, 33.63, 52.06, 88.93", \
            "19.55, 20.70, 23.01, 27.62, 36.83, 55.26, 92.13" \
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
