#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_slew.py : timing views merged into input-edge tables
# ----------------------------------------------------------------------------
# view_slew.py OUT SLEW:LIB SLEW:LIB ... merges Liberty views that
# write_timing_model made of one block at one corner, each with another
# input transition (ps), into one view. write_timing_model gives an arc for
# a single input edge, so each table that differs between the views gets
# the input transition as its first index: input_net_transition for delay
# and transition tables, constrained_pin_transition for setup and hold.
import re
import sys

out = sys.argv[1]
views = []
for argument in sys.argv[2:]:
    slew, path = argument.split(':', 1)
    views.append((float(slew), open(path).read().split('\n')))
views.sort(key=lambda view: view[0])
if len(views) < 2:
    sys.exit('view_slew.py: needs two views or more')
slews = ', '.join(f'{slew:.5f}' for slew, _ in views)
base = views[0][1]
for slew, lines in views[1:]:
    if len(lines) != len(base):
        sys.exit(f'view_slew.py: the view at {slew} ps has {len(lines)} lines, the first {len(base)}')

templates = {}
header = re.compile(r'^(\s*)(\w+)\((\w+)\) \{$')
values_line = re.compile(r'^(\s*)values\("([^"]*)"\);$')
index_line = re.compile(r'^(\s*)index_(\d)\("([^"]*)"\);$')
merged = []
changed = 0
index = 0
while index < len(base):
    line = base[index]
    for slew, lines in views[1:]:
        other = lines[index]
        if other != line and not (values_line.match(line) and values_line.match(other)):
            sys.exit(f'view_slew.py: line {index + 1} differs beyond its values: {line.strip()}')
    match = header.match(line)
    indexes = []
    if match:
        while index + 1 + len(indexes) < len(base) and index_line.match(base[index + 1 + len(indexes)]):
            indexes.append(index_line.match(base[index + 1 + len(indexes)]))
    at = index + 1 + len(indexes)
    table = values_line.match(base[at]) if match and at < len(base) else None
    if not table or all(lines[at] == base[at] for _, lines in views[1:]):
        merged.append(line)
        index += 1
        continue

    # A table that follows the input edge
    indent, kind, template = match.groups()
    rows = [values_line.match(lines[at]).group(2) for _, lines in views]
    if template == 'scalar':
        if indexes:
            sys.exit(f'view_slew.py: line {index + 1}: a scalar table with an index')
        name = 'constraint_input_edge'
        templates[name] = ['variable_1 : constrained_pin_transition;', f'index_1("{slews}");']
        body = [f'{indent}  values("{", ".join(rows)}");']
    else:
        if len(indexes) > 1 or (indexes and indexes[0].group(2) != '1'):
            sys.exit(f'view_slew.py: line {index + 1}: a table of more than one index')
        name = f'{template}_input_edge'
        templates[name] = template
        body = [f'{indent}  index_1("{slews}");']
        if indexes:
            body.append(f'{indent}  index_2("{indexes[0].group(3)}");')
        body += [f'{indent}  values("{rows[0]}", \\'] + \
                [f'{indent}         "{row}", \\' for row in rows[1:-1]] + \
                [f'{indent}         "{rows[-1]}");']
    merged.append(f'{indent}{kind}({name}) {{')
    merged.extend(body)
    changed += 1
    index = at + 1

# Templates of the merged tables
text = '\n'.join(merged)
definitions = []
for name, spec in sorted(templates.items()):
    if isinstance(spec, list):
        lines = spec
    else:
        found = re.search(r'lu_table_template\(' + spec + r'\) \{\s*variable_1 : (\w+);\s*index_1\("([^"]*)"\);\s*\}', text)
        if not found:
            sys.exit(f'view_slew.py: no one-index template {spec}')
        lines = ['variable_1 : input_net_transition;', f'variable_2 : {found.group(1)};',
                 f'index_1("{slews}");', f'index_2("{found.group(2)}");']
    definitions.append(f'  lu_table_template({name}) {{\n' + ''.join(f'    {line}\n' for line in lines) + '  }')
first = text.find('  lu_table_template(')
if first < 0:
    sys.exit('view_slew.py: no lu_table_template in the first view')
text = text[:first] + '\n'.join(definitions) + '\n' + text[first:]

open(out, 'w').write(text)
print(f'view_slew.py: {changed} tables on input transitions {slews} ps in {out}')
