#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["stage", "testbench", "check", "reason"]


# TESTBENCH OUTPUT FORMS
# Lines that look like a verdict or a count. Every one of them must be
# read by the testbench's form, or the stage fails.
SUSPECT = re.compile(r"^\s*(\d+\s+)?(PASS|FAIL)\b|\d+ (passed|checks|scenarios), \d+ failed|^SUMMARY ")
TOP_SUSPECT = re.compile(r"^(PASS|FAIL)\b|^\d+ passed, \d+ failed")


def counted(match):
    passed, failed = int(match.group(1)), int(match.group(2))
    return passed + failed, failed, []


def totalled(match):
    return int(match.group(1)), int(match.group(2)), []


def smoke_summary(match):
    cases, failed, over = int(match.group(1)), int(match.group(3)), int(match.group(4))
    return cases, failed, [("table-ready latency", over == 0)]


# A testbench's output is split into runs, each ended by a closing line that
# counts its checks. Without named passes a testbench prints a line for each
# failure only, and its passes are known by count alone.
class Form:
    def __init__(self, verdict, closing, count=counted, runs=("",), ignore=None, named_passes=True,
                 suspect=None):
        self.verdict = re.compile(verdict)
        self.suspect = suspect or SUSPECT
        self.closing = re.compile(closing)
        self.count = count
        self.runs = runs
        self.ignore = re.compile(ignore) if ignore else None
        self.named_passes = named_passes


COUNT_LINE = r"^(\d+) passed, (\d+) failed$"
NAMED = r"^(?P<verdict>PASS|FAIL) (?P<check>.+?)(: .*)?$"
TIMED_FAIL = r"^\s*(\d+ )?(?P<verdict>FAIL) (?P<check>.+)$"

UNIT_FORMS = {
    "decode_core": Form(r"^(?P<verdict>PASS|FAIL) (?P<check>[a-z0-9_]+)(\s|$)", COUNT_LINE),
    "table_builder": Form(NAMED, COUNT_LINE),
    "history_copier": Form(NAMED, COUNT_LINE),
    "decode_select": Form(NAMED, COUNT_LINE, runs=("rtl", "netlist")),
    "context_mgr": Form(r"^(?P<verdict>PASS|FAIL) (?P<check>.+)$", COUNT_LINE, ignore=r"^FAIL cycle \d+: "),
    "decode_smoke": Form(r"^(?P<verdict>PASS|FAIL) (?P<check>\S+)\s+in\s",
                         r"^SUMMARY cases (\d+) pass (\d+) fail (\d+) latency_max \d+ latency_over (\d+)",
                         count=smoke_summary),
    "engine_smoke": Form(r"^(?P<check>(copier|engine), [^:]+): (?P<verdict>pass|FAIL)\b", COUNT_LINE),
    "link_loop": Form(r"^(?P<verdict>PASS|FAIL): (?P<check>[^,]+)", COUNT_LINE, runs=("prims", "loop"),
                      ignore=r"^FAIL near lane "),
    "sdram_spi": Form(TIMED_FAIL, r"^\s*\d+ (\d+) checks, (\d+) failed$", count=totalled, named_passes=False),
    "dispatch": Form(r"^(?P<verdict>PASS|FAIL) (?P<check>\S+)( \(\d+ cycles\)|: .*)$",
                     r"^(\d+) scenarios, (\d+) failed$", count=totalled, runs=("a", "b")),
    "bridge_first_cycle": Form(TIMED_FAIL, COUNT_LINE, ignore=r"^\s+\d+ \d+ passed, \d+ failed$",
                               named_passes=False),
    "bridge_mid_access": Form(TIMED_FAIL, COUNT_LINE, ignore=r"^\s+\d+ \d+ passed, \d+ failed$",
                              named_passes=False),
}


class Bench:
    def __init__(self):
        self.checks = []       # (check, passed, line)
        self.unnamed = 0       # passes counted but not named
        self.problems = []     # anything that keeps the result from being read
        self.status = None


