/* Timing model of sncp with faults for the read-back check: clk_core is no clock pin,
   w_valid has lost its hold arc, eg_rsp_valid its clock-to-output arc, and every other
   port is missing. */
library (sncp_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("sncp") {
    area : 75163;
    pin("clk_core") {
      direction : input;
      capacitance : 2.5;
    }
    pin("w_valid") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-250");
        }
        fall_constraint(scalar) {
          values("-250");
        }
      }
    }
    pin("eg_rsp_valid") {
      direction : output;
      capacitance : 14;
    }
  }
}
