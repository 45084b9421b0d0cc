library (handoff_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  type ("addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("handoff_block") {
    area : 58.32;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("60");
        }
        cell_fall (scalar) {
          values ("60");
        }
      }
    }
    bus ("addr") {
      bus_type : "addr";
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }
    pin ("ready") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("95");
        }
        cell_fall (scalar) {
          values ("95");
        }
        rise_transition (scalar) {
          values ("12");
        }
        fall_transition (scalar) {
          values ("12");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("25");
        }
        cell_fall (scalar) {
          values ("25");
        }
        rise_transition (scalar) {
          values ("12");
        }
        fall_transition (scalar) {
          values ("12");
        }
      }
    }
  }
}
