import csv
import subprocess
import sys

run, level, note = sys.argv[1:4]
summary = dict(line.split(" ", 1) for line in open(f"build/{level}/synth/summary.txt").read().split("\n") if line)
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "tools"], capture_output=True, text=True).stdout.strip()
share = 100 * float(summary["slvt_share"])
# the layout estimate's slack where synthesis gave one, else the timing without wires
slack = summary.get("estimate_slack_ps", summary["worst_slack_ps"])
row = [run, commit + ("+" if dirty else ""), level, "synth", summary["standard_cells"], summary["area_um2"],
       slack, summary["total_negative_slack_ps"], "", "", "", f"{note}; SLVT {share:.1f}% of cells"]
with open("runs/runs.csv", "a", newline="") as table:
    csv.writer(table).writerow(row)
print(",".join(map(str, row)))
