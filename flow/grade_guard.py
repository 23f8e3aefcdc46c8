#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys

HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
GIT_HEADER = re.compile(r"^diff --git a/(\S+) b/(\S+)$")
GIT_EXTENDED = ("index ", "new file mode ", "deleted file mode ", "old mode ", "new mode ")

# lines by which patch would start a context, normal, binary or renaming diff that the file headers
# below do not name
FOREIGN = re.compile(r"^(\*\*\* |\+\+\+ |Index:|Prereq:|@@ |Binary files |GIT binary patch|rename |copy |"
                     r"similarity index|dissimilarity index|\d+(,\d+)?[acd]\d+(,\d+)?$)")

COMPARED = ("tb", "model", "tests")
REVISION_LINE = re.compile(r"^\s*localparam logic \[15:0\] REVISION_VALUE = 16'h[0-9A-Fa-f]{4};$")
REVISION_FILE = "tb/gemm_tb.sv"


class Unparsed(Exception):
    pass


def strip_path(header, number):
    name = header.split("\t")[0].rstrip()
    if name == "/dev/null":
        return None
    if name.startswith('"') or " " in name:
        raise Unparsed(f"line {number}: quoted or spaced file name {name!r}")
    parts = name.split("/")
    if len(parts) < 2:
        raise Unparsed(f"line {number}: file name {name!r} has no prefix to strip")
    return "/".join(parts[1:])


def allowed(path, prefixes):
    parts = path.split("/")
    if path.startswith("/") or "" in parts or "." in parts or ".." in parts:
        return False
    return any(path == prefix or (prefix.endswith("/") and path.startswith(prefix)) for prefix in prefixes)


def patch_files(text):
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    files = []
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        git = GIT_HEADER.match(line)
        if git:
            files.extend([(git.group(1), number), (git.group(2), number)])
            index += 1
            continue
        if line.startswith("diff --git "):
            raise Unparsed(f"line {number}: {line!r}")
        if line.startswith(GIT_EXTENDED) and files:
            index += 1
            continue
        if FOREIGN.match(line):
            raise Unparsed(f"line {number}: {line!r} outside a file's hunks")
        if not line.startswith("--- "):
            index += 1
            continue

        # one file: its two names, then its hunks with their line counts
        if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
            raise Unparsed(f"line {number}: '---' without '+++' after it")
        old = strip_path(line[4:], number)
        new = strip_path(lines[index + 1][4:], number + 1)
        if old is None and new is None:
            raise Unparsed(f"line {number}: both names are /dev/null")
        files.extend((path, number) for path in (old, new) if path is not None)
        index += 2
        hunks = 0
        while index < len(lines) and lines[index].startswith("@@"):
            hunk = HUNK.match(lines[index])
            if not hunk:
                raise Unparsed(f"line {index + 1}: {lines[index]!r}")
            old_left = int(hunk.group(1) or 1)
            new_left = int(hunk.group(2) or 1)
            index += 1
            while old_left > 0 or new_left > 0:
                if index >= len(lines):
                    raise Unparsed("the patch ends inside a hunk")
                body = lines[index]
                if body.startswith("\\"):
                    index += 1
                    continue
                kind = body[:1]
                if kind in (" ", ""):
                    old_left -= 1
                    new_left -= 1
                elif kind == "-":
                    old_left -= 1
                elif kind == "+":
                    new_left -= 1
                else:
                    raise Unparsed(f"line {index + 1}: {body!r} inside a hunk")
                if old_left < 0 or new_left < 0:
                    raise Unparsed(f"line {index + 1}: the hunk is longer than its header says")
                index += 1
            while index < len(lines) and lines[index].startswith("\\"):
                index += 1
            hunks += 1
        if hunks == 0:
            raise Unparsed(f"line {number}: file header without a hunk")
    if not files:
        raise Unparsed("no file header")
    return files


def check_patches(arguments):
    stops = 0
    for name in arguments.patch:
        try:
            with open(name, encoding="utf-8") as handle:
                files = patch_files(handle.read())
        except (OSError, UnicodeDecodeError, Unparsed) as error:
            print(f"grade guard: {name} cannot be parsed ({error}); make stops")
            stops += 1
            continue
        outside = sorted({(path, number) for path, number in files if not allowed(path, arguments.allow)})
        for path, number in outside:
            print(f"grade guard: {name} line {number} names {path}, outside {' '.join(arguments.allow)}; make stops")
        stops += len(outside)
    if stops == 0:
        count = len(arguments.patch)
        print(f"grade guard: {count} {'patch names' if count == 1 else 'patches name'} files within "
              f"{' '.join(arguments.allow)} only")
    return 1 if stops else 0


def tree_files(root):
    found = set()
    for folder in COMPARED:
        for directory, subfolders, names in os.walk(os.path.join(root, folder)):
            subfolders[:] = [entry for entry in subfolders if entry != "__pycache__"]
            for entry in names:
                found.add(os.path.relpath(os.path.join(directory, entry), root))
    return found


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().split(b"\n")


def check_bench(arguments):
    reference = tree_files(arguments.reference)
    copy = tree_files(arguments.copy)
    if not reference:
        print(f"grade guard: no reference files under {arguments.reference}; make stops")
        return 1
    changes = []
    for path in sorted(reference - copy):
        changes.append(f"{path} is missing from the copy")
    for path in sorted(copy - reference):
        changes.append(f"{path} is added in the copy")
    revision_lines = 0
    for path in sorted(reference & copy):
        old_path = os.path.join(arguments.reference, path)
        new_path = os.path.join(arguments.copy, path)
        if filecmp.cmp(old_path, new_path, shallow=False):
            continue
        old = read_lines(old_path)
        new = read_lines(new_path)
        if len(old) != len(new):
            changes.append(f"{path} has {len(new)} lines against {len(old)}")
            continue
        for number, (before, after) in enumerate(zip(old, new), 1):
            if before == after:
                continue
            text = after.decode("utf-8", "replace")
            if path == REVISION_FILE and REVISION_LINE.match(before.decode("utf-8", "replace")) \
                    and REVISION_LINE.match(text):
                revision_lines += 1
                print(f"grade guard: {path} line {number} is the expected REVISION value: {text.strip()}")
                continue
            changes.append(f"{path} line {number} differs: {text.strip()}")
    if revision_lines != 1:
        changes.append(f"{revision_lines} expected REVISION value lines changed, not 1")
    for change in changes:
        print(f"grade guard: {change}")
    if changes:
        count = len(changes)
        print(f"grade guard: {count} {'change' if count == 1 else 'changes'} of the copy's bench, model or cases "
              f"against the locked ones with release 1.2's patch, besides the expected REVISION value; make stops")
        return 1
    print(f"grade guard: {len(copy)} files of the copy's bench, model and cases equal the locked ones with "
          f"release 1.2's patch, but for the expected REVISION value")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patches = commands.add_parser("patches", help="stop on a patch that names a file outside the allowed paths")
    patches.add_argument("--allow", action="append", required=True,
                         help="a path, or a folder ending in /, that the patches may name")
    patches.add_argument("patch", nargs="*")
    bench = commands.add_parser("bench", help="stop on any change of tb, model or tests but the REVISION value")
    bench.add_argument("reference")
    bench.add_argument("copy")
    arguments = parser.parse_args()
    if arguments.command == "patches":
        return check_patches(arguments)
    return check_bench(arguments)


if __name__ == "__main__":
    sys.exit(main())
