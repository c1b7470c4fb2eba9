/* ---------------------------------------------------------------------------
   link_phy_tt.lib  Typical-corner timing view of the link PHY
   --------------------------------------------------------------------------- */

library (link_phy_tt) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  voltage_map (VDD, 0.7) ;
  voltage_map (VSS, 0) ;
  operating_conditions (PVT_0P7V_25C) {
    process : 1 ;
    temperature : 25 ;
    voltage : 0.7 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;
  default_max_transition : 320 ;
  default_fanout_load : 1 ;
  default_cell_leakage_power : 0 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;

  lu_table_template (phy_delay_template) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("5, 80, 320") ;
    index_2 ("0.72, 5.76, 46.08") ;
  }
  lu_table_template (phy_transition_template) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.72, 5.76, 46.08") ;
  }
  type (phy_bus_64) {
    base_type : array ;
    data_type : bit ;
    bit_width : 64 ;
    bit_from : 63 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (phy_bus_16) {
    base_type : array ;
    data_type : bit ;
    bit_width : 16 ;
    bit_from : 15 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (phy_bus_8) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (phy_bus_4) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (link_phy) {
    area : 6600 ;
    dont_touch : true ;
    interface_timing : true ;
    cell_leakage_power : 76000000 ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }

    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 2.0 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }

    bus (rx_data) {
      bus_type : phy_bus_64 ;
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        cell_fall (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        rise_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
        fall_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
      }
    }

    bus (rx_tag) {
      bus_type : phy_bus_4 ;
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        cell_fall (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        rise_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
        fall_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
      }
    }

    pin (rx_valid) {
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        cell_fall (phy_delay_template) {
          index_1 ("5, 80, 320") ;
          index_2 ("0.72, 5.76, 46.08") ;
          values ("530, 530, 570", \
                  "530, 530, 570", \
                  "530, 530, 570") ;
        }
        rise_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
        fall_transition (phy_transition_template) {
          index_1 ("0.72, 5.76, 46.08") ;
          values ("10, 16, 62") ;
        }
      }
    }

    /* Driven from PHY_CFG on apb_pclk, asynchronously to clk. No arcs:
       the PHY is assumed to take these pins through its own
       synchronizers or to accept a change at any time. */
    bus (cfg) {
      bus_type : phy_bus_16 ;
      direction : input ;
      capacitance : 1.2 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }

    /* Asynchronous status, taken through synchronizers */
    bus (status) {
      bus_type : phy_bus_8 ;
      direction : output ;
      max_capacitance : 46.08 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
  }
}
