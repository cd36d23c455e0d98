#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

RESULT = re.compile(r"^SCENARIO (\S+) (PASS|FAIL): (\d+) failures, ([\d.]+) us simulated, ([\d.]+) s wall$")


# A scenario may carry its own seed, as in random_init@2.
def run(args, label):
    name, _, seed = label.partition("@")
    name, _, part = name.partition("#")
    seed = seed or str(args.seed)
    manifest = part_manifest(args, int(part)) if part else args.manifest
    log_path = os.path.join(args.log_dir, label.replace("@", "_").replace("#", "_part") +
                            ("_planted" if args.plant else "") +
                            (f"_{args.asic_fault}" if args.asic_fault else "") + ".log")
    command = [args.sim, "--scenario", name, "--manifest", manifest, "--seed", seed]
    if args.sim_limit_us:
        command += ["--limit-us", str(args.sim_limit_us)]
    if args.plant:
        command.append("--plant")
    if args.stream:
        command += ["--stream", args.stream]
    if args.asic_fault:
        command += ["--asic-fault", args.asic_fault]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit).returncode
            reason = ""
        except subprocess.TimeoutExpired:
            code, reason = None, f"wall-clock limit of {args.wall_limit} s"
    wall = time.monotonic() - start

    # The closing line must be there and agree with the exit code.
    last = None
    with open(log_path, errors="replace") as log:
        for line in log:
            match = RESULT.match(line.strip())
            if match and match.group(1) == name:
                last = match
    if code is None:
        verdict = "FAIL"
    elif last is None:
        verdict, reason = "FAIL", f"no result line, exit code {code}"
    elif (last.group(2) == "PASS") != (code == 0):
        verdict, reason = "FAIL", f"result line says {last.group(2)} with exit code {code}"
    else:
        verdict = last.group(2)
        reason = f"{last.group(3)} failures, {float(last.group(4)):.0f} us simulated"
    return label, verdict, reason, wall, log_path


# Every part takes each n-th stream, so the long streams are spread. The
# part manifests sit beside the original, as the stream files are named
# relative to it.
def part_manifest(args, part):
    with open(args.manifest) as source:
        header, *rows = source.readlines()
    path = f"{args.manifest}.part{part}of{args.parts}"
    with open(path, "w") as out:
        out.write(header)
        out.writelines(rows[part::args.parts])
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wall-limit", type=int, default=600)
    parser.add_argument("--sim-limit-us", type=int, default=20000)
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--stream", default="")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--expect-message", default="",
                        help="with --expect-fail, a FAIL line of the log must match this pattern")
    parser.add_argument("--asic-fault", default="", help="a planted fault of the ASIC model")
    parser.add_argument("--parts", type=int, default=1, help="split each scenario's manifest into this many runs")
    parser.add_argument("scenarios", nargs="+")
    args = parser.parse_args()
    if args.parts > 1:
        args.scenarios = [f"{name.partition('@')[0]}#{part}" + (f"@{name.partition('@')[2]}" if "@" in name else "")
                          for name in args.scenarios for part in range(args.parts)]

    # the stage judge tells the runs apart by this line
    print(f"run_scenarios.py --sim {args.sim}", flush=True)
    for path in (args.sim, args.manifest):
        if not os.path.isfile(path):
            print(f"missing {path}")
            print(f"0 passed, {len(args.scenarios)} failed")
            return 1
    os.makedirs(args.log_dir, exist_ok=True)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run(args, name), args.scenarios))
    passed = failed = 0
    for name, verdict, reason, wall, log_path in results:
        if args.expect_fail:
            caught = verdict == "FAIL"
            if caught and args.expect_message:
                pattern = re.compile(args.expect_message)
                with open(log_path, errors="replace") as log:
                    matches = [line.strip() for line in log if line.startswith("FAIL") and pattern.search(line)]
                if matches:
                    reason = "caught by the expected check: " + matches[0]
                else:
                    caught, reason = False, f"failed, but no FAIL line matches {args.expect_message!r}"
            elif caught:
                reason = "planted fault caught: " + reason
            else:
                reason = "planted fault missed"
            verdict = "PASS" if caught else "FAIL"
        print(f"{verdict} {name:<12} {wall:7.1f} s  {reason}  ({log_path})")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
            with open(log_path, errors="replace") as log:
                lines = [line.rstrip() for line in log if line.startswith("FAIL") or "%Error" in line]
            for line in lines[:8]:
                print("    " + line)
    print(f"wall time {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
