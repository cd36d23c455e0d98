#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PART_LINE = re.compile(r"^PART (\d+) of (\d+): (\d+) streams, (\d+) passed, (\d+) failed$")
FLOOR = 2.0               # bytes a cycle, each engine over the corpus
TOLERANCE = 0.03          # of the model's cycles
TOLERANCE_BLOCK = 64      # cycles a block


def run_part(args, part):
    table = os.path.join(args.out, f"engine_part{part}.tsv")
    log_path = os.path.join(args.out, f"engine_part{part}.log")
    if os.path.exists(table):
        os.remove(table)
    command = [args.sim, "--manifest", args.manifest, "--out", table, "--part", str(part), "--parts", str(args.parts)]
    if args.plant:
        command.append("--plant")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit).returncode
        except subprocess.TimeoutExpired:
            code = None
    wall = time.monotonic() - start

    # The closing line must be there and agree with the exit code.
    closing = None
    with open(log_path, errors="replace") as log:
        for line in log:
            match = PART_LINE.match(line.strip())
            if match and int(match.group(1)) == part:
                closing = match
    if code is None:
        problem = f"wall-clock limit of {args.wall_limit} s"
    elif closing is None:
        problem = f"no closing line, exit code {code}"
    elif (int(closing.group(5)) == 0) != (code == 0):
        problem = f"closing line and exit code {code} disagree"
    else:
        problem = ""
    return part, code, problem, wall, table


def read_rows(paths):
    rows = []
    for path in paths:
        if not os.path.isfile(path):
            continue
        with open(path, newline="") as handle:
            rows.extend(csv.DictReader(handle, delimiter="\t"))
    return rows


def manifest_names(path):
    with open(path, newline="") as handle:
        return [row["name"] for row in csv.DictReader(handle, delimiter="\t")]


def totals(rows, cycles_key):
    output = sum(int(r["model_out"]) for r in rows)
    cycles = sum(int(r[cycles_key]) for r in rows)
    rates = [int(r["model_out"]) / int(r[cycles_key]) for r in rows if int(r[cycles_key])]
    return output, cycles, (output / cycles if cycles else 0.0), (sum(rates) / len(rates) if rates else 0.0)


def allowed(row):
    return TOLERANCE * int(row["model_cycles"]) + TOLERANCE_BLOCK * max(1, int(row["model_blocks"]))


