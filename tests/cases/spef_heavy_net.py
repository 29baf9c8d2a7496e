#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_heavy_net.py : SPEF with one net's capacitance scaled
# ----------------------------------------------------------------------------
# spef_heavy_net.py IN OUT PIN FACTOR scales the net that connects to PIN
# (SPEF form, for example u_subtable0:req_in_key[5]).
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split('\n')

# Net blocks from *D_NET to *END
start = None
chosen = None
for number, line in enumerate(lines):
    if line.startswith('*D_NET'):
        start = number
    elif line.startswith('*END') and start is not None:
        block = lines[start:number]
        if any(entry.split()[:2] == ['*I', pin] or entry.split()[:2] == ['*P', pin] for entry in block):
            chosen = (start, number)
            break
        start = None
if chosen is None:
    sys.exit(f'spef_heavy_net.py: no net at {pin} in {source}')

first, last = chosen
head = lines[first].split()
head[2] = f'{float(head[2]) * factor:g}'
lines[first] = ' '.join(head)

section = None
for number in range(first + 1, last):
    fields = lines[number].split()
    if fields and fields[0].startswith('*'):
        section = fields[0]
        continue
    if section == '*CAP' and len(fields) in (3, 4):
        fields[-1] = f'{float(fields[-1]) * factor:g}'
        lines[number] = ' '.join(fields)

open(target, 'w').write('\n'.join(lines))
print(f'{target}: net {head[1]} at {pin} scaled by {factor:g}')
