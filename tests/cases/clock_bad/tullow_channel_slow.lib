/* Channel view as write_timing_model gives it, with scalar clock tree paths
   and no tree table, which the clock report must refuse */
library (tullow_channel_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("tullow_channel") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1278;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.21068");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.42124");
        }
      }
    }
  }
}
