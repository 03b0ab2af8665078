#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_views.py  Damaged abstract and Liberty for the view check
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys


def drop_pin(lef_text, pin):
    pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*\n", re.M | re.S)
    damaged, count = pattern.subn("", lef_text, count=1)
    if not count:
        sys.exit(f"make_bad_views: no PIN {pin} in the abstract")
    return damaged


def drop_setup(lib_text, pin):
    start = lib_text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"make_bad_views: no pin {pin} in the Liberty")
    end = lib_text.find("    pin(", start + 1)
    body = lib_text[start:end if end > 0 else len(lib_text)]

    # The timing group that holds the setup arc, braces counted
    at = body.find("timing_type : setup_rising;")
    if at < 0:
        sys.exit(f"make_bad_views: {pin} has no setup arc")
    group = body.rfind("timing()", 0, at)
    depth, position = 0, body.index("{", group)
    while True:
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        position += 1
        if depth == 0:
            break
    line_start = body.rfind("\n", 0, group) + 1
    line_end = body.find("\n", position) + 1
    return lib_text[:start] + body[:line_start] + body[line_end:] + lib_text[start + len(body):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", default="smp_valid", help="port dropped from the abstract")
    parser.add_argument("--setup-pin", default="tbl_valid", help="input that loses its setup arc")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    lef_out = os.path.join(args.out_dir, "bad_pin.lef")
    lib_out = os.path.join(args.out_dir, "bad_setup.lib")
    with open(lef_out, "w") as handle:
        handle.write("# generated: abstract with one signal pin removed\n" + drop_pin(open(args.lef).read(), args.pin))
    with open(lib_out, "w") as handle:
        handle.write("/* generated: one setup arc removed */\n" + drop_setup(open(args.lib).read(), args.setup_pin))
    print(f"wrote {lef_out} without {args.pin}, {lib_out} without the setup arc of {args.setup_pin}")


if __name__ == "__main__":
    main()
