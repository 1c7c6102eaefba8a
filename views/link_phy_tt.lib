/* ==========================================================================
   link_phy_tt.lib : link PHY timing, TT corner
   ========================================================================== */

/* Transmit hold is 20 ps at every corner, as the difference of two matched
   internal delays. Receive minimum clock-to-output is 80 ps, carried by the
   FF view for hold. TT and FF delays are SS times 0.68 and 0.49, the ratios
   of the kit's DFFHQNx1 clock-to-output across the corners. */

library (link_phy_TT) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (link_phy_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.030");
  }
  lu_table_template (link_phy_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.030");
  }
  lu_table_template (link_phy_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.320");
    index_2 ("0.005, 0.320");
  }
  type (link_phy_word) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }

  cell (link_phy) {
    area : 4050.0;
    is_macro_cell : true;
    interface_timing : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }

    pin (tx_valid) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (link_phy_constraint) { values ("0.299, 0.299", "0.299, 0.299"); }
        fall_constraint (link_phy_constraint) { values ("0.299, 0.299", "0.299, 0.299"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (link_phy_constraint) { values ("0.020, 0.020", "0.020, 0.020"); }
        fall_constraint (link_phy_constraint) { values ("0.020, 0.020", "0.020, 0.020"); }
      }
    }
    bus (tx_data) {
      bus_type : link_phy_word;
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (link_phy_constraint) { values ("0.299, 0.299", "0.299, 0.299"); }
        fall_constraint (link_phy_constraint) { values ("0.299, 0.299", "0.299, 0.299"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (link_phy_constraint) { values ("0.020, 0.020", "0.020, 0.020"); }
        fall_constraint (link_phy_constraint) { values ("0.020, 0.020", "0.020, 0.020"); }
      }
    }

    pin (rx_valid) {
      direction : output;
      max_capacitance : 0.030;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (link_phy_delay) { values ("0.299, 0.299", "0.299, 0.299"); }
        cell_fall (link_phy_delay) { values ("0.299, 0.299", "0.299, 0.299"); }
        rise_transition (link_phy_slew) { values ("0.014, 0.041"); }
        fall_transition (link_phy_slew) { values ("0.014, 0.041"); }
      }
    }
    bus (rx_data) {
      bus_type : link_phy_word;
      direction : output;
      max_capacitance : 0.030;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (link_phy_delay) { values ("0.299, 0.299", "0.299, 0.299"); }
        cell_fall (link_phy_delay) { values ("0.299, 0.299", "0.299, 0.299"); }
        rise_transition (link_phy_slew) { values ("0.014, 0.041"); }
        fall_transition (link_phy_slew) { values ("0.014, 0.041"); }
      }
    }
  }
}
