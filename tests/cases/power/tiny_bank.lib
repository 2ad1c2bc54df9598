library (tiny_bank) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  cell (tiny_bank) {
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.5;
    }
    pin (en) {
      direction : input;
      capacitance : 0.5;
    }
    pin (d) {
      direction : input;
      capacitance : 0.5;
    }
    pin (q) {
      direction : output;
    }
  }
}
