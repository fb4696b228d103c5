#!/usr/bin/env python3
"""Content hashes of the files that a traced build reads, and their check."""

import argparse
import codecs
import concurrent.futures
import fnmatch
import functools
import hashlib
import os
import re
import struct
import subprocess
import sys

HASH_THREADS = 4

# Left out of the lists, by path
# The build folder holds the build's own products.
# /proc, /sys, /dev and /run hold kernel and device state, not files.
# /tmp and TMPDIR hold the tools' scratch files.
# HOME holds the user's own settings and caches, and CI gives every run an
# empty one. The Python interpreter under PYENV_ROOT, which runs the build's
# Python steps, is kept although it lies in HOME.
# /etc holds the loader cache and the system's configuration.
# /var/cache holds caches, such as fontconfig's, that the system rebuilds
# from files that are listed.
SYSTEM_SKIPS = ("/proc", "/sys", "/dev", "/run", "/tmp", "/etc", "/var/cache")

# The host's network trust set-up, left out by path
# A machine writes it at its start: a start-up hook in each Python's
# site-packages, and the certifi package's certificate bundle, to which that
# hook appends the certificate of the machine's network proxy. The hook is
# what imports certifi and reads the bundle; the build imports neither and
# opens no network connection. A machine with another proxy, or none, has
# other contents here, so a list that held them would fail there.
HOST_TRUST = ("*/_sandboxing_egress_ca.pth", "*/site-packages/certifi/*")


def is_host_trust(path):
    return any(fnmatch.fnmatch(path, pattern) for pattern in HOST_TRUST)


# Python's compiled modules are rebuilt from the sources, which are listed.
def is_python_cache(path):
    return "/__pycache__/" in path or path.endswith(".pyc")

# Make includes that hold no recipe of the traced build, and that the other
# flows edit. The Makefile's on_build, which eco.mk calls, is the one thing in
# them that the build uses, so a change to it needs the lists made again.
REPOSITORY_SKIPS = (
    "Makefile",
    "checks.mk",
    "checks/*.mk",
    "handoff.mk",
    "handoff_extra.mk",
    "reports.mk",
    "tests/*.mk",
    "tools/sim.mk",
    "grade_1500.mk",
    "release_inputs.mk",
)

HASH_LINE = re.compile(r"^([0-9a-f]{64})  (\S.*)$")
TOOL_LINE = re.compile(r"^tool  (\S+)  (\S+)  (\S.*)$")


def under(path, folder):
    folder = folder.rstrip("/")
    return path == folder or path.startswith(folder + "/")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def hash_all(paths):
    """sha256 of each path, or the error that kept it from being read."""
    def one(path):
        try:
            return path, file_hash(path), None
        except OSError as error:
            return path, None, error.strerror or str(error)
    with concurrent.futures.ThreadPoolExecutor(HASH_THREADS) as pool:
        return {path: (digest, error) for path, digest, error in pool.map(one, paths)}


# Tool versions
def run_versions(script, names=()):
    """Runs the version script; returns {name: (path, version)} and its errors."""
    result = subprocess.run(["bash", script, *names], capture_output=True, text=True)
    tools = {}
    errors = [line for line in result.stderr.splitlines() if line.strip()]
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            errors.append(f"unparsed line from {script}: {line!r}")
            continue
        tools[fields[0]] = (fields[1], fields[2])
    if result.returncode != 0:
        errors.append(f"{script} ended with exit {result.returncode}")
    return tools, errors


# Trace reading
CALL = re.compile(r"^(\d+)\s+(open|openat|openat2|execve)\((.*)\)\s+=\s+(-?\d+)(?:<(.*)>)?")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
DIRFD = re.compile(r"^(?:AT_FDCWD|\d+)<([^>]*)>")


def unescape(text):
    return codecs.escape_decode(text.encode("latin-1"))[0].decode("utf-8", "surrogateescape")


def joined_calls(trace):
    """Lines of the trace, with each call that another thread cut in two put back together."""
    pending = {}
    with open(trace, encoding="utf-8", errors="surrogateescape") as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = re.match(r"^(\d+)\s+(.*)$", line)
            if not match:
                continue
            pid, rest = match.groups()
            if rest.endswith("<unfinished ...>"):
                pending[pid] = rest[: -len("<unfinished ...>")].rstrip()
                continue
            resumed = re.match(r"^<\.\.\. \w+ resumed>\s?(.*)$", rest)
            if resumed:
                rest = pending.pop(pid, "") + resumed.group(1)
            yield pid, rest


