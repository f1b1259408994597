/* Test input of scripts/scan_mux_proof.py, written for it: a scan flop whose D still reaches the
   state with SE at 1, which the proof must reject. */
library (scan_mux_bad) {
  cell (SDFHx1_BAD) {
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D) + (SE * !SI)";
    }
  }
}
