/* ==========================================================================
 * handoff_ff.lib : stand-in FF view for the hand-off self-test
 * ========================================================================== */
library (@VIEW@_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0;
  nom_voltage : 0.77;

  cell ("@VIEW@") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
  }
}
