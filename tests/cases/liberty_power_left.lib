/* Fault input for scripts/liberty_nopower.py: a power table outside an
   internal_power group must be caught. */
library (fault_sram) {
  cell (fault_sram) {
    pin (clk) {
      direction : input;
      internal_power () {
        rise_power (scalar) { values ("1.0"); }
      }
    }
    pin (d) {
      direction : input;
      power (scalar) { values ("1.0"); }
    }
  }
}
