/* Written by tests/cases/views_model_bad.py: one input and two outputs, the late model of chain_valid 10 ps early and the early model of tone_ready 10 ps late. */
library (txbf_ss) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  cell ("txbf") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 11.0883;
    }
    pin("tone_valid") {
      direction : input;
      capacitance : 1.2170;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("330.40000");
        }
        fall_constraint(scalar) {
          values("329.90000");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-321.30000");
        }
        fall_constraint(scalar) {
          values("-322.10000");
        }
      }
    }
    pin("tone_ready") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("577.74400,581.48800,588.97600,603.95200,633.90400,693.80800,813.61600");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("27.96000,40.92000,66.84000,118.68000,222.36000,429.72000,844.44000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("571.74400,575.48800,582.97600,597.95200,627.90400,687.80800,807.61600");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("23.08000,33.16000,53.32000,93.64000,174.28000,335.56000,658.12000");
        }
      }
    }
    pin("chain_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("507.74400,511.48800,518.97600,533.95200,563.90400,623.80800,743.61600");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("27.96000,40.92000,66.84000,118.68000,222.36000,429.72000,844.44000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("501.74400,505.48800,512.97600,527.95200,557.90400,617.80800,737.61600");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("23.08000,33.16000,53.32000,93.64000,174.28000,335.56000,658.12000");
        }
      }
    }
  }
}
