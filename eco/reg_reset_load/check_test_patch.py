#!/usr/bin/env python3
# Locked testbench patch check

import argparse
import re
import sys

HUNK_HEADER = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@( .*)?$")
NO_NEWLINE = "\\ No newline at end of file"


def report(text):
    print(f"check_test_patch: {text}", flush=True)


def refuse(text):
    print(f"check_test_patch: FAIL {text}", flush=True)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        refuse(f"cannot read {path}: {error}")
    lines = text.split("\n")
    ends_with_newline = text.endswith("\n")
    if ends_with_newline:
        lines.pop()
    return lines, ends_with_newline


def parse_hunks(patch, locked):
    # Check the file header, which must carry no timestamp
    if len(patch) < 2 or patch[0] != f"--- a/{locked}" or patch[1] != f"+++ b/{locked}":
        refuse(f"the patch must start with exactly '--- a/{locked}' and '+++ b/{locked}', "
               f"it starts with {patch[:2]!r}")
    report(f"header names a/{locked} and b/{locked}, no timestamps")

    # Split the body into hunks and count their lines against the hunk headers
    hunks = []
    index = 2
    while index < len(patch):
        match = HUNK_HEADER.match(patch[index])
        if not match:
            refuse(f"unparsed line {index + 1} of the patch: {patch[index]!r}")
        old_start = int(match.group(1))
        old_count = int(match.group(2)) if match.group(2) is not None else 1
        new_start = int(match.group(3))
        new_count = int(match.group(4)) if match.group(4) is not None else 1
        header_line = index + 1
        body = []
        old_seen = 0
        new_seen = 0
        index += 1
        while old_seen < old_count or new_seen < new_count:
            if index >= len(patch):
                refuse(f"hunk at patch line {header_line} ends after {old_seen} of {old_count} old and "
                       f"{new_seen} of {new_count} new lines")
            line = patch[index]
            kind = line[:1]
            if kind in (" ", ""):
                old_seen += 1
                new_seen += 1
            elif kind == "-":
                old_seen += 1
            elif kind == "+":
                new_seen += 1
            elif line == NO_NEWLINE:
                pass
            else:
                refuse(f"unparsed line {index + 1} of the patch: {line!r}")
            if old_seen > old_count or new_seen > new_count:
                refuse(f"hunk at patch line {header_line} holds more lines than its header gives")
            body.append((index + 1, line))
            index += 1
        if index < len(patch) and patch[index] == NO_NEWLINE:
            body.append((index + 1, patch[index]))
            index += 1
        hunks.append((header_line, old_start, old_count, new_start, new_count, body))
    if not hunks:
        refuse("the patch holds no hunk")
    return hunks


def main():
    parser = argparse.ArgumentParser(description="Fail unless a patch only adds lines to the locked testbench.")
    parser.add_argument("patch", help="unified diff with paths a/LOCKED and b/LOCKED")
    parser.add_argument("--locked", default="tb/npu_tile_tb.sv", help="locked file, relative to the project root")
    args = parser.parse_args()

    # Read the patch and the locked file
    patch, _ = read_lines(args.patch)
    original, ends_with_newline = read_lines(args.locked)
    report(f"checking {args.patch} against {args.locked} ({len(original)} lines)")
    hunks = parse_hunks(patch, args.locked)

    # Apply each hunk at its own line, with no offset and no fuzz
    problems = []
    result = []
    next_old = 1
    offset = 0
    added_total = 0
    for number, (header_line, old_start, old_count, new_start, new_count, body) in enumerate(hunks, 1):
        old_first = old_start if old_count > 0 else old_start + 1
        new_first = new_start if new_count > 0 else new_start + 1
        if old_first < next_old:
            problems.append(f"hunk {number} starts at line {old_first}, inside the hunk before it")
            break
        if new_first != old_first + offset:
            problems.append(f"hunk {number} gives new line {new_first}, the hunks before it put it at "
                            f"{old_first + offset}")
        if old_first - 1 + old_count > len(original):
            problems.append(f"hunk {number} reaches line {old_first - 1 + old_count}, past the end of "
                            f"{args.locked}")
            break
        result.extend(original[next_old - 1:old_first - 1])
        old_line = old_first
        added = 0
        removed = 0
        previous_kind = None
        for patch_line, line in body:
            kind = line[:1]
            if line == NO_NEWLINE:
                if previous_kind in (" ", "", "-") and ends_with_newline:
                    problems.append(f"hunk {number} marks line {old_line - 1} as the last without a newline, "
                                    f"but {args.locked} ends with one")
                continue
            if kind == "-":
                problems.append(f"hunk {number} removes or changes line {old_line} of {args.locked} "
                                f"(patch line {patch_line}): {line[1:]!r}")
                removed += 1
                old_line += 1
            elif kind == "+":
                result.append(line[1:])
                added += 1
            else:
                expected = original[old_line - 1]
                if line[1:] != expected:
                    problems.append(f"hunk {number} does not apply: line {old_line} of {args.locked} reads "
                                    f"{expected!r}, the patch expects {line[1:]!r}")
                result.append(expected)
                old_line += 1
            previous_kind = kind
        report(f"hunk {number} at line {old_first}: {old_count - removed} lines kept, {added} added, "
               f"{removed} removed")
        added_total += added
        offset += new_count - old_count
        next_old = old_first + old_count
    result.extend(original[next_old - 1:])

    # Report every problem before failing
    if problems:
        for problem in problems:
            print(f"check_test_patch: FAIL {problem}", flush=True)
        refuse(f"{args.patch} does not only add lines to {args.locked}")
    if added_total == 0:
        refuse(f"{args.patch} adds no line")

    # Check that the patched file keeps every line in order
    kept = 0
    for line in result:
        if kept < len(original) and line == original[kept]:
            kept += 1
    if kept != len(original) or len(result) != len(original) + added_total:
        refuse(f"applying {args.patch} keeps {kept} of {len(original)} lines in {len(result)}")
    report(f"PASS {args.patch} only adds lines to {args.locked}: {len(hunks)} hunks, {added_total} lines added, "
           f"all {len(original)} lines kept in order")


if __name__ == "__main__":
    main()
