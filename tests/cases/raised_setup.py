#!/usr/bin/env python3
# Timing abstract with one setup table raised

import argparse
import decimal
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a timing abstract with the setup rise table of one input "
                                     "raised.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--raise", dest="amount", required=True, help="ps added to every figure of the table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty, newline="") as handle:
        text = handle.read()

    # find the port's setup arc and its first table
    pin = text.find(f'pin("{arguments.port}")')
    following = text.find("pin(", pin + 1)
    setup = text.find("timing_type : setup_rising;", pin, following)
    if pin < 0 or setup < 0:
        sys.exit(f"raised_setup: no setup arc at {arguments.port}")
    values = re.compile(r'rise_constraint\([^)]*\)\s*\{\s*values\((.*?)\);', re.S).search(text, setup, following)
    if values is None:
        sys.exit(f"raised_setup: no setup rise table at {arguments.port}")

    # add the amount to every figure
    amount = decimal.Decimal(arguments.amount)
    raised = re.sub(r'-?\d+(?:\.\d+)?', lambda match: format((decimal.Decimal(match.group(0)) + amount).normalize(), "f"),
                    values.group(1))
    with open(arguments.out, "w", newline="") as handle:
        handle.write(text[:values.start(1)] + raised + text[values.end(1):])
    print(f"raised_setup: setup rise table of {arguments.port} raised by {amount} ps in {arguments.out}")


if __name__ == "__main__":
    main()
