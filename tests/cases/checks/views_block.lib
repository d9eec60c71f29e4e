/* Stand-in Liberty view of the block for the views read-back self-test: one input check and one output arc */
library (sedge_rad_standin) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (sedge_rad) {
    area : 1000;
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin (sample_valid) {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        /* sample_valid setup */
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
    }
    pin (sym_valid) {
      direction : output;
      capacitance : 0.3;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) { values("300"); }
        cell_fall(scalar) { values("300"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
  }
}
