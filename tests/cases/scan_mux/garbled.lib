/* Test input of scripts/scan_mux_proof.py, written for it: a next_state that does not parse. */
library (scan_mux_garbled) {
  cell (SDFHx1_GARBLED) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (SE ? !SI)";
    }
  }
}
