#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_rewire.py : top netlist with one partition pin on another net
# ----------------------------------------------------------------------------
# pin_rewire.py IN OUT INSTANCE PIN NET connects PIN of partition INSTANCE
# (for example u_subtable1 scan_en test_mode) to NET in module fse_engine.
import re
import sys

source, target, instance, pin, net = sys.argv[1:6]
text = open(source).read()

match = re.search(r'\bfse_subtable\s+\\?' + re.escape(instance) + r'\s*\(', text)
if not match:
    sys.exit(f'pin_rewire.py: no instance {instance} of fse_subtable in {source}')
end = text.find(');', match.end())
if not re.search(r'[\s(]\\?' + re.escape(net) + r'\s*[,;)]', text):
    sys.exit(f'pin_rewire.py: no net {net} in {source}')

body, count = re.subn(r'\.' + re.escape(pin) + r'\s*\([^()]*\)', f'.{pin}({net} )', text[match.end():end])
if count != 1:
    sys.exit(f'pin_rewire.py: {count} connections of {instance}/{pin} in {source}')

open(target, 'w').write(text[:match.end()] + body + text[end:])
print(f'pin_rewire.py: {instance}/{pin} on {net} in {target}')
