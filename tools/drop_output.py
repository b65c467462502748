import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the port leaves the module's list and stays behind as a wire
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m[1] + ",".join(
    part for part in m[2].split(",") if part.strip() != port) + ");", text, count=1, flags=re.S)
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", text, flags=re.M)
if count != 1:
    sys.exit(f"{source}: found {count} declarations of output {port}")
open(target, "w").write(text)
