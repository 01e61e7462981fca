#!/usr/bin/env python3
"""Hand-off view records and manifest"""
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("SS", "TT", "FF")


class ViewError(Exception):
    pass


def say(text):
    print(f"views: {text}", flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def need(path, writer):
    if not os.path.isfile(path):
        raise ViewError(f"{relative(path)} is missing; it comes from {writer}")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{relative(path)} is empty; it comes from {writer}")


def signoff_run(out, odb):
    """Describe the signoff run in out, which must have judged odb and extracted its parasitics."""
    need(odb, "the flow's finishing step (make stage-finish or make top-finish)")
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        raise ViewError(f"{relative(report)} is missing, so no signoff run has written parasitics there; "
                        f"run signoff run on this level (make signoff-stage or make signoff-top)")
    for corner in CORNERS:
        need(os.path.join(out, "parasitics", f"{corner}.spef"), "signoff run (its parasitics check)")
    try:
        data = json.load(open(report))
    except (OSError, ValueError) as error:
        raise ViewError(f"{relative(report)} can't be read: {error}")

    # Take the SPEF only from a run that judged this very database, because
    # those are the wires that it extracted.
    judged = data.get("inputs", {}).get(relative(odb))
    if judged is None:
        raise ViewError(f"the signoff run in {relative(out)} did not judge {relative(odb)}; "
                        f"run signoff on this revision first")
    current = sha256(odb)
    if judged != current:
        raise ViewError(f"the signoff run in {relative(out)} judged another {os.path.basename(odb)} "
                        f"(sha256 {judged[:12]}, now {current[:12]}); run signoff on the current database first")
    left_out = data.get("not_run") or []
    scope = "whole run" if not left_out and data.get("verdict") != "PARTIAL" else "partial run"
    return (f"signoff run in {relative(out)} ({scope}, verdict {data.get('verdict')}, "
            f"report of {stamp(os.path.getmtime(report))}), which judged {relative(odb)} sha256 {current[:12]}")


def abstract_source(log, view):
    """Check that make stage-abstract wrote view from the routed database."""
    if not os.path.isfile(log):
        raise ViewError(f"{relative(log)} is missing, so the source of {os.path.basename(view)} is unknown; "
                        f"run make stage-abstract")
    found = re.findall(rf"Wrote {re.escape(os.path.basename(view))} from (\S+)", open(log, errors="replace").read())
    if not found:
        raise ViewError(f"{relative(log)} does not say that it wrote {os.path.basename(view)}; run make stage-abstract")
    if found[-1] != "6_final.odb":
        raise ViewError(f"{os.path.basename(view)} was written from {found[-1]}, not from the routed 6_final.odb; "
                        f"run make stage-abstract once the partition is routed")
    if os.path.getmtime(log) < os.path.getmtime(view):
        raise ViewError(f"{relative(view)} is newer than its log {relative(log)}; run make stage-abstract")
    return f"written from 6_final.odb ({os.path.basename(log)})"


def record_path(records, view):
    return os.path.join(records, os.path.basename(os.path.dirname(view)), os.path.basename(view) + ".txt")


def command_signoff(args):
    say(f"checking the parasitics of {relative(args.out)} against {relative(args.odb)}")
    text = signoff_run(args.out, args.odb)
    say(f"using the {text}")


def command_copy(args):
    need(args.source, args.writer)
    notes = [f"copied from {relative(args.source)} ({args.writer})"]
    if args.newer_than:
        for earlier in args.newer_than:
            need(earlier, "the flow")
            if os.path.getmtime(args.source) < os.path.getmtime(earlier):
                raise ViewError(f"{relative(args.source)} is older than {relative(earlier)}; run {args.writer} again")
    if args.abstract_log:
        notes.append(abstract_source(args.abstract_log, args.source))
    if args.signoff:
        notes.append("from the " + signoff_run(args.signoff, args.odb))
    for source in args.made_from or []:
        need(source, "an earlier step of make views")
        notes.append(f"made from {relative(source)} sha256 {sha256(source)[:12]}")
    if args.note:
        notes.append(args.note)

    os.makedirs(os.path.dirname(args.view), exist_ok=True)
    shutil.copyfile(args.source, args.view)
    record = record_path(args.records, args.view)
    os.makedirs(os.path.dirname(record), exist_ok=True)
    with open(record, "w") as stream:
        stream.write(", ".join(notes) + "\n")
    say(f"{relative(args.view)} from {relative(args.source)}")


def git(*words):
    result = subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def command_write(args):
    views = os.path.abspath(args.views)
    manifest = os.path.join(views, "MANIFEST.txt")
    if os.path.exists(manifest):
        os.remove(manifest)

    # match every file to its record
    files = sorted(os.path.relpath(os.path.join(folder, name), views)
                   for folder, _, names in os.walk(views) for name in names)
    if not files:
        raise ViewError(f"{relative(views)} holds no views")
    missing = [name for name in files if not os.path.isfile(record_path(args.records, os.path.join(views, name)))]
    if missing:
        raise ViewError(f"no record of the source of {', '.join(missing)}; run make views again")
    recorded = sorted(os.path.relpath(os.path.join(folder, name[:-4]), args.records)
                      for folder, _, names in os.walk(args.records) for name in names if name.endswith(".txt"))
    lost = sorted(set(recorded) - set(files))
    if lost:
        raise ViewError(f"recorded views are missing: {', '.join(lost)}")
    for level in args.levels:
        if not any(name.startswith(level + "/") for name in files):
            raise ViewError(f"no views of {level} in {relative(views)}")

    # write the header, then one line a file
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        f"Hand-off views of hht, revision {args.revision}",
        f"Checkout {commit}" + (" with uncommitted changes" if changed else ""),
        f"Written {stamp(datetime.datetime.now().timestamp())} by make views",
        "",
        "File, bytes, SHA-256, made from",
    ]
    for name in files:
        path = os.path.join(views, name)
        origin = open(record_path(args.records, path)).read().strip()
        lines.append(f"{name}  {os.path.getsize(path)}  {sha256(path)}  {origin}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {relative(manifest)} with {len(files)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("signoff", help="check a signoff run's parasitics against a database")
    check.add_argument("--out", required=True, help="the signoff run's output folder")
    check.add_argument("--odb", required=True, help="the routed database that the run must have judged")
    check.set_defaults(run=command_signoff)

    copy = commands.add_parser("copy", help="copy a view and record its source")
    copy.add_argument("source")
    copy.add_argument("view")
    copy.add_argument("--records", required=True, help="folder of the source records")
    copy.add_argument("--writer", required=True, help="the step that writes the source")
    copy.add_argument("--newer-than", action="append", help="a file that the source must not predate")
    copy.add_argument("--abstract-log", help="the stage-abstract log that wrote the source")
    copy.add_argument("--signoff", help="the signoff run whose parasitics the source is")
    copy.add_argument("--odb", help="the routed database that the signoff run judged")
    copy.add_argument("--made-from", action="append", help="an input of the source, recorded with its hash")
    copy.add_argument("--note", help="further text for the record")
    copy.set_defaults(run=command_copy)

    write = commands.add_parser("write", help="write MANIFEST.txt")
    write.add_argument("--views", required=True)
    write.add_argument("--records", required=True)
    write.add_argument("--revision", required=True)
    write.add_argument("--levels", nargs="+", default=["hht_stage", "hht"])
    write.set_defaults(run=command_write)

    args = parser.parse_args()
    if getattr(args, "signoff", None) and not args.odb:
        parser.error("--signoff needs --odb")
    try:
        args.run(args)
    except ViewError as error:
        print(f"views: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
