#!/usr/bin/env python3
# a copy of a netlist in which the second and third flops of chain 0 have their SI nets swapped
import re
import sys
from pathlib import Path

netlist, record, spoilt = sys.argv[1:4]
names = {}
for line in Path(record).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "0" and fields[1] in ("1", "2"):
        names[fields[1]] = fields[2]

text = Path(netlist).read_text()
spans = []
for position in ("1", "2"):
    name = re.escape(names[position])
    instance = re.search(rf"^\s*SDFH\w+\s+\\?{name}\s*\((.*?)\);", text, re.S | re.M)
    pin = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    spans.append((instance.start(1) + pin.start(1), instance.start(1) + pin.end(1)))

(first_start, first_end), (second_start, second_end) = sorted(spans)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])
Path(spoilt).write_text(text)