@functools.lru_cache(maxsize=None)
def settle(name, real):
    """normpath drops "a/.." even where a is a link; the file that was opened
    then names itself."""
    if os.path.realpath(name) != real and os.path.exists(real):
        return real
    return name


def read_trace(trace):
    """Files opened for reading, files opened for writing and programs run, by the name the call gave."""
    reads, writes, runs = {}, set(), set()
    cwd, relative_runs = {}, {}
    unresolved = []
    for pid, rest in joined_calls(trace):
        match = CALL.match(f"{pid} {rest}")
        if not match or int(match.group(4)) < 0:
            continue
        call, arguments, real = match.group(2), match.group(3), match.group(5)
        strings = QUOTED.findall(arguments)
        if not strings:
            continue
        name = unescape(strings[0])
        # A program run by a relative name is placed by the next call of the
        # same process that shows its current folder.
        if call == "execve":
            if name.startswith("/"):
                runs.add(os.path.normpath(name))
            elif pid in cwd:
                runs.add(os.path.normpath(os.path.join(cwd[pid], name)))
            else:
                relative_runs.setdefault(pid, []).append(name)
            continue
        folder = None
        if call in ("openat", "openat2"):
            dirfd = DIRFD.match(arguments)
            if dirfd:
                folder = unescape(dirfd.group(1))
                if arguments.startswith("AT_FDCWD"):
                    cwd[pid] = folder
                    for program in relative_runs.pop(pid, []):
                        runs.add(os.path.normpath(os.path.join(folder, program)))
        if not name.startswith("/"):
            name = os.path.join(folder, name) if folder else (unescape(real) if real else None)
            if name is None:
                unresolved.append(strings[0])
                continue
        real = unescape(real) if real else os.path.realpath(name)
        name = settle(os.path.normpath(name), real)
        flags = arguments[QUOTED.search(arguments).end():]
        if "O_PATH" in flags or "O_DIRECTORY" in flags:
            continue
        if "O_WRONLY" in flags or "O_RDWR" in flags or "O_CREAT" in flags or "O_TRUNC" in flags:
            writes.add(name)
        if "O_WRONLY" not in flags:
            reads.setdefault(name, real)
    for names in relative_runs.values():
        unresolved += names
    return reads, writes, runs, unresolved


def loaders(path):
    """Programs that the kernel starts for an executable without an open call: the
    interpreter named on a script's first line, or an ELF file's loader."""
    try:
        with open(path, "rb") as stream:
            head = stream.read(4096)
            if head.startswith(b"#!"):
                words = head[2:].split(b"\n", 1)[0].split()
                return [words[0].decode()] if words else []
            if head[:4] != b"\x7fELF" or head[4] != 2:
                return []
            phoff, = struct.unpack_from("<Q", head, 32)
            phentsize, phnum = struct.unpack_from("<HH", head, 54)
            for index in range(phnum):
                stream.seek(phoff + index * phentsize)
                kind, _, offset, _, _, size = struct.unpack("<IIQQQQ", stream.read(40))
                if kind == 3:
                    stream.seek(offset)
                    return [stream.read(size).rstrip(b"\0").decode()]
    except OSError:
        pass
    return []


# Lists
def write_list(path, header, tools, files):
    """Tool lines first, then the files by path."""
    with open(path, "w") as stream:
        stream.write(header + "\n")
        for line in sorted(tools) + sorted(files, key=lambda line: line[66:]):
            stream.write(line + "\n")


