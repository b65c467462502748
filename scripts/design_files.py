import glob
import json
import sys

# RTL and bench lists of designs/*.json, package first (with --check the files are only compared)
rtl = ["rtl/ime_pkg.sv"] + sorted(name for name in glob.glob("rtl/*.sv") if name != "rtl/ime_pkg.sv")
bench = [line.strip() for line in open("tests/bench/bench.f") if line.strip()]
stale = []
for level in ("ime_top", "ime_channel"):
    path = f"designs/{level}.json"
    design = json.load(open(path))
    wanted = dict(design)
    wanted["files"] = rtl
    wanted["bench"] = dict(design["bench"], files=bench if level == "ime_top" else rtl + bench)
    if wanted != design:
        stale.append(path)
        if "--check" not in sys.argv:
            with open(path, "w") as out:
                json.dump(wanted, out, indent=2)
                out.write("\n")
print("stale: " + " ".join(stale) if stale else "design files up to date")
sys.exit(1 if stale and "--check" in sys.argv else 0)
