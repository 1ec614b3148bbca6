#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# renamed_lef_pin.py
# Abstract copy with one pin renamed
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Abstract copy with one pin renamed")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("pin")
    parser.add_argument("new_name")
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    pattern = rf"^(  (?:PIN|END) ){re.escape(arguments.pin)}$"
    renamed, count = re.subn(pattern, rf"\g<1>{arguments.new_name}", text, flags=re.MULTILINE)
    if count != 2:
        print(f"pin {arguments.pin} found {count // 2} times in {arguments.source}, not once")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(renamed)
    print(f"{arguments.output}: pin {arguments.pin} renamed {arguments.new_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
