import os
import sys

level, folder, *libraries = sys.argv[1:]
boxes = "in/ref.v.boxes"
with_boxes = os.path.exists(os.path.join(folder, boxes))
# an x, an undriven net or a full or parallel case in the RTL lets the netlist take any value there
findings = open(os.path.join(folder, "in/ref.findings")).read().split("\n")
open_values = any(line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)
inputs = [f"['in/{name}', '{boxes}']" if with_boxes else f"'in/{name}'" for name in ("ref.v", "placed.v")]
lines = [
    "input_paths:",
    *(f"  - {one}" for one in inputs),
    f"verilog_design1_top: '{level}'",
    f"verilog_design2_top: '{level}'",
    "liberty_files: [" + ", ".join(f"'{one}'" for one in libraries) + "]",
    "mode: replace",
    "golden_x: " + ("dont_care" if open_values else "free"),
    "coarse_cells: true",
    "clock: ['clk']",
    "hints: ['in/stages']",
    "constants: {scan_en: 0}",
    "budget_wall_s: 1200",
]
with open(os.path.join(folder, "job.yaml"), "w") as job:
    job.write("\n".join(lines) + "\n")
