/* A bad input for make row-timing-fails: a view of path_stepper whose clock-to-bus_out (520 ps) and
   bus_in setup (180 ps) together exceed the fabric clock's period of 666.6 ps, so two abutted copies
   miss setup. It has one bus bit and the fabric clock only, with constant tables. */
library (path_stepper_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (path_stepper) {
    area : 1;
    pin (fabric_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (bus_in_valid) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "fabric_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("180"); }
        fall_constraint (scalar) { values ("180"); }
      }
      timing () {
        related_pin : "fabric_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (bus_out_valid) {
      direction : output;
      timing () {
        related_pin : "fabric_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("520"); }
        cell_fall (scalar) { values ("520"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
