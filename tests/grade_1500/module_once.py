#!/usr/bin/env python3
"""Module definitions in the speed grade's design lists."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GRADE_RTL = "rtl_1500"
RELEASE_RTL = "rtl"

# The bench reads a generated tree: release 1.2's rtl/ with rtl_1500/ copied
# over it, and tb/ with ECO 1's bench patch. A path there is checked through
# the file it is copied from.
GENERATED = "build/grade_1500/src/"

UNIT = re.compile(r"^\s*(?:extern\s+)?(?:module|macromodule|interface|program|package|primitive)\s+"
                  r"(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)", re.MULTILINE)
PROBLEMS = {
    "absent": "a changed module left out",
    "format": "a list or file that cannot be read",
    "missing": "a missing file",
    "release": f"a changed module read from {RELEASE_RTL}/",
    "twice": "a file or module listed twice",
}

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def units(path):
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), path.read_text())
    return UNIT.findall(text)


def source_of(name):
    if not name.startswith(GENERATED):
        return name, []
    inner = name[len(GENERATED):]
    if inner.startswith("tb/"):
        return inner, ["eco/tb.patch"]
    if inner.startswith("rtl/"):
        grade = f"{GRADE_RTL}/{inner[4:]}"
        return (grade if (ROOT / grade).is_file() else inner), []
    return None, []


def check(design_file):
    problems = []
    design = json.loads(design_file.read_text())
    try:
        names = list(design["files"]) + list(design["bench"]["files"])
        includes = list(design.get("inc", [])) + list(design["bench"].get("inc", []))
    except (KeyError, TypeError) as error:
        return [("format", f"no file list {error}")], 0, 0

    # Files
    for name in sorted(set(names)):
        if names.count(name) > 1:
            problems.append(("twice", f"{name} is listed {names.count(name)} times"))
    sources = []
    for name in names:
        source, also_needed = source_of(name)
        if source is None:
            problems.append(("missing", f"{name} has no source in the tree"))
            continue
        for needed in [source] + also_needed:
            if not (ROOT / needed).is_file():
                problems.append(("missing", f"{needed} does not exist" if needed == name else f"{name}: {needed} does not exist"))
        if (ROOT / source).is_file():
            sources.append((name, source))
    for name in includes:
        if not (ROOT / name).is_dir():
            problems.append(("missing", f"include folder {name} does not exist"))

    # Folder of every module
    # A release file is wrong if the speed grade has a file of that name or
    # defines any of its modules.
    grade_units = {}
    for path in sorted((ROOT / GRADE_RTL).glob("*.sv")):
        for unit in units(path):
            grade_units[unit] = f"{GRADE_RTL}/{path.name}"
    for name, source in sources:
        if source.startswith(f"{RELEASE_RTL}/") and (ROOT / GRADE_RTL / Path(source).name).is_file():
            problems.append(("release", f"{name} is read from {RELEASE_RTL}/ but {GRADE_RTL}/{Path(source).name} exists"))

    # Definitions
    defined = {}
    for name, source in sources:
        found = units(ROOT / source)
        if not found:
            problems.append(("format", f"{name} defines no module or package"))
        for unit in found:
            defined.setdefault(unit, []).append(name)
    for unit, files in sorted(defined.items()):
        if len(files) > 1:
            problems.append(("twice", f"{unit} is defined {len(files)} times: {', '.join(files)}"))
        if unit in grade_units:
            for name in files:
                if source_of(name)[0] != grade_units[unit]:
                    problems.append(("release", f"{unit} is defined in {name}, not in {grade_units[unit]}"))
    for unit, file in sorted(grade_units.items()):
        if unit not in defined:
            problems.append(("absent", f"{unit} of {file} is not in the list"))

    return problems, len(sources), len(defined)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", type=Path)
    parser.add_argument("--fault", action="store_true",
                        help="pass only if a module of rtl_1500/ is read from rtl/ and nothing else is wrong")
    arguments = parser.parse_args()
    title = "GRADE MODULE ONCE FAULT" if arguments.fault else "GRADE MODULE ONCE"
    start = time.monotonic()

    kinds = set()
    count = 0
    failing = 0
    for design_file in arguments.designs:
        try:
            problems, files, modules = check(design_file)
        except (OSError, ValueError) as error:
            problems, files, modules = [("format", f"cannot read: {error}")], 0, 0
        for kind, text in problems:
            print(f"  {design_file}: {text}")
            kinds.add(kind)
        failing += bool(problems)
        if not problems:
            print(f"  {design_file}: {files} files, {modules} modules and packages, each defined once")
        count += 1

    seconds = time.monotonic() - start
    found = ", ".join(PROBLEMS[kind] for kind in sorted(kinds)) or "no problem"
    if not arguments.fault:
        if kinds:
            print(f"{title} FAIL: {found} ({failing} of {count} design lists, {seconds:.1f} s)")
            return 1
        print(f"{title} PASS: {count} design lists, every module once and every changed one from {GRADE_RTL}/ ({seconds:.1f} s)")
        return 0
    if kinds == {"release"}:
        print(f"{title} PASS: fails as it must on a module read from {RELEASE_RTL}/ ({seconds:.1f} s)")
        return 0
    print(f"{title} FAIL: expected only a module read from {RELEASE_RTL}/, got {found} ({seconds:.1f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
