/* ==========================================================================
 * handoff_tt.lib : stand-in TT view for the hand-off self-test
 * ========================================================================== */
library (@VIEW@_tt) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25;
  nom_voltage : 0.70;

  cell ("@VIEW@") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
  }
}