def tabulate(args, rows, problems):
    lines = []
    say = lines.append

    # PER-STREAM TABLE
    say(f"{'stream':<30} {'group':<9} {'verdict':<16} {'in':>8} {'out':>8} {'model':>8} {'rtl':>8} "
        f"{'diff':>7} {'allowed':>7} {'B/c model':>9} {'B/c rtl':>7} {'blocks':>6}  note")
    outliers = []
    for row in sorted(rows, key=lambda r: (r["model_error"] != "OK", r["group"], r["name"])):
        model, rtl = int(row["model_cycles"]), int(row["rtl_cycles"])
        difference = rtl - model
        note = []
        if row["result"] != "pass":
            note.append("FAIL " + row["detail"])
        if abs(difference) > allowed(row):
            note.append("outside tolerance")
            outliers.append(row)
        out = int(row["model_out"])
        say(f"{row['name']:<30} {row['group']:<9} {row['model_error']:<16} {int(row['in_bytes']):>8} {out:>8} "
            f"{model:>8} {rtl:>8} {difference:>+7} {allowed(row):>7.0f} {out / model if model else 0:>9.3f} "
            f"{out / rtl if rtl else 0:>7.3f} {int(row['model_blocks']):>6}  {'; '.join(note)}")
    say("")

    # AVERAGES
    good = [r for r in rows if r["model_error"] == "OK"]
    bad = [r for r in rows if r["model_error"] != "OK"]
    say("bytes a cycle, streams ending OK, one job each, table builds included")
    say(f"{'set':<12} {'streams':>7} {'bytes':>10} {'model cycles':>12} {'rtl cycles':>12} "
        f"{'model':>7} {'rtl':>7} {'model mean':>10} {'rtl mean':>8}")
    groups = sorted({r["group"] for r in good})
    for name, members in [(g, [r for r in good if r["group"] == g]) for g in groups] + [("corpus", good)]:
        output, model_cycles, model_rate, model_mean = totals(members, "model_cycles")
        _, rtl_cycles, rtl_rate, rtl_mean = totals(members, "rtl_cycles")
        say(f"{name:<12} {len(members):>7} {output:>10} {model_cycles:>12} {rtl_cycles:>12} "
            f"{model_rate:>7.3f} {rtl_rate:>7.3f} {model_mean:>10.3f} {rtl_mean:>8.3f}")
    _, _, rtl_rate, _ = totals(good, "rtl_cycles")
    say("(bytes over cycles summed over the set, and the mean of the streams' own rates)")
    # The bench sees only the intake and the copier, so the engine's count is longer where the
    # decoder's last step comes later, as in an empty final block or an error.
    passing = [r for r in rows if r["result"] == "pass"]
    equal = sum(1 for r in passing if r["bench_span"] == r["rtl_cycles"])
    shorter = sum(1 for r in passing if int(r["bench_span"]) < int(r["rtl_cycles"]))
    say(f"bench count of intake and copier against the engine's cycles field: equal for {equal}, "
        f"shorter for {shorter}, longer for {len(passing) - equal - shorter} of {len(passing)} streams")
    held = sum(int(r["copier_held"]) for r in rows)
    say(f"copier cycles held by framing: {held}")

    # MALFORMED STREAMS
    matched = sum(1 for r in bad if r["rtl_error"] == r["model_error"])
    bad_model = sum(int(r["model_cycles"]) for r in bad)
    bad_rtl = sum(int(r["rtl_cycles"]) for r in bad)
    say(f"streams ending in an error: {len(bad)}, {matched} with the model's error, "
        f"{bad_model} model cycles, {bad_rtl} rtl cycles")
    say("")

    # VERDICTS
    failed = [r for r in rows if r["result"] != "pass"]
    say(f"streams checked against the model: {len(rows)}, {len(rows) - len(failed)} passed, {len(failed)} failed")
    say(f"cycles outside 3% plus 64 a block of the model's: {len(outliers)}")
    for row in outliers:
        say(f"  {row['name']}: rtl {row['rtl_cycles']}, model {row['model_cycles']}, "
            f"{int(row['rtl_cycles']) - int(row['model_cycles']):+d} against {allowed(row):.0f} allowed")
    rate_ok = bool(good) and rtl_rate >= FLOOR
    say(f"rtl average {rtl_rate:.3f} bytes a cycle, floor {FLOOR}: {'met' if rate_ok else 'MISSED'}")
    for problem in problems:
        say("FAIL " + problem)
    verdicts = [not problems, not failed, not outliers, rate_ok]
    say(f"{sum(verdicts)} passed, {len(verdicts) - sum(verdicts)} failed")
    return lines, all(verdicts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", help="engine rate bench; without it the tables already in --out are read")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", type=int, default=6)
    parser.add_argument("--wall-limit", type=int, default=7200)
    parser.add_argument("--plant", action="store_true", help="change one expected byte, which must fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    problems = []
    if not os.path.isfile(args.manifest):
        print(f"FAIL missing {args.manifest}")
        return 1
    if args.sim:
        if not os.path.isfile(args.sim):
            print(f"FAIL missing {args.sim}")
            return 1
        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=args.parts) as pool:
            results = list(pool.map(lambda part: run_part(args, part), range(args.parts)))
        for part, code, problem, wall, _ in results:
            print(f"part {part}: exit {code}, {wall:.0f} s{', ' + problem if problem else ''}")
            if problem:
                problems.append(f"part {part}: {problem}")
        print(f"wall time {time.monotonic() - start:.0f} s on {args.parts} processes")

    rows = read_rows([os.path.join(args.out, f"engine_part{p}.tsv") for p in range(args.parts)])
    names = manifest_names(args.manifest)
    seen = [r["name"] for r in rows]
    missing = sorted(set(names) - set(seen))
    if missing:
        problems.append(f"{len(missing)} streams without a result, {', '.join(missing[:5])}")
    if len(seen) != len(set(seen)) or set(seen) - set(names):
        problems.append("results that are not one a manifest stream")

    lines, ok = tabulate(args, rows, problems)
    table = os.path.join(args.out, "engine_table.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = lines[lines.index("") + 1:]
    print("\n".join(summary))
    print(f"per-stream table in {table}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
