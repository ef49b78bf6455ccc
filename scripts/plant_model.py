#!/usr/bin/env python3
# ==========================================================================
# plant_model.py  Liberty model copy with one arc moved
# ==========================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty model and add a delay to every value of one "
                                                 "timing group of one pin, or remove that group.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--pin", required=True, help="pin that holds the arc, such as a_in_data[31]")
    parser.add_argument("--timing-type", required=True, help="timing_type of the arc, such as setup_rising")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--delta-ps", type=float, help="ps added to each value of the arc")
    change.add_argument("--remove", action="store_true", help="leave the arc out of the copy")
    options = parser.parse_args()

    text = options.source.read_text()
    pin = re.search(rf'pin\("{re.escape(options.pin)}"\)\s*\{{', text)
    if not pin:
        sys.exit(f"plant: {options.source} has no pin {options.pin}")
    arc = re.compile(rf"timing\(\)\s*\{{[^{{}}]*?timing_type\s*:\s*{re.escape(options.timing_type)};"
                     r"(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
    found = arc.search(text, pin.end())
    following = re.compile(r'\bpin\("').search(text, pin.end())
    if not found or (following and found.start() > following.start()):
        sys.exit(f"plant: pin {options.pin} has no {options.timing_type} arc")

    def moved(values):
        numbers = [float(value) + options.delta_ps for value in values.group(1).split(",")]
        return 'values("' + ",".join(f"{number:.5f}" for number in numbers) + '")'

    options.target.parent.mkdir(parents=True, exist_ok=True)
    if options.remove:
        start = text.rfind("\n", 0, found.start()) + 1
        options.target.write_text(text[:start] + text[found.end():].split("\n", 1)[1])
        print(f"PLANT {options.target}: {options.timing_type} arc of {options.pin} removed")
        return
    group = re.sub(r'values\("([^"]+)"\)', moved, found.group(0))
    options.target.write_text(text[:found.start()] + group + text[found.end():])
    print(f"PLANT {options.target}: {options.timing_type} arc of {options.pin} moved by {options.delta_ps:+g} ps")


if __name__ == "__main__":
    main()
