#!/usr/bin/env python3
# South pin order from the interface document

import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip() == title and index + 1 < len(lines) and set(lines[index + 1].strip()) == {"-"}:
            body = []
            for following in lines[index + 2:]:
                if body and following.strip() and set(following.strip()) <= set("-=^~") and len(following.strip()) > 2:
                    body.pop()
                    break
                body.append(following)
            return "\n".join(body)
    sys.exit("pin_order: no section %r" % title)


def expand(paragraph):
    # Names are literals in double backquotes; the words between them join them
    parts = re.split(r"``([^`]+)``", paragraph)
    order = []
    for position in range(1, len(parts), 2):
        name = parts[position]
        joint = parts[position - 1]
        match = BIT.match(name)
        if order and "and so on" in joint and match:
            # Repeat the group of buses seen at the last index until this name
            last_bus, last_bit = BIT.match(order[-1]).groups()
            group = [BIT.match(item).group(1) for item in order if BIT.match(item) and BIT.match(item).group(2) == last_bit]
            bit = int(last_bit) + 1
            while True:
                for bus in group:
                    order.append("%s[%d]" % (bus, bit))
                    if order[-1] == name:
                        break
                if order[-1] == name or bit > 4096:
                    break
                bit += 1
            continue
        if order and re.search(r"\bto\b", joint) and match and BIT.match(order[-1]):
            bus, first = BIT.match(order[-1]).groups()
            if bus == match.group(1):
                step = 1 if int(match.group(2)) > int(first) else -1
                for bit in range(int(first) + step, int(match.group(2)) + step, step):
                    order.append("%s[%d]" % (bus, bit))
                continue
        order.append(name)
    return order


if len(sys.argv) != 2:
    sys.exit("usage: pin_order.py INTERFACE_RST")
text = section(open(sys.argv[1]).read(), "Pin placement")
paragraphs = [block for block in re.split(r"\n\s*\n", text) if "``" in block]
if not paragraphs:
    sys.exit("pin_order: the section lists no pins")
order = expand(paragraphs[0])
count = re.search(r"That is (\d+) pins", text)
if count and int(count.group(1)) != len(order):
    sys.exit("pin_order: the document states %s pins but lists %d" % (count.group(1), len(order)))
if len(set(order)) != len(order):
    sys.exit("pin_order: a pin is listed twice")
print(" ".join(order))