def read_runs(bench, lines, form):
    runs = []
    current = []
    for line in lines:
        if form.ignore and form.ignore.search(line):
            continue
        match = form.closing.search(line)
        if match:
            total, failed, extra = form.count(match)
            runs.append((current + [(check, ok, line) for check, ok in extra], total, failed, extra))
            current = []
            continue
        match = form.verdict.search(line)
        if match:
            current.append((match.group("check").strip(), match.group("verdict").lower() == "pass", line))
        elif form.suspect.search(line):
            bench.problems.append(f"unparsed line: {line.strip()[:160]}")
    if current:
        bench.problems.append(f"{len(current)} verdicts after the last closing count line, the run stopped")
    if not runs:
        bench.problems.append("no closing count line, so it did not build or did not finish")
    elif len(runs) != len(form.runs):
        bench.problems.append(f"{len(runs)} of {len(form.runs)} runs ended with a closing count line")

    for label, (verdicts, total, failed, extra) in zip(form.runs, runs):
        prefix = f"{label}/" if len(form.runs) > 1 else ""
        failures = sum(not ok for _, ok, _ in verdicts)
        where = f" in the {label} run" if label else ""
        if form.named_passes and len(verdicts) - len(extra) != total:
            bench.problems.append(f"{len(verdicts) - len(extra)} verdict lines for {total} checks{where}")
        if failures - sum(not ok for _, ok in extra) != failed:
            bench.problems.append(f"{failures} failing verdicts for {failed} failed checks{where}")
        if not form.named_passes:
            bench.unnamed += max(total - failed, 0)
        bench.checks += [(prefix + check, ok, line) for check, ok, line in verdicts]


# UNIT STAGE
def make_variable(directory, *names):
    rule = "judge-print: ; @" + " && ".join(f"echo '$({name})'" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT / directory), "--eval", rule,
                             "judge-print"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cannot read {', '.join(names)} from {directory}/Makefile: {result.stderr.strip()}")
    return [line.split() for line in result.stdout.splitlines()]


def judge_unit(lines):
    names = make_variable("tests/unit", "NAMES")[0]
    if not names:
        sys.exit("tests/unit/Makefile lists no testbench")
    benches = {name: Bench() for name in names}
    logs = {name: [] for name in names}
    stage = []
    summary = {}
    closing = None
    in_summary = False

    for line in lines:
        match = re.match(r"^=== (\S+) status (\d+)$", line)
        if match and match.group(1) in benches:
            benches[match.group(1)].status = int(match.group(2))
            continue
        match = re.match(r"^([^|\s]+)\| ?(.*)$", line)
        if match and match.group(1) in logs:
            logs[match.group(1)].append(match.group(2))
            continue
        match = re.match(r"^(\S+) +(pass|FAIL|FAIL \(did not run\))$", line)
        if match and match.group(1) in benches:
            if match.group(1) in summary:
                stage.append(f"two summary lines for {match.group(1)}")
            summary[match.group(1)] = match.group(2)
            in_summary = True
            continue
        match = re.match(COUNT_LINE, line)
        if match and in_summary:
            closing = (int(match.group(1)), int(match.group(2)))
            in_summary = False
            continue
        if re.match(r"^[^|\s]+\| ", line) or SUSPECT.search(line):
            stage.append(f"unparsed line outside any testbench log: {line.strip()[:160]}")

    if closing is None:
        stage.append("no summary count line, the stage did not finish")
    else:
        passed = sum(state == "pass" for state in summary.values())
        if closing != (passed, len(summary) - passed):
            stage.append(f"the summary counts {closing[0]} passed and {closing[1]} failed over {len(summary)} lines")

    for name, bench in benches.items():
        state = summary.get(name)
        if state is None:
            bench.problems.append("no summary line")
        elif state == "FAIL (did not run)":
            bench.problems.append("did not run")
        if bench.status is None:
            bench.problems.append("no status line, so it did not run")
        elif state in ("pass", "FAIL") and (state == "pass") != (bench.status == 0):
            bench.problems.append(f"summary says {state} with status {bench.status}")
        if name.startswith("planted-"):
            # a planted run must fail, so only its recorded outcome counts
            if bench.status is not None:
                bench.checks.append(("fault caught", bench.status == 0, f"status {bench.status}"))
            continue
        form = UNIT_FORMS.get(name)
        if form is None:
            bench.problems.append("the judge has no form for this testbench")
            continue
        if bench.status is not None and not logs[name]:
            bench.problems.append("empty log")
        read_runs(bench, logs[name], form)
        failures = sum(not ok for _, ok, _ in bench.checks)
        if bench.status and not failures and not bench.problems:
            bench.problems.append(f"status {bench.status} with every check passing")
        if bench.status == 0 and failures:
            bench.problems.append("a check failed, but the run passed")
    return benches, stage


