/* ----------------------------------------------------------------------
 * liberty_check_bad.lib
 * Slice view with a moved setup arc and an invented one
 * ---------------------------------------------------------------------- */

/* in_data[4] setup rise reads 5 ps above the timer, and scan_en has a
   setup arc where the timer finds no clocked path. */
library (liberty_check_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5");
    index_2("0,5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("7.062,23.04");
  }
  cell (frag_slice) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("-30,-28",\
 "-32,-30");
        }
      }
    }
    bus("in_data") {
      pin("in_data[4]") {
        direction : input;
        capacitance : 0.7671;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
 values("124.15,122.5",\
 "126.12,124.47");
          }
          fall_constraint(constraint) {
 values("114.95,113.41",\
 "116.92,115.38");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
 values("-41.18,-39.35",\
 "-43,-41.17");
          }
          fall_constraint(constraint) {
 values("-24.96,-23.25",\
 "-26.78,-25.08");
          }
        }
      }
    }
    pin("out_data[2]") {
      direction : output;
      capacitance : 7.062;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("410.73,465.5",\
 "425.49,480.26");
        }
        cell_fall(delay) {
 values("396.08,408.2",\
 "410.85,422.97");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("436.78,491.54",\
 "451.51,506.27");
        }
        cell_fall(delay) {
 values("421.67,463.68",\
 "436.4,478.4");
        }
      }
    }
  }
}