def generate(options):
    root = os.path.realpath(options.root)
    build = os.path.join(os.path.abspath(options.root), "build")
    folders = {build: "build", os.path.realpath(build): "build"}
    for variable in ("HOME", "TMPDIR"):
        if os.environ.get(variable):
            folders[os.environ[variable]] = folders[os.path.realpath(os.environ[variable])] = variable
    folders.update({folder: folder for folder in SYSTEM_SKIPS})
    skips = list(folders)
    interpreters = os.path.join(os.environ.get("PYENV_ROOT", os.path.expanduser("~/.pyenv")), "versions")

    reads, writes, runs, unresolved = read_trace(options.trace)
    if unresolved:
        for name in unresolved:
            print(f"unresolved: {name}", file=sys.stderr)
        sys.exit("build_inputs: the trace names files that cannot be placed")
    started = set(runs)
    while True:
        found = {loader for program in started for loader in loaders(program)} - started
        if not found:
            break
        started |= found
    for program in started:
        reads.setdefault(program, os.path.realpath(program))

    # Python reads a module's compiled copy in place of its source while the
    # copy is current, so the source stands for it.
    for name in list(reads):
        if is_python_cache(name) and os.path.basename(os.path.dirname(name)) == "__pycache__":
            source = os.path.join(os.path.dirname(os.path.dirname(name)), os.path.basename(name).split(".")[0] + ".py")
            if os.path.isfile(source):
                reads.setdefault(source, os.path.realpath(source))

    tools, errors = run_versions(options.versions)
    if errors or not tools:
        sys.exit("build_inputs: " + ("; ".join(errors) or f"{options.versions} names no tool"))
    executables = {os.path.realpath(path): name for name, (path, _) in tools.items()}

    # The repository may lie below one of the folders left out, so its own
    # files are told apart first.
    def reason(name, real):
        paths = (name, real)
        if any(under(path, folder) for path in paths for folder in (build, os.path.realpath(build))):
            return "in build"
        if any(is_python_cache(path) for path in paths):
            return "Python cache"
        if any(is_host_trust(path) for path in paths):
            return "host's network trust set-up"
        inside = [path for path in paths if under(path, root)]
        if inside:
            relative = os.path.relpath(inside[0], root)
            if any(fnmatch.fnmatch(relative, pattern) for pattern in REPOSITORY_SKIPS):
                return "make include without the build's recipes"
        elif not any(under(path, interpreters) for path in paths):
            for path in paths:
                for folder in skips:
                    if under(path, folder):
                        return f"in {folders[folder]}"
        if name in writes or real in writes:
            return "written by the build"
        if not os.path.isfile(name):
            return "not a file afterwards"
        return None

    kept, left_out = {}, {}
    for name, real in reads.items():
        why = reason(name, real)
        if why:
            left_out.setdefault(why, []).append(name)
        else:
            kept[name] = real

    # Repository files by their path in the repository
    listed = {}
    for name, real in kept.items():
        if under(real, root) or under(name, root):
            listed[os.path.relpath(real if under(real, root) else name, root)] = name
        else:
            listed[name] = name
    repository = sorted(path for path in listed if not path.startswith("/"))
    if not repository:
        sys.exit(f"build_inputs: the trace shows no file of {root} read")
    tracked = subprocess.run(["git", "-C", root, "ls-files", "--", *repository],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--", *repository],
                             capture_output=True, text=True, check=True).stdout.strip()
    untracked = sorted(set(repository) - set(tracked))
    if untracked or changed:
        for path in untracked:
            print(f"not committed: {path}", file=sys.stderr)
        if changed:
            print(changed, file=sys.stderr)
        sys.exit("build_inputs: the build read repository files that differ from the commit")
    commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()

    hashes = hash_all(sorted(set(listed.values())))
    unreadable = [name for name, (digest, error) in hashes.items() if error]
    if unreadable:
        sys.exit("build_inputs: cannot read " + ", ".join(unreadable))

    # Tool files apart, since tool names stay under tools/
    def names_tool(path):
        return os.path.realpath(path) in executables or any(tool in path for tool in tools)

    inputs, tool_files = [], []
    for path, name in listed.items():
        line = f"{hashes[name][0]}  {path}"
        (tool_files if names_tool(name) or names_tool(path) else inputs).append(line)
    used = {executables[os.path.realpath(name)] for name in started if os.path.realpath(name) in executables}
    tool_lines = [f"tool  {name}  {tools[name][0]}  {tools[name][1]}" for name in used]

    header = (f"# Generated by `{options.command}` (checks/build_inputs.py), which traced the build "
              f"of commit {commit}; do not edit.")
    write_list(options.list, header, [], inputs)
    write_list(options.tools_list, header, tool_lines, tool_files)

    # Files written outside the build folder, for review
    written = sorted(name for name in writes if not is_python_cache(name) and (
        under(name, root) and not under(name, build) or not any(under(name, skip) for skip in skips)))
    if options.left_out:
        with open(options.left_out, "w") as stream:
            for why in sorted(left_out):
                for name in sorted(left_out[why]):
                    stream.write(f"{why}\t{name}\n")
            for name in written:
                stream.write(f"written outside the build folder\t{name}\n")
    for why in sorted(left_out):
        print(f"left out ({why}): {len(left_out[why])}")
    for name in written:
        print(f"written outside the build folder: {name}")
    print(f"{options.list}: {len(inputs)} files, {len(repository)} of them in the repository")
    print(f"{options.tools_list}: {len(tool_files)} files, {len(used)} tool versions")
    if len(used) < len(tools):
        print(f"not run by the build, so without a version line: {len(tools) - len(used)} of {len(tools)} tools")


