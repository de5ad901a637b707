#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

NUMBER = re.compile(r"(?<![\w.])[+-]?\d[\d,]*(?:\.\d+)?(?![\w])")
HEX = re.compile(r"\b[0-9a-f]{7,64}\b")
RUN = re.compile(r"\b[a-z][a-z0-9]*(?:_[a-z0-9]+)*_\d+[a-z]?\b")
LITERAL = re.compile(r"``(.+?)``", re.S)
RUN_RECORD = re.compile(r"runs/(\w+)\.rst")
# picture and table layout, not facts
LAYOUT_OPTION = re.compile(r"^\s+:(width|widths|header-rows|alt):.*$", re.M)


def words(text):
    return " ".join(text.split())


def tokens(text):
    found = set()
    flat = words(LAYOUT_OPTION.sub("", text))
    for match in NUMBER.finditer(flat):
        value = match.group(0).lstrip("+-")
        if "." in value or len(value.replace(",", "")) >= 3:
            found.add(("figure", value))
    for pattern, kind in ((HEX, "checksum or commit"), (RUN, "run")):
        for match in pattern.finditer(flat):
            found.add((kind, match.group(0)))
    for match in LITERAL.finditer(flat):
        found.add(("literal", match.group(1)))
    return found


parser = argparse.ArgumentParser(description="every figure, checksum, run name and literal of an earlier README "
                                             "must stand in the README or the documents that took its text")
parser.add_argument("--from-commit", required=True, help="commit whose README.rst is the reference")
parser.add_argument("documents", nargs="+", help="documents that hold the text now")
args = parser.parse_args()

try:
    old = subprocess.run(["git", "show", f"{args.from_commit}:README.rst"], check=True,
                         capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"FAIL readme kept: the README of {args.from_commit} cannot be read: {error}")
if not old.strip():
    sys.exit(f"FAIL readme kept: the README of {args.from_commit} is empty")

now = ""
for path in args.documents:
    try:
        with open(path) as handle:
            now += "\n" + handle.read()
    except OSError as error:
        sys.exit(f"FAIL readme kept: {path}: {error.strerror}")
flat_now = words(now)

wanted = tokens(old)


def kept(value):
    if value in flat_now:
        return True
    # a run record's path may now be cited by its run's name
    record = RUN_RECORD.fullmatch(value)
    return bool(record) and re.search(rf"\b{record.group(1)}\b", flat_now) is not None


missing = sorted((kind, value) for kind, value in wanted if not kept(value))
for kind, value in missing:
    print(f"FAIL readme kept: {kind} {value!r} of the README of {args.from_commit} is in none of the documents")
print(f"readme kept: {len(wanted) - len(missing)} of {len(wanted)} figures, checksums, runs and literals "
      f"of the README of {args.from_commit} found in {', '.join(args.documents)}")
sys.exit(1 if missing else 0)
