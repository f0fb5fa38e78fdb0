library (olr_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("olr") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("rec_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
      }
    }
  }
}