# Check
def check(options):
    root = os.path.abspath(options.root)
    failures = []
    entries = {}
    tools = {}
    left_out = 0
    for list_path in options.lists:
        try:
            with open(list_path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            failures.append(f"unreadable list: {list_path} ({error.strerror})")
            continue
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            digest = HASH_LINE.match(line)
            tool = TOOL_LINE.match(line)
            if digest:
                path = digest.group(2)
                if path.startswith("/") and is_host_trust(path):
                    left_out += 1
                    failures.append(f"listed, but left out by the lists' rules: {path} "
                                    f"(make the lists again, or prune them)")
                    continue
                entries[path if path.startswith("/") else os.path.join(root, path)] = (path, digest.group(1))
            elif tool:
                tools[tool.group(1)] = (tool.group(2), tool.group(3))
            else:
                failures.append(f"unparsed: {list_path} line {number}: {line[:80]!r}")
    if not entries:
        failures.append("no file listed")

    hashes = hash_all(sorted(entries))
    differing = 0
    for full in sorted(entries, key=lambda full: entries[full][0]):
        path, expected = entries[full]
        digest, error = hashes[full]
        if error:
            kind = "missing" if not os.path.lexists(full) else "unreadable"
            failures.append(f"{kind}: {path} ({error})")
            differing += 1
        elif digest != expected:
            failures.append(f"differs: {path}")
            differing += 1

    version_failures = 0
    if tools:
        if not options.versions:
            failures.append("tool versions listed, but no --versions script given")
            version_failures = len(tools)
        else:
            found, errors = run_versions(options.versions, sorted(tools))
            failures += [f"version command: {error}" for error in errors]
            for name, (path, version) in sorted(tools.items()):
                if name not in found:
                    failures.append(f"version missing: {name}")
                elif found[name] != (path, version):
                    failures.append(f"version differs: {name}: listed {path} {version!r}, found "
                                    f"{found[name][0]} {found[name][1]!r}")
                else:
                    continue
                version_failures += 1

    for failure in failures:
        print(failure)
    if failures:
        print(f"INPUTS FAIL: {differing} of {len(entries)} files and {version_failures} of {len(tools)} "
              f"tool versions differ from the lists" +
              (f", and {left_out} listed entries are left out by the rules" if left_out else ""))
        return 1
    print(f"INPUTS PASS: {len(entries)} files and {len(tools)} tool versions as listed")
    return 0


# Pruning
def prune(options):
    """Drops from each list the entries that the rules above now leave out."""
    for list_path in options.lists:
        with open(list_path) as stream:
            lines = stream.read().splitlines()
        kept, dropped = [], []
        for line in lines:
            digest = HASH_LINE.match(line)
            if digest and digest.group(2).startswith("/") and is_host_trust(digest.group(2)):
                dropped.append(digest.group(2))
            else:
                kept.append(line)
        if not any(line.startswith("#") for line in kept[:1]):
            sys.exit(f"build_inputs: {list_path} has no header line")
        if dropped:
            note = (f"# Pruned by `{options.command}` (checks/build_inputs.py): {len(dropped)} entries of "
                    f"the host's network trust set-up, which the rules leave out, were dropped.")
            headers = next(index for index, line in enumerate(kept + [""]) if not line.startswith("#"))
            kept.insert(headers, note)
            with open(list_path, "w") as stream:
                stream.write("\n".join(kept) + "\n")
        print(f"{list_path}: {len(dropped)} entries dropped")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="mode", required=True)

    making = commands.add_parser("generate", help="write the lists from a trace of the build")
    making.add_argument("--trace", required=True, help="strace log of the build, taken with -f -y")
    making.add_argument("--root", default=".", help="the repository that was built")
    making.add_argument("--versions", required=True, help="script that prints name, path and version of each tool")
    making.add_argument("--list", required=True, help="list of every file that names no tool")
    making.add_argument("--tools-list", required=True, help="list of the tools' files and versions")
    making.add_argument("--command", default="make release-inputs", help="command named in the header")
    making.add_argument("--left-out", help="where to write the files that the lists leave out, and why")

    checking = commands.add_parser("check", help="compare the files and versions with the lists")
    checking.add_argument("lists", nargs="+")
    checking.add_argument("--root", default=".", help="repository whose files the relative paths name")
    checking.add_argument("--versions", help="script that prints name, path and version of each tool")

    pruning = commands.add_parser("prune", help="drop the entries that the rules now leave out")
    pruning.add_argument("lists", nargs="+")
    pruning.add_argument("--command", default="make release-inputs-prune", help="command named in the header")

    options = parser.parse_args()
    if options.mode == "generate":
        generate(options)
        return 0
    if options.mode == "prune":
        return prune(options)
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
