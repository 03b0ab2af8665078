#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_drc_draws.py  Draw folders on which the drc draws table must fail
# ------------------------------------------------------------------------------
#
# make_bad_drc_draws.py RELEASE WINDOWS OUT
#
# RELEASE is the output folder of a sign-off drc run, WINDOWS the table that
# scripts/drc_windows.py wrote for it (and maybe others), OUT a folder for the
# cases. Each case is a copy of RELEASE's report.json and drc/violations.txt
# with one deliberate fault, and OUT/windows.tsv gives each case the release
# run's windows (one fewer for the case that misses a window). The window GDS
# files are not copied. Every file written here is generated and bad.

import csv
import json
import shutil
import sys
from pathlib import Path

release, windows, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
rows = [row for row in csv.DictReader(windows.open(), delimiter="\t") if Path(row["run"]) == release]
if not rows:
    sys.exit(f"make_bad_drc_draws: {windows} has no windows of {release}")
report = json.loads((release / "report.json").read_text())
markers = (release / "drc" / "violations.txt").read_text()
table = list(rows)


def case(name, edit_report=None, extra_marker=None, drop_window=False):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "drc").mkdir(parents=True)
    data = json.loads(json.dumps(report))
    if edit_report:
        edit_report(data["checks"]["drc"])
    (folder / "report.json").write_text(json.dumps(data, indent=1))
    (folder / "drc" / "violations.txt").write_text(markers + (extra_marker + "\n" if extra_marker else ""))
    for row in rows[1:] if drop_window else rows:
        table.append({**row, "run": str(folder)})


def judged_marker(drc):
    drc["status"] = "fail"
    drc["figures"]["drc_violations"]["value"] = 1
    drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"})


def no_window_note(drc):
    drc["notes"] = [note for note in drc["notes"] if "windows" not in note]


case("judged_marker", judged_marker, "M2.S.1 10.000 10.000 10.018 10.036")
case("marker_line", extra_marker="M2.S.1 10.000 10.000")
case("window_missing", drop_window=True)
case("window_note", no_window_note)

with (out / "windows.tsv").open("w") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(table)
