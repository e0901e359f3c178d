#!/usr/bin/env python3
import argparse
import datetime
import filecmp
import hashlib
import os
import subprocess
import sys
import textwrap

MANIFEST = "MANIFEST.txt"


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_state(path):
    if git("ls-files", "--error-unmatch", "--", path)[0] == 0:
        if git("diff", "--quiet", "HEAD", "--", path)[0] == 0:
            return "as committed"
        return "modified in the working tree"
    # git refuses a path beyond a symbolic link, and build/ is one, so the
    # folders along the path are asked in turn
    parts = os.path.normpath(path).split(os.sep)
    for depth in range(1, len(parts) + 1):
        if git("check-ignore", "-q", "--", os.path.join(*parts[:depth]))[0] == 0:
            return "ignored by version control"
    return "not under version control"


def wrapped(text, indent=""):
    return textwrap.fill(text, width=100, initial_indent=indent, subsequent_indent=indent, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--copy", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "CONTENT"),
                        help="a file copied from SOURCE, which must be identical")
    parser.add_argument("--made", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "CONTENT"),
                        help="a file written from SOURCE")
    parser.add_argument("--estimate", nargs=2, action="append", default=[], metavar=("NAME", "REASON"))
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--database", action="append", default=[], help="a database that the views come from")
    options = parser.parse_args()

    failures = [f"no database {database}" for database in options.database if not os.path.isfile(database)]
    manifest = os.path.join(options.folder, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)

    status, commit = git("rev-parse", "HEAD")
    if status != 0 or not commit:
        failures.append("git rev-parse HEAD failed")
    status, changes = git("status", "--porcelain")
    if status != 0:
        failures.append("git status failed")
    changed = len(changes.splitlines())
    tree = f"working tree differs from it in {changed} paths" if changed else "working tree clean"

    entries = [(name, source, content, True) for name, source, content in options.copy]
    entries += [(name, source, content, False) for name, source, content in options.made]
    names = [entry[0] for entry in entries]
    if not names:
        failures.append("no files listed")
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.append(f"{name} is listed twice")

    rows = []
    for name, source, content, copied in entries:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"{name} is empty")
            continue
        if copied and not (os.path.isfile(source) and filecmp.cmp(path, source, shallow=False)):
            failures.append(f"{name} differs from its source {source}")
            continue
        rows.append((name, size, sha256(path), source, content))

    estimates = dict(options.estimate)
    for name in estimates:
        if name not in names:
            failures.append(f"estimate for {name}, which is not listed")

    for root, _, files in os.walk(options.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), options.folder)
            if name != MANIFEST and name not in names:
                failures.append(f"{name} is in the folder but not listed")

    rows.sort(key=lambda row: (row[0].count("/"), row[0]))

    if failures:
        for failure in failures:
            print(f"FAIL {options.title}: {failure}")
        return 1

    width = max(len(name) for name in names)
    def stamp(seconds):
        return f"{datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"

    lines = [options.title, "",
             f"commit    {commit} ({tree})",
             f"written   {stamp(datetime.datetime.now().timestamp())}"]
    lines += [f"database  {database} of {stamp(os.path.getmtime(database))}" for database in options.database]
    lines += ["",
             f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  mark"]
    for name, size, digest, _, _ in rows:
        mark = "estimate" if name in estimates else ""
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {mark}".rstrip())

    lines += ["", "Contents", ""]
    for name, _, _, source, content in rows:
        lines += [name, wrapped(content, "  "), wrapped(f"from {source} ({source_state(source)})", "  "), ""]

    if estimates:
        lines += ["Estimates", ""]
        for name, reason in estimates.items():
            lines += [wrapped(f"{name}: {reason}"), ""]

    if options.note:
        lines += ["Notes", ""]
        for note in options.note:
            lines += [wrapped(note), ""]

    with open(manifest, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"{manifest}: {len(rows)} files, commit {commit[:7]}, {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
