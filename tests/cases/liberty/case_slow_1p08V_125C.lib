/* Test case of the hand-off views' corner check: one output arc. */
library (case_slow_1p08V_125C) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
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
 values("0.74,0.88",\
 "0.88,1.85");
        }
        cell_fall(template_6) {
 values("0.74,0.88",\
 "0.88,1.85");
        }
      }
    }
  }
}
