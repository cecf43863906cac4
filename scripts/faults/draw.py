#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))

import operators  # noqa: E402
import plant  # noqa: E402
import table  # noqa: E402


HUNK = re.compile(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,(\d+))? @@", re.MULTILINE)


def added_lines(diff):
    # indices of the lines that a unified diff with no context adds to the new file
    found = set()
    for match in HUNK.finditer(diff):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        found.update(range(start - 1, start - 1 + count))
    return found


def changed_since(root, revision, files):
    changed = {}
    for name in files:
        diff = subprocess.run(["git", "diff", "-U0", "--no-color", "--no-ext-diff", revision, "--", name], cwd=root,
                              capture_output=True, text=True)
        if diff.returncode != 0:
            raise table.TableError(f"git diff {revision} -- {name} failed: {diff.stderr.strip()}")
        changed[name] = added_lines(diff.stdout)
    return changed


def eligible_lines(root, pool, taken, only=None):
    files = table.rtl_files(root) if pool == "rtl" else table.settings_files(root)
    found = []
    for name in files:
        if only is not None and name not in only:
            continue
        lines = table.read_lines(root, name)
        context = table.context_for(root, name, lines, random.Random(0))
        for index, text in enumerate(lines):
            if not text.strip() or (name, table.normalized(text)) in taken:
                continue
            if only is not None and index not in only[name]:
                continue
            names = operators.applicable(text, context)
            if names:
                found.append((name, index, lines, names))
    return found


def draw_row(root, pool, number, seed, taken, only=None):
    rng = random.Random(f"{seed}:{number}")
    candidates = eligible_lines(root, pool, taken, only)
    if not candidates:
        raise table.TableError(f"no line in the {pool} files takes any operator")
    name, index, lines, names = rng.choice(candidates)
    operator = rng.choice(names)
    context = table.context_for(root, name, lines, rng)
    start, end, replacement = rng.choice(operators.sites(operator, lines[index], context))
    text = lines[index]
    indent = len(text) - len(text.lstrip())
    anchor = text.strip()
    target = text[start:end]
    occurrence = table.occurrences(anchor[:start - indent], target)
    kind = operators.file_kind(name)
    return {"id": f"F{number:03d}", "file": name, "line": index + 1,
            "scope": table.scope_of(lines, index, kind, name),
            "before": table.neighbour(lines, index, -1), "anchor": anchor,
            "after": table.neighbour(lines, index, 1), "operator": operator, "target": target,
            "occurrence": len(occurrence), "replacement": replacement, "status": "active", "reason": ""}


def screen(root, row, out):
    folder = os.path.join(out, "screen")
    plant.copy_tree(root, folder)
    located = table.locate(root, row)
    lines = list(located.lines)
    lines[located.index] = located.text
    with open(os.path.join(folder, located.name), "w") as handle:
        handle.write("\n".join(lines))
    if table.row_kind(row) != "rtl":
        return plant.shell_syntax(os.path.join(folder, located.name))
    result = plant.run_in(folder, "lint-slang")
    return None if result.status == "pass" else result.reason


def main():
    parser = argparse.ArgumentParser(description="Draw faults and append them to the fault table.")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "faults", "faults.tsv"))
    parser.add_argument("--seed", type=int, help="seed of a new table; an existing table keeps its own")
    parser.add_argument("--rtl", type=int, default=0, help="active RTL faults to add")
    parser.add_argument("--settings", type=int, default=0, help="active constraint or flow faults to add")
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ci", "draw"))
    parser.add_argument("--no-screen", action="store_true",
                        help="append drawn faults without checking that they build")
    parser.add_argument("--changed-since", metavar="REV",
                        help="draw only from lines added or changed since git revision REV")
    parser.add_argument("--file", action="append", metavar="NAME",
                        help="with --changed-since, draw only from this file (repeatable)")
    args = parser.parse_args()
    if args.file and not args.changed_since:
        parser.error("--file needs --changed-since")

    root = os.path.abspath(args.root)
    rows = []
    if os.path.exists(args.table):
        seed, rows = table.load(args.table)
        if args.seed is not None and args.seed != seed:
            parser.error(f"{args.table} has seed {seed}; a table keeps its seed")
    elif args.seed is None:
        parser.error("a new table needs --seed")
    else:
        seed = args.seed

    if not args.no_screen and args.rtl:
        folder = os.path.join(os.path.abspath(args.out), "baseline")
        plant.copy_tree(root, folder)
        base = plant.run_in(folder, "lint-slang")
        if base.status != "pass":
            print(f"draw: the unchanged RTL does not elaborate ({base.reason}); cannot screen", file=sys.stderr)
            return 2

    taken = {(row["file"], table.normalized(row["anchor"])) for row in rows}
    added = []
    for pool, count in (("rtl", args.rtl), ("settings", args.settings)):
        only = None
        if args.changed_since:
            files = table.rtl_files(root) if pool == "rtl" else table.settings_files(root)
            files = [name for name in files if not args.file or name in args.file]
            only = changed_since(root, args.changed_since, files)
        active = 0
        while active < count:
            number = len(rows) + len(added) + 1
            row = draw_row(root, pool, number, seed, taken, only)
            taken.add((row["file"], table.normalized(row["anchor"])))
            if not args.no_screen and (pool == "rtl" or row["file"].endswith(".sh")):
                error = screen(root, row, os.path.abspath(args.out))
                if error is not None:
                    row["status"] = "removed"
                    row["reason"] = f"does not build: {error}"
            added.append(row)
            if row["status"] == "active":
                active += 1
            print(f"{row['id']} {row['status']:7} {row['operator']:20} {row['file']}:{row['line']}  "
                  f"{row['target']!r} -> {row['replacement']!r}", flush=True)
            if number > len(rows) + 10 * (args.rtl + args.settings) + 10:
                print("draw: too many drawn faults do not build", file=sys.stderr)
                table.append(args.table, seed, added)
                return 1
    table.append(args.table, seed, added)
    print(f"draw: {len(added)} rows appended to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
