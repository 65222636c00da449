#!/usr/bin/env python3
"""Copy a Liberty abstract with one pin's arc scaled or removed, as a test case names it."""

import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("damage_liberty: unbalanced group")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage_liberty.py LIBERTY CASE OUT")
    liberty, case, out = sys.argv[1:]
    settings = {}
    with open(case) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                settings[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    for key in ("pin", "timing_type", "action"):
        if key not in settings:
            sys.exit(f"damage_liberty: {case} has no {key} line")
    with open(liberty) as handle:
        text = handle.read()

    pin = re.search(r'pin\("' + re.escape(settings["pin"]) + r'"\)\s*\{', text)
    if not pin:
        sys.exit(f"damage_liberty: no pin {settings['pin']} in {liberty}")
    pin_end = group_end(text, pin.start())
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*" + settings["timing_type"] + ";", text[start:end]):
            break
    else:
        sys.exit(f"damage_liberty: pin {settings['pin']} has no {settings['timing_type']} arc")

    action = settings["action"].split()
    if action[0] == "remove":
        damaged = ""
    elif action[0] == "scale" and len(action) == 2:
        factor = float(action[1])
        scale = lambda match: match.group(1) + ",".join(
            f"{float(value) * factor:.5f}" for value in match.group(2).split(",")) + match.group(3)
        damaged = re.sub(r'(values\(")([^"]*)("\))', scale, text[start:end])
    else:
        sys.exit(f"damage_liberty: action {settings['action']} not understood")
    with open(out, "w") as handle:
        handle.write(text[:start] + damaged + text[end:])
    print(f"damage_liberty: {settings['pin']} {settings['timing_type']} {settings['action']}, written to {out}")


if __name__ == "__main__":
    main()
