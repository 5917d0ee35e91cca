#!/usr/bin/env python3
import json
import os
import sys

NOTE = "Written by tests/cases/views_model_bad.py: one input and two outputs, chain_valid 10 ps early."
LOADS = (1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16)
CLOCK_LATENCY = 373.6
# Clock to output at 10 fF, and the model's error
OUTPUTS = {"tone_ready": (600.0, 0.0), "chain_valid": (540.0, -10.0)}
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
for port, (delay, error) in OUTPUTS.items():
    tables = []
    for name, start, slope in (("cell_rise", delay + error - 10.0 * SLOPE, SLOPE), ("rise_transition", 15.0, 9.0),
                               ("cell_fall", delay + error - 6.0 - 10.0 * SLOPE, SLOPE), ("fall_transition", 13.0, 7.0)):
        values = ",".join(f"{start + slope * load:.5f}" for load in LOADS)
        tables.append(f"""        {name}(template_1) {{
          index_1("{index}");
          values("{values}");
        }}""")
    body = "\n".join(tables)
    pins.append(f"""    pin("{port}") {{
      direction : output;
      capacitance : 0.0000;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
{body}
      }}
    }}""")
cell = "\n".join(pins)
with open(os.path.join(folder, "txbf_ss.lib"), "w") as file:
    file.write(f"""/* {NOTE} */
library (txbf_ss) {{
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


def output_check(port, arrival):
    return {"type": "output_delay", "path_group": "core_clk", "path_type": "max", "startpoint": f"u_regs/{port}_q",
            "endpoint": port, "source_clock": "core_clk", "source_clock_edge": "rise",
            "source_clock_path": [point("core_clk", 0.0), point(f"u_regs/{port}_q/CLK", CLOCK_LATENCY)],
            "source_path": [point(f"u_regs/{port}_q/QN", arrival - 40.0), point(port, arrival)],
            "target_clock": "core_clk", "target_clock_edge": "rise", "data_arrival_time": arrival * 1e-12}


for name, scale in ("flat_ss_without.json", 1.0), ("flat_ss_with.json", 1.05):
    checks = [input_check("max", 40.0 * scale, 12.3), input_check("min", 38.0 / scale, -5.2)]
    checks += [output_check(port, delay * scale) for port, (delay, error) in OUTPUTS.items()]
    with open(os.path.join(folder, name), "w") as file:
        file.write(NOTE + "\n")
        for check in checks:
            file.write('{"checks": [\n' + json.dumps(check, indent=2) + "\n]\n}\n")
