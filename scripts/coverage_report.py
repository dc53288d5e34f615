#!/usr/bin/env python3

import argparse
import fnmatch
import sys
from collections import defaultdict

LEVELS = {
    "conntrack_partition": ["rtl/partition/*.sv", "rtl/common/*.sv"],
    "conntrack_top": ["rtl/top/*.sv"],
}


def read_points(path):
    # a key holds fields as \x01 name \x02 value, and instances of a module share a point, so their
    # counts add up
    points = defaultdict(int)
    with open(path) as data:
        for text in data:
            if not text.startswith("C '"):
                continue
            key, count = text[3:].rsplit("' ", 1)
            fields = {}
            for field in key.split("\x01"):
                if "\x02" in field:
                    name, value = field.split("\x02", 1)
                    fields[name] = value
            identity = (fields.get("f", ""), int(fields.get("l", "0")), int(fields.get("n", "0")),
                        fields.get("page", ""), fields.get("o", ""), fields.get("S", ""))
            points[identity] += int(count)
    return points


def read_exclusions(path):
    # tab-separated file, kind, text, reason
    exclusions = []
    with open(path) as listing:
        for number, text in enumerate(listing, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                sys.exit(f"{path}:{number}: expected file, kind, source text and reason, separated by tabs")
            exclusions.append({"file": fields[0], "comment": fields[1], "text": fields[2],
                               "where": f"{path}:{number}", "used": False})
    return exclusions


def excluded(point, exclusions, sources):
    file, line, _, _, comment, _ = point
    for exclusion in exclusions:
        if exclusion["file"] != file or exclusion["comment"] != comment:
            continue
        if file not in sources:
            with open(file) as source:
                sources[file] = source.read().split("\n")
        if line <= len(sources[file]) and exclusion["text"] in sources[file][line - 1]:
            exclusion["used"] = True
            return True
    return False


def block_lines(point):
    # the S field lists the lines of a block, as 5 or 5-7 or 5,9
    _, line, _, _, _, spread = point
    lines = set()
    for part in spread.split(","):
        if "-" in part:
            low, high = part.split("-")
            lines.update(range(int(low), int(high) + 1))
        elif part:
            lines.add(int(part))
    return lines or {line}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--uncovered", required=True)
    arguments = parser.parse_args()

    points = read_points(arguments.data)
    exclusions = read_exclusions(arguments.exclusions)
    sources = {}
    failed = False
    report = []

    for level, patterns in LEVELS.items():
        lines = {}
        branches = {}
        for point, count in points.items():
            file, line, column, page, comment, _ = point
            if not any(fnmatch.fnmatch(file, pattern) for pattern in patterns):
                continue
            if excluded(point, exclusions, sources):
                continue
            # a case item is a branch as well as a line
            if page.startswith("v_branch") or comment == "case":
                branches[(file, line, column, comment)] = count
            if page.startswith("v_line"):
                for covered_line in block_lines(point):
                    lines[(file, covered_line)] = max(lines.get((file, covered_line), 0), count)
        line_total = len(lines)
        line_hit = sum(1 for count in lines.values() if count > 0)
        branch_total = len(branches)
        branch_hit = sum(1 for count in branches.values() if count > 0)
        line_percent = 100.0 * line_hit / line_total if line_total else 0.0
        branch_percent = 100.0 * branch_hit / branch_total if branch_total else 0.0
        verdict = "pass"
        if line_percent < arguments.threshold or branch_percent < arguments.threshold:
            verdict = "FAIL"
            failed = True
        print(f"{level:20s} lines {line_hit}/{line_total} {line_percent:.1f}%  "
              f"branches {branch_hit}/{branch_total} {branch_percent:.1f}%  "
              f"(at least {arguments.threshold:g}%) {verdict}")
        for (file, line), count in sorted(lines.items()):
            if count == 0:
                report.append(f"{level} line {file}:{line}")
        for (file, line, column, comment), count in sorted(branches.items()):
            if count == 0:
                report.append(f"{level} branch {file}:{line}:{column} {comment}")

    with open(arguments.uncovered, "w") as listing:
        listing.write("\n".join(report) + "\n")

    for exclusion in exclusions:
        if not exclusion["used"]:
            print(f"{exclusion['where']}: the exclusion of {exclusion['comment']} '{exclusion['text']}' in "
                  f"{exclusion['file']} matches nothing")
            failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
