import re
import sys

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

if len(sys.argv) != 3:
    sys.exit('usage: route_check.py STAGE.log PENDING')
log_path, pending_path = sys.argv[1:]

with open(log_path) as log:
    lines = log.read().splitlines()
with open(pending_path) as pending:
    listed = {line.split()[0] for line in pending if line.strip() and not line.startswith('#')}

failures = []
for pattern, key, missed in RULES:
    found = [re.search(pattern, line) for line in lines]
    found = [match for match in found if match]
    if not found:
        failures.append(f'no line matches {pattern!r} in {log_path}')
        continue
    match = found[-1]
    status = 'met'
    if missed(*match.groups()):
        status = 'listed in pending' if key in listed else 'MISSED'
        if key not in listed:
            failures.append(f'{key}: {match.group(0)}')
    print(f'{key:22} {status:18} {match.group(0)}')

# constraints that match nothing, and supplies that do not reach every shape
unmatched = [line for line in lines if re.search(r'WARNING STA-\d+.*not found', line)]
if unmatched:
    failures.append(f'{len(unmatched)} constraints match nothing, first: {unmatched[0]}')
for net in SUPPLIES:
    if not any(f'All shapes on net {net} are connected' in line for line in lines):
        failures.append(f'no proof that every shape of {net} is connected')

if failures:
    for failure in failures:
        print(f'FAIL {failure}')
    sys.exit(1)
print(f'route check passed on {log_path}')
