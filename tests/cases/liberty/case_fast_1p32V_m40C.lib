/* Test case of the hand-off views' corner check: one output arc. */
library (case_fast_1p32V_m40C) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;
  cell ("hcm") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("0.38,0.45",\
 "0.45,0.93");
        }
        cell_fall(template_6) {
 values("0.38,0.45",\
 "0.45,0.93");
        }
      }
    }
  }
}
