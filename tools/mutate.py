#!/usr/bin/env python3

import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "file", "occurrence", "operator", "anchor", "replacement", "check", "status"]

# FAULT OPERATORS
# Each operator maps a line to a list of mutated lines. The list is fixed, so a
# drawn row can always be reproduced from its operator and anchor.


def _swap_tokens(line, pairs):
    results = []
    for old, new in pairs:
        for match in re.finditer(re.escape(old), line):
            results.append(line[:match.start()] + new + line[match.end():])
    return results


def op_compare(line):
    code = line.split("//")[0]
    if "<=" in code and ("if" not in code and "?" not in code):
        return []
    return _swap_tokens(code, [(" < ", " >= "), (" > ", " <= "), (" == ", " != "), (" != ", " == ")])


def op_arith(line):
    code = line.split("//")[0]
    return _swap_tokens(code, [(" + ", " - "), (" - ", " + ")])


def op_logic(line):
    code = line.split("//")[0]
    return _swap_tokens(code, [(" && ", " || "), (" || ", " && "), (" & ", " | "), (" | ", " & ")])


def op_bool_const(line):
    code = line.split("//")[0]
    return _swap_tokens(code, [("1'b1", "1'b0"), ("1'b0", "1'b1")])


def op_off_by_one(line):
    code = line.split("//")[0]
    results = []
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        value = int(match.group(1))
        results.append(code[:match.start()] + str(value + 1) + code[match.end():])
    return results


def op_drop_not(line):
    code = line.split("//")[0]
    results = []
    for match in re.finditer(r"[!~](?!=)", code):
        results.append(code[:match.start()] + code[match.end():])
    return results


def op_io_type(line):
    return _swap_tokens(line, [("LVCMOS33", "LVCMOS25"), ("LVCMOS25", "LVCMOS33"), ("LVDS", "LVCMOS25")])


def op_ball(line):
    fields = line.split(",")
    if len(fields) < 3 or not re.fullmatch(r"[A-Z]{1,2}\d{1,2}", fields[2].strip()):
        return []
    ball = fields[2].strip()
    row, number = re.match(r"([A-Z]+)(\d+)", ball).groups()
    fields[2] = row + str(int(number) + 1)
    return [",".join(fields)]


def op_flow_setting(line):
    return _swap_tokens(line, [("--speed 7", "--speed 8"), ("--85k", "--45k"), ("CABGA554", "CABGA381"),
                               ("FREQUENCY PORT", "FREQUENCY NET")])


OPERATORS = {
    "compare": op_compare,
    "arith": op_arith,
    "logic": op_logic,
    "bool_const": op_bool_const,
    "off_by_one": op_off_by_one,
    "drop_not": op_drop_not,
    "io_type": op_io_type,
    "ball": op_ball,
    "flow_setting": op_flow_setting,
}

RTL_OPERATORS = ["compare", "arith", "logic", "bool_const", "off_by_one", "drop_not"]
CONSTRAINT_OPERATORS = ["io_type", "ball", "flow_setting"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_line(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith(("//", "#", "`", "module", "input", "output", "wire", "reg",
                                            "localparam", "parameter", "integer")):
        return False
    if path.endswith(".v"):
        return ("<=" in stripped or "assign" in stripped or stripped.startswith(("if", "else if"))) \
            and "$" not in stripped
    return True


def locate(lines, anchor, occurrence):
    seen = 0
    for index, text in enumerate(lines):
        if text.rstrip("\n").strip() == anchor:
            seen += 1
            if seen == occurrence:
                return index
    return None


# DRAW


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    operators = CONSTRAINT_OPERATORS if args.kind == "constraint" else RTL_OPERATORS
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(args.files)
        with open(path) as handle:
            lines = handle.readlines()
        index = rng.randrange(len(lines))
        text = lines[index].rstrip("\n")
        if not candidate_line(path, text):
            continue
        operator = rng.choice(operators)
        mutated = OPERATORS[operator](text)
        if not mutated:
            continue
        replacement = rng.choice(mutated).rstrip()
        anchor = text.strip()
        occurrence = sum(1 for line in lines[:index + 1] if line.strip() == anchor)
        if any(row["file"] == path and row["anchor"] == anchor and row["operator"] == operator for row in rows):
            continue
        rows.append({
            "id": "M%03d" % (max([int(row["id"][1:]) for row in rows] + [0]) + 1),
            "file": path,
            "occurrence": str(occurrence),
            "operator": operator,
            "anchor": anchor,
            "replacement": replacement.strip(),
            "check": args.check,
            "status": "",
        })
        added += 1
    if added < args.count:
        sys.exit("mutate: drew only %d of %d faults" % (added, args.count))
    write_table(rows)
    for row in rows[-added:]:
        print("%s %s:%s %s" % (row["id"], row["file"], row["operator"], row["replacement"]))


# RUN


def copy_tree(destination):
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    for name in listed.decode().split("\0"):
        if not name or not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the fault table is empty")
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    failures = 0
    killed = 0
    for row in selected:
        if row["status"] == "equivalent":
            print("%s equivalent, listed and not run" % row["id"])
            continue
        with open(row["file"]) as handle:
            lines = handle.readlines()
        index = locate(lines, row["anchor"], int(row["occurrence"]))
        if index is None:
            print("%s ERROR anchor not found in %s: %s" % (row["id"], row["file"], row["anchor"]))
            failures += 1
            continue
        indent = re.match(r"\s*", lines[index]).group(0)
        work = tempfile.mkdtemp(prefix="mutant-%s-" % row["id"])
        try:
            copy_tree(work)
            mutated = list(lines)
            mutated[index] = indent + row["replacement"] + "\n"
            with open(os.path.join(work, row["file"]), "w") as handle:
                handle.writelines(mutated)
            process = subprocess.Popen(row["check"], shell=True, cwd=work, stdout=subprocess.DEVNULL,
                                       stderr=subprocess.DEVNULL, start_new_session=True)
            try:
                result = process.wait(timeout=args.timeout)
                caught = result != 0
            except subprocess.TimeoutExpired:
                # A check that never finishes has decided nothing, so the
                # fault counts as not caught.
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                result = None
                caught = False
        finally:
            shutil.rmtree(work, ignore_errors=True)
        if caught:
            killed += 1
            print("PASS %s caught by '%s'" % (row["id"], row["check"]))
        elif result is None:
            failures += 1
            print("FAIL %s undecided: '%s' did not finish within %d s" % (row["id"], row["check"], args.timeout))
        else:
            failures += 1
            print("FAIL %s survived: '%s' (%s:%d %s)" % (row["id"], row["check"], row["file"], index + 1,
                                                  row["operator"]))
    print("%d passed, %d failed" % (killed, failures))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"], default="rtl")
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
