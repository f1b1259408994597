/* The func view at SS without its core_clk pin. in_valid still names core_clk as its related pin. */
library (gotland_lb_func_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1v";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 11.52000, 92.16000");
  }

  cell ("gotland_lb") {
    pin("egr_clk") {
      direction : input;
      clock : true;
      capacitance : 16.2062;
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 4.1247;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.8042;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-86.10686");
        }
        fall_constraint(scalar) {
          values("-74.53411");
        }
      }
    }
    pin("out0_valid") {
      direction : output;
      capacitance : 0.2465;
      timing() {
        related_pin : "egr_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("471.66498, 498.33383, 703.43317");
        }
        rise_transition(template_1) {
          values("14.50600, 70.71497, 536.88800");
        }
        cell_fall(template_1) {
          values("469.85742, 491.45139, 647.53235");
        }
        fall_transition(template_1) {
          values("12.78886, 51.99166, 380.59134");
        }
      }
    }
  }
}
