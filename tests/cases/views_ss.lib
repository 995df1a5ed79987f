/* Slow view of the probe arc, at the layout's own figure. */
library (ajman_agg_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  cell (ajman_agg) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.064;
    }
    pin ("spi_tdat[0]") {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("4.780");
        }
        cell_fall (scalar) {
          values ("4.650");
        }
        rise_transition (scalar) {
          values ("0.050");
        }
        fall_transition (scalar) {
          values ("0.040");
        }
      }
    }
  }
}
