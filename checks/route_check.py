import re

import sessions

# each line of the routed stage's log, the figure it gives, and the pending key that may hold a miss
RULES = [
    (r'^timing: setup wns (-?[\d.]+) ps', 'route_setup_slack', lambda value: float(value) < 0),
    (r'^timing: .*hold worst slack (-?[\d.]+) ps', 'route_hold_slack', lambda value: float(value) < 0),
    (r'^check: (\d+) unconstrained endpoints', 'route_unconstrained', lambda value: int(value) > 0),
    (r'^check: slew (\d+), capacitance (\d+), fanout (\d+) limit violations', 'route_limits', lambda *values: any(int(v) for v in values)),
    (r'^check: (\d+) router violations', 'route_drc', lambda value: int(value) > 0),
    (r'^check: \d+ router violations, (\d+) wiring faults', 'route_wiring', lambda value: int(value) > 0),
    (r'^check: (\d+) unrouted nets', 'route_unrouted', lambda value: int(value) > 0),
]
SUPPLIES = ['VDD', 'VSS']

arguments, text = sessions.stage_log('route_check', 'routed')
lines = text.splitlines()

verdict = sessions.Verdict(arguments.pending, arguments.part)
for pattern, key, missed in RULES:
    found = [re.search(pattern, line) for line in lines]
    found = [match for match in found if match]
    if not found:
        verdict.fault('route_check', f'no line matches {pattern!r} in {arguments.log}')
        continue
    match = found[-1]
    verdict.judge(key, not missed(*match.groups()), match.group(0))

# constraints that match nothing, and supplies that do not reach every shape
unmatched = [line for line in lines if re.search(r'WARNING STA-\d+.*not found', line)]
if unmatched:
    verdict.fault('route_check', f'{len(unmatched)} constraints match nothing, first: {unmatched[0]}')
for net in SUPPLIES:
    if not any(f'All shapes on net {net} are connected' in line for line in lines):
        verdict.fault('route_check', f'no proof that every shape of {net} is connected')
verdict.close()
