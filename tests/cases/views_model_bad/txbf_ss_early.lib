/* Written by tests/cases/views_model_bad.py: one input and two outputs, the late model of chain_valid 10 ps early and the early model of tone_ready 10 ps late. */
library (txbf_ss_early) {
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
          values("583.74400,587.48800,594.97600,609.95200,639.90400,699.80800,819.61600");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("27.96000,40.92000,66.84000,118.68000,222.36000,429.72000,844.44000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("577.74400,581.48800,588.97600,603.95200,633.90400,693.80800,813.61600");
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
          values("514.74400,518.48800,525.97600,540.95200,570.90400,630.80800,750.61600");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("27.96000,40.92000,66.84000,118.68000,222.36000,429.72000,844.44000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("508.74400,512.48800,519.97600,534.95200,564.90400,624.80800,744.61600");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("23.08000,33.16000,53.32000,93.64000,174.28000,335.56000,658.12000");
        }
      }
    }
  }
}
