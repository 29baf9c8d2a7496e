#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_open.py : partition netlist with one port bit open inside
# ----------------------------------------------------------------------------
# port_open.py IN OUT BIT disconnects every cell pin on BIT (for example
# req_in_key[3]) in module fse_subtable. The port itself stays.
import re
import sys

source, target, bit = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

start = text.find('module fse_subtable')
end = text.find('endmodule', start)
if start < 0 or end < 0:
    sys.exit(f'port_open.py: no module fse_subtable in {source}')

body, count = re.subn(r'\.(\w+)\(\s*' + re.escape(bit) + r'\s*\)', r'.\1()', text[start:end])
if count == 0:
    sys.exit(f'port_open.py: no cell pin on {bit} in {source}')

open(target, 'w').write(text[:start] + body + text[end:])
print(f'port_open.py: {count} cell pins taken off {bit} in {target}')
