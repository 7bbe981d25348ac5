from .figures import bank_latencies, gigabits_per_second, stream_throughput

COLLECTOR_COUNTS = (1, 2, 3)

latencies = {count: bank_latencies(count) for count in COLLECTOR_COUNTS}
print('latency of an isolated request, edges from acceptance to feed_valid')
print('bank         ' + ''.join(f'  N={count}' for count in COLLECTOR_COUNTS))
for key in latencies[1]:
    kind, bank = key
    print(f'{kind:8} {bank:3} ' + ''.join(f'{latencies[count][key]:5}' for count in COLLECTOR_COUNTS))

print()
print('conflict-free stream at 1.05 GHz')
print('N  sets per cycle  bits per cycle    Gb/s')
for count in COLLECTOR_COUNTS:
    rate = stream_throughput(count)
    print(f'{count}  {str(rate):>14}  {float(rate) * 2304:>14.0f}  {gigabits_per_second(rate):>6.1f}')
