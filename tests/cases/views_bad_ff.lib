/* A fast view written with the slow corner loaded, so that it carries the
   slow clock-to-output of 4.78 ns where the fast layout gives 1.71 ns.
   Must fail the view check on: clock-to-output ff_n40C_1v95: view
   Must fail the view check on: clock-to-output order: ff_n40C_1v95
*/
library (ajman_agg_ff_n40C_1v95) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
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
