library (crombec_top) {
  time_unit : "1ns";
  cell ("crombec_top") {
    pin ("core_clk") {
      direction : input;
      clock : true;
    }
    pin ("vin_clk") {
      direction : input;
      clock : true;
    }
    pin ("vin_de") {
      direction : input;
      timing () {
        related_pin : "vin_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1.0"); }
        fall_constraint (scalar) { values ("1.0"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("13.5"); }
        fall_constraint (scalar) { values ("13.5"); }
      }
    }
    pin ("vin_vsync") {
      direction : input;
      timing () {
        related_pin : "vin_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.2"); }
        fall_constraint (scalar) { values ("0.2"); }
      }
    }
  }
}
