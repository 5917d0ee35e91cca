#!/usr/bin/env python3
import json
import os
import sys

NOTE = ("Written by tests/cases/views_model_bad.py: one input and two outputs, the late model of chain_valid 10 ps "
        "early and the early model of tone_ready 10 ps late.")
LOADS = (1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16)
CLOCK_LATENCY = 373.6
# Latest clock to output at 10 fF and the late model's error, then the same for the earliest and the early model
OUTPUTS = {"tone_ready": (600.0, 0.0, 590.0, 10.0), "chain_valid": (540.0, -10.0, 531.0, 0.0)}
SLOPE = 2.6  # ps/fF

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# TIMING MODEL
pins = []
pins.append("""    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 11.0883;
    }""")
pins.append("""    pin("tone_valid") {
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
    }""")
index = ",  ".join(f"{load:.5f}" for load in LOADS)


def write_library(name, early):
    """The input's arcs and one clock-to-output arc at each output. Fall is 6 ps faster than rise, so the late
    model's figure is the rise table and the early model's the fall table."""
    outputs = []
    for port, (late_delay, late_error, early_delay, early_error) in OUTPUTS.items():
        rise = early_delay + early_error + 6.0 if early else late_delay + late_error
        tables = []
        for table, start, slope in (("cell_rise", rise - 10.0 * SLOPE, SLOPE), ("rise_transition", 15.0, 9.0),
                                    ("cell_fall", rise - 6.0 - 10.0 * SLOPE, SLOPE), ("fall_transition", 13.0, 7.0)):
            values = ",".join(f"{start + slope * load:.5f}" for load in LOADS)
            tables.append(f"""        {table}(template_1) {{
          index_1("{index}");
          values("{values}");
        }}""")
        tables = "\n".join(tables)
        outputs.append(f"""    pin("{port}") {{
      direction : output;
      capacitance : 0.0000;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
{tables}
      }}
    }}""")
    cell = "\n".join(pins + outputs)
    with open(os.path.join(folder, f"{name}.lib"), "w") as file:
        file.write(f"""/* {NOTE} */
library ({name}) {{
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("{index}");
  }}
  cell ("txbf") {{
{cell}
  }}
}}
""")


write_library("txbf_ss", False)
write_library("txbf_ss_early", True)


# FLAT REPORTS
def point(pin, arrival):
    return {"instance": "", "cell": "", "verilog_src": "", "pin": pin, "arrival": arrival * 1e-12, "slew": 20e-12}


def input_check(side, data, margin):
    return {"type": "check", "path_group": "core_clk", "path_type": side, "startpoint": "tone_valid",
            "endpoint": "u_ingest/tone_valid_q/D",
            "source_path": [point("tone_valid", 0.0), point("u_ingest/tone_valid_q/D", data)],
            "target_clock": "core_clk", "target_clock_edge": "rise",
            "target_clock_path": [point("core_clk", 0.0), point("u_ingest/tone_valid_q/CLK", CLOCK_LATENCY)],
            "data_arrival_time": data * 1e-12, "crpr": 0.0, "margin": margin * 1e-12}


def output_check(port, side, arrival):
    return {"type": "output_delay", "path_group": "core_clk", "path_type": side, "startpoint": f"u_regs/{port}_q",
            "endpoint": port, "source_clock": "core_clk", "source_clock_edge": "rise",
            "source_clock_path": [point("core_clk", 0.0), point(f"u_regs/{port}_q/CLK", CLOCK_LATENCY)],
            "source_path": [point(f"u_regs/{port}_q/QN", arrival - 40.0), point(port, arrival)],
            "target_clock": "core_clk", "target_clock_edge": "rise", "data_arrival_time": arrival * 1e-12}


for name, scale in ("flat_ss_without.json", 1.0), ("flat_ss_with.json", 1.05):
    checks = [input_check("max", 40.0 * scale, 12.3), input_check("min", 38.0 / scale, -5.2)]
    for port, (late_delay, late_error, early_delay, early_error) in OUTPUTS.items():
        checks += [output_check(port, "max", late_delay * scale), output_check(port, "min", early_delay / scale)]
    with open(os.path.join(folder, name), "w") as file:
        file.write(NOTE + "\n")
        for check in checks:
            file.write('{"checks": [\n' + json.dumps(check, indent=2) + "\n]\n}\n")
