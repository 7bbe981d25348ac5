import re
import sys

log_path, pending_path = sys.argv[1], sys.argv[2]
with open(log_path) as log:
    found = re.findall(r"^timing: setup wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, worst slack (-?[0-9.]+) ps, hold worst slack (-?[0-9.]+) ps", log.read(), re.M)
if not found:
    print(f"FAIL place_setup_slack: no timing summary in {log_path}")
    sys.exit(1)
wns, tns, worst, hold = (float(value) for value in found[-1])

pending = set()
with open(pending_path) as rows:
    for line in rows:
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

text = f"placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps at SS with ideal clocks"
if wns >= 0:
    print(f"PASS place_setup_slack: {text}")
elif "place_setup_slack" in pending:
    print(f"OPEN place_setup_slack: {text} (listed in {pending_path})")
else:
    print(f"FAIL place_setup_slack: {text}")
    sys.exit(1)
