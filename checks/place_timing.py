import re

import sessions

arguments, text = sessions.stage_log("place_setup_slack", "placement")
found = re.findall(r"^timing: setup wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, worst slack (-?[0-9.]+) ps, hold worst slack (-?[0-9.]+) ps", text, re.M)
if not found:
    sessions.fail("place_setup_slack", f"no timing summary in {arguments.log}")
wns, tns, worst, hold = (float(value) for value in found[-1])

verdict = sessions.Verdict(arguments.pending, arguments.part)
verdict.judge("place_setup_slack", wns >= 0, f"placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps at SS with ideal clocks")
verdict.close()
