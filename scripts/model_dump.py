#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# model_dump.py  Word dump out of a model harness run
# ------------------------------------------------------------------------------

import argparse
import re
import sys

WORD = re.compile(r"^[01] \S{16} \S$")
STATUS = re.compile(r"^S \S+$")
END = "# end of dump"
KNOWN = re.compile(r"^[0-9a-f ]*$")


def main():
    parser = argparse.ArgumentParser(description="Keeps the word and status lines of a harness run")
    parser.add_argument("output", help="simulator output of the run")
    arguments = parser.parse_args()

    lines = []
    unknown = []
    ended = False
    with open(arguments.output) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(END):
                lines.append(line)
                ended = True
                continue
            if not (WORD.match(line) or STATUS.match(line)):
                continue
            if not KNOWN.match(line[2:]):
                unknown.append(line)
            lines.append(line)

    # A run that stopped early leaves a dump that could still compare equal
    # on its first words, so the end line is required.
    if not ended:
        print("%s: no end of dump, the run did not finish" % arguments.output, file=sys.stderr)
        return 1
    if unknown:
        print("%s: %d lines with unknown values, first: %s"
              % (arguments.output, len(unknown), unknown[0]), file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
