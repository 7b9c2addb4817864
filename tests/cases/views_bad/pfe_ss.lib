library (pfe_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("pfe") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("194.6");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("260.7");
        }
      }
    }
    pin("mesh_clk") {
      direction : input;
    }
    pin("fill_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("120");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("90");
        }
      }
    }
    pin("mesh_in[0]") {
      direction : input;
      timing() {
        related_pin : "mesh_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("80");
        }
      }
      timing() {
        related_pin : "mesh_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("60");
        }
      }
    }
    pin("hit_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_out[0]") {
      direction : output;
    }
    bus("mesh_out") {
      bus_type : mesh_out;
      direction : output;
      pin("mesh_out[0]") {
        direction : output;
        timing() {
          related_pin : "mesh_clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("150");
          }
        }
      }
      pin("mesh_out[1]") {
        direction : output;
        timing() {
          related_pin : "mesh_clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("150");
          }
        }
      }
    }
  }
}
