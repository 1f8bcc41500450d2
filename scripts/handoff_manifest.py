#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: every view with its size and SHA-256, the commit that it was built
from, and for each level the sign-off run that judged the same routed database, or "not judged" where no report
read the files that stand in the folder now. Any listed view that is missing or empty stops it, and no manifest is
left behind. Seen to fail once on a copy of build/handoff/ without pia_top_shift.sdc and with an empty
pia_tile_TT.lib: "2 of 22 views are missing or empty in ...: pia_tile_TT.lib, pia_top_shift.sdc".
"""

import argparse
import csv
import datetime
import hashlib
import json
import os
import subprocess
import sys

KINDS = {".gds": "GDS", ".lef": "LEF", ".v": "netlist", ".lib": "Liberty", ".spef": "SPEF", ".sdc": "SDC"}
NOT_JUDGED = "not judged"
COLUMNS = ("file", "level", "view", "corner_or_mode", "bytes", "sha256", "commit", "work_tree", "signoff",
           "signoff_report", "signoff_report_sha256", "signoff_report_time", "signoff_note")


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git {' '.join(words)} failed: {error}")


def commit():
    """HEAD, and "dirty" when a tracked file differs from it. Untracked files are left out: the build reads only
    files that a tracked file names, so an untracked one that it reads comes with a tracked change."""
    head = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=no").strip()
    return head, "dirty" if changed else "clean"


def describe(name, levels):
    """(level, view kind, corner or mode) from a name such as pia_top_SS.lib or pia_tile_func.sdc."""
    stem, extension = os.path.splitext(name)
    owners = [level for level in levels if stem == level or stem.startswith(level + "_")]
    if extension not in KINDS or not owners:
        raise ManifestError(f"{name} is no view of {' or '.join(levels)}")
    level = max(owners, key=len)
    return level, KINDS[extension], stem[len(level) + 1:]


def judgement(level, report, databases, hashes):
    """The sign-off columns of a level. The report must be of this level and must have read every database file with
    the content that it has now, and the hand-off copy of any of them must be the same."""
    def not_judged(why):
        return {"signoff": NOT_JUDGED, "signoff_note": why}

    if not os.path.isfile(report):
        return not_judged(f"no sign-off report at {report}")
    try:
        with open(report) as text:
            run = json.load(text)
    except (OSError, ValueError) as error:
        return not_judged(f"can't read {report}: {error}")
    if not isinstance(run, dict) or run.get("top") != level or not run.get("verdict"):
        return not_judged(f"{report} holds no verdict on {level}")
    inputs = run.get("inputs") or {}
    for path in databases:
        if not os.path.isfile(path):
            return not_judged(f"{path} is missing, so no run can be tied to it")
        judged = inputs.get(os.path.normpath(path))
        if judged is None:
            return not_judged(f"{report} did not read {path}")
        if judged != sha256(path):
            return not_judged(f"{report} judged another {path}")
        copy = hashes.get(os.path.basename(path))
        if copy is not None and copy != judged:
            return not_judged(f"the hand-off {os.path.basename(path)} differs from the {path} that was judged")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    return {"signoff": run["verdict"] + (" (early)" if run.get("early") else ""), "signoff_report": report,
            "signoff_report_sha256": sha256(report), "signoff_report_time": stamp.isoformat(timespec="seconds"),
            "signoff_note": "read " + " and ".join(databases) + " as they are now"}


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views.")
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True, help="the manifest to write, CSV")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a level, its sign-off report.json, and the database files that sign-off reads")
    parser.add_argument("--views", nargs="+", required=True, help="the file names that the folder must hold")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    levels = {}
    for entry in arguments.level:
        if len(entry) < 3:
            parser.error(f"--level {' '.join(entry)}: give the level, its report and at least one database file")
        levels[entry[0]] = (entry[1], entry[2:])

    try:
        # VIEWS
        missing = [name for name in arguments.views
                   if not os.path.isfile(os.path.join(arguments.folder, name))
                   or os.path.getsize(os.path.join(arguments.folder, name)) == 0]
        if missing:
            raise ManifestError(f"{len(missing)} of {len(arguments.views)} views are missing or empty in "
                                f"{arguments.folder}: {', '.join(missing)}")
        rows = []
        hashes = {}
        for name in arguments.views:
            path = os.path.join(arguments.folder, name)
            level, kind, variant = describe(name, levels)
            hashes[name] = sha256(path)
            rows.append({"file": name, "level": level, "view": kind, "corner_or_mode": variant,
                         "bytes": os.path.getsize(path), "sha256": hashes[name]})

        # COMMIT AND SIGN-OFF
        head, tree = commit()
        verdicts = {level: judgement(level, report, databases, hashes)
                    for level, (report, databases) in levels.items()}
    except ManifestError as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    for row in rows:
        row.update({"commit": head, "work_tree": tree, **verdicts[row["level"]]})
    partial = arguments.out + ".new"
    with open(partial, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(partial, arguments.out)

    print(f"handoff_manifest: {len(rows)} views in {arguments.out}, commit {head[:12]} ({tree})")
    for level, verdict in verdicts.items():
        print(f"  {level}: {verdict['signoff']}; {verdict['signoff_note']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
