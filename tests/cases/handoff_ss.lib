/* ==========================================================================
 * handoff_ss.lib : stand-in SS view for the hand-off self-test
 * ========================================================================== */
library (@VIEW@_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100;
  nom_voltage : 0.63;

  cell ("@VIEW@") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
  }
}