# TOP-LEVEL STAGE
def judge_top(lines):
    expected_a, expected_b = make_variable("tests/top", "CI_SCENARIOS", "CI_SCENARIOS_B")
    expected = {"top_a": expected_a, "top_b": expected_b}
    benches = {name: Bench() for name in expected}
    stage = []
    form = Form(r"^(?P<verdict>PASS|FAIL) (?P<check>\S+)\s+[\d.]+ s  ", COUNT_LINE, suspect=TOP_SUSPECT)
    current = None
    run_lines = {name: [] for name in expected}
    for line in lines:
        match = re.search(r"run_scenarios\.py\s.*--sim\s+(\S+)", line)
        if match:
            directory = Path(match.group(1)).parent.name
            current = {"obj": "top_a", "obj_b": "top_b"}.get(directory)
            if current is None:
                stage.append(f"a run of an unknown binary {match.group(1)}")
            elif run_lines[current]:
                benches[current].problems.append("run twice")
            continue
        if current:
            run_lines[current].append(line)
        elif TOP_SUSPECT.search(line):
            stage.append(f"unparsed line before any run: {line.strip()[:160]}")

    for name, bench in benches.items():
        if not run_lines[name]:
            bench.problems.append("did not run")
            continue
        lines = run_lines[name]
        end = next((i for i, line in enumerate(lines) if re.match(COUNT_LINE, line)), len(lines) - 1)
        for line in lines[end + 1:]:
            if TOP_SUSPECT.search(line):
                bench.problems.append(f"unparsed line after the run: {line.strip()[:160]}")
        read_runs(bench, lines[:end + 1], form)
        seen = {check for check, _, _ in bench.checks}
        for scenario in expected[name]:
            if scenario not in seen:
                bench.problems.append(f"no verdict for {scenario}")
        for scenario in seen - set(expected[name]):
            bench.problems.append(f"{scenario} is not in the stage's list")
    return benches, stage


# KNOWN MISSES
def known_misses(path, stage):
    misses = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    sys.exit(f"{path}:1: expected the header {' '.join(HEADER)}")
                continue
            if not line.strip():
                continue
            if len(fields) != 4 or not all(field.strip() for field in fields):
                sys.exit(f"{path}:{number}: expected stage, testbench, check and reason")
            key = tuple(fields[:3])
            if key in misses:
                sys.exit(f"{path}:{number}: {'/'.join(key)} listed twice")
            if fields[0] == stage:
                misses[key[1:]] = fields[3]
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["unit", "top-sim"])
    parser.add_argument("log")
    parser.add_argument("known_misses")
    args = parser.parse_args()
    lines = open(args.log, errors="replace").read().splitlines()
    misses = known_misses(args.known_misses, args.stage)
    benches, stage = judge_unit(lines) if args.stage == "unit" else judge_top(lines)

    failed = [f"{args.stage}: {problem}" for problem in stage]
    passed = listed = 0
    for key in misses:
        if key[0] not in benches:
            failed.append(f"{args.stage}/{'/'.join(key)}: listed as a known miss, but the stage has no such testbench")
    for name, bench in benches.items():
        for problem in bench.problems:
            failed.append(f"{args.stage}/{name}: {problem}")
        verdicts = {}
        for check, ok, line in bench.checks:
            if check in verdicts and verdicts[check][0] != ok:
                failed.append(f"{args.stage}/{name}/{check}: both passed and failed")
            verdicts[check] = (ok, line)
        passed += bench.unnamed
        for check, (ok, line) in verdicts.items():
            key = (name, check)
            if ok and key in misses:
                print(f"listed as a known miss but passed: {args.stage}/{name}/{check}")
                failed.append(f"{args.stage}/{name}/{check}: passes, so its row must leave tests/known_misses.tsv "
                              f"along with the record of the run that fixed it")
            elif ok:
                passed += 1
            elif key in misses:
                print(f"known miss {args.stage}/{name}/{check}: {misses[key]}")
                listed += 1
            else:
                failed.append(f"{args.stage}/{name}/{check}: {line.strip()[:200]}")
        for listed_bench, check in misses:
            if listed_bench == name and check not in verdicts:
                failed.append(f"{args.stage}/{name}/{check}: listed as a known miss, but no verdict was printed")

    for text in failed:
        print(f"FAILED {text}")
    print(f"{args.stage}: {len(benches)} testbenches, {passed} checks passed, {len(failed)} failed, "
          f"{listed} known misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
