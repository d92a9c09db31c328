#!/usr/bin/env python3
# deliberate test bug: the setup table of one input pin of a timing model moved by some ps
import re
import sys

model, pin, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(model).read()
start = text.find(f'pin("{pin}")')
check = text.find("timing_type : setup_rising;", start)
if start < 0 or check < 0:
    sys.exit(f"model_shift: no setup table of {pin} in {model}")
end = text.find("}", text.find("fall_constraint", check))


def moved(match):
    return '"' + ",".join(f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"'


table = re.sub(r'"([-\d.,e]+)"', moved, text[check:end])
open(model, "w").write(text[:check] + table + text[end:])
