/* gate.lib with the open-condition arc of ICGx2_CASE cut down to an
   unconditioned one: flow/icg_liberty.py must refuse it. */
library (gate_case) {
  time_unit : "1ps";
  cell (ICGx1_CASE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      timing () {
        related_pin : "CLK";
        sdf_cond : "(ENA) | (~ENA & SE)";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      timing () {
        related_pin : "CLK";
        sdf_cond : "(~ENA & ~SE)";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
  cell (ICGx2_CASE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      timing () {
        related_pin : "CLK";
        sdf_cond : "(ENA) | (~ENA & SE)";
        timing_sense : positive_unate;
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
    }
  }
  cell (DFF_CASE) {
    pin (CLK) {
      clock : true;
    }
  }
}
