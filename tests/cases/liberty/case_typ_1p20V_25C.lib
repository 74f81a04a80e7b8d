/* Test case of the hand-off views' corner check: one output arc. */
library (case_typ_1p20V_25C) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;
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
 values("0.52,0.61",\
 "0.61,1.27");
        }
        cell_fall(template_6) {
 values("0.52,0.61",\
 "0.61,1.27");
        }
      }
    }
  }
}
