/* gate.lib with both clock gates taken out: flow/icg_liberty.py must
   refuse it. */
library (gate_case) {
  time_unit : "1ps";
  cell (DFF_CASE) {
    pin (CLK) {
      clock : true;
    }
  }
}
