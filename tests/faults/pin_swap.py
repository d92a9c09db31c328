#!/usr/bin/env python3
# deliberate test bug: two pins trade places in the built abstract and the routed DEF, as a layout
# that left the frozen pin order would draw them
import re
import sys

lef, layout, first, second = sys.argv[1:5]


def swap(text, pattern):
    found = {name: re.search(pattern(re.escape(name)), text) for name in (first, second)}
    if not all(found.values()):
        sys.exit(f"pin_swap: {first} or {second} not found")
    one, two = found[first], found[second]
    spans = sorted([(one.span(1), two.group(1)), (two.span(1), one.group(1))])
    for (start, end), value in reversed(spans):
        text = text[:start] + value + text[end:]
    return text


text = open(lef).read()
text = swap(text, lambda name: r"PIN " + name + r"\n(?:.*\n)*?\s+(RECT [^;]*);")
open(lef, "w").write(text)

text = open(layout).read()
text = swap(text, lambda name: r"- " + name + r" \+ NET (?:.*\n)*?\s+\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))")
open(layout, "w").write(text)
