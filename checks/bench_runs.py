#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time


def design_runs(path):
    with open(path) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    if not runs:
        raise SystemExit(f"{path}: no bench runs")
    return design, runs


def list_files(args):
    design, _ = design_runs(args.design)
    for name in design["files"] + design["bench"]["files"]:
        print(name)


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def file_name(plusargs):
    return run_name(plusargs).replace("/", "_").replace("=", "_")


# A run passes on exit status 0 with BENCH PASS as its last bench line and no failure
# printed. A run that stops early, times out or prints nothing fails.
def judge(log_text, status):
    lines = [line.strip() for line in log_text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    first_error = next((line for line in lines if line.startswith("ERROR ") or line.startswith("%Error")), "")
    if status != 0:
        return False, f"exit status {status}: {first_error}"
    if not verdicts:
        return False, "no verdict line"
    if verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        return False, first_error or "BENCH FAIL"
    if first_error:
        return False, first_error
    return True, ""


def run_one(command, folder, label, period, plusargs, timeout):
    words = shlex.split(command.format(period=period)) + shlex.split(plusargs) + [f"+period_ns={period}"]
    log_path = os.path.join(folder, f"{period}.{file_name(plusargs)}.log")
    start = time.time()
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout, text=True,
                                errors="replace")
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        text += f"\nERROR timed out after {timeout} s\n"
        status = -1
    except OSError as failure:
        text, status = f"ERROR {failure}\n", -1
    with open(log_path, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in words) + "\n")
        handle.write(text)
    passed, reason = judge(text, status)
    return label, period, run_name(plusargs), passed, reason, time.time() - start, log_path


# The bench takes the first +period_ns it is given, so a run that names its own period would
# ignore the one appended here. Such a run is refused at any other period.
def period_conflicts(runs, periods):
    conflicts = []
    for plusargs in runs:
        own = [word.split("=", 1)[1] for word in shlex.split(plusargs) if word.startswith("+period_ns=")]
        for period in periods:
            if any(float(value) != float(period) for value in own):
                conflicts.append(f"{run_name(plusargs)}: sets +period_ns={own[0]}, asked for {period} ns")
    return conflicts


def run_matrix(args):
    _, runs = design_runs(args.design)
    os.makedirs(args.folder, exist_ok=True)
    conflicts = period_conflicts(runs, args.periods)
    if conflicts:
        with open(args.report, "w") as report:
            report.write(f"{args.label}: no run started, {len(conflicts)} set another clk period\n")
            report.writelines(f"{line}\n" for line in conflicts)
        sys.stdout.write(open(args.report).read())
        return 1
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for period in args.periods:
            for plusargs in runs:
                jobs.append(pool.submit(run_one, args.command, args.folder, args.label, period, plusargs,
                                        args.timeout))
        results = [job.result() for job in jobs]
    failures = [result for result in results if not result[3]]
    with open(args.report, "w") as report:
        report.write(f"{args.label}: {len(results) - len(failures)} of {len(results)} runs passed\n")
        for label, period, name, passed, reason, seconds, _ in results:
            verdict = "pass" if passed else "FAIL"
            report.write(f"{label} {period} ns {name}: {verdict} in {seconds:.1f} s{(', ' + reason) if reason else ''}\n")
    sys.stdout.write(open(args.report).read())
    return 1 if failures else 0


# The bench's own lines, from its first line on, without what each simulator adds.
def bench_lines(path):
    lines = []
    started = False
    with open(path, errors="replace") as handle:
        for line in handle.read().splitlines()[1:]:
            if line.startswith("test "):
                started = True
            if started and line.strip() and not line.startswith(("- ", "%", "SIGNOFF")):
                lines.append(line)
    return lines


# Two simulators that order events alike print the same lines for the same run, so any
# difference points to a race in the bench or the RTL.
def compare(args):
    names = sorted(name for name in os.listdir(args.first) if name.endswith(".log"))
    names = [name for name in names if any(name.startswith(period + ".") for period in args.periods)]
    expected = len(args.periods) * len(design_runs(args.design)[1])
    differing = 0
    alike_count = 0
    with open(args.report, "w") as report:
        if len(names) != expected:
            report.write(f"{args.first}: {len(names)} logs at periods {' '.join(args.periods)}, {expected} expected\n")
            differing += 1
        for name in names:
            other = os.path.join(args.second, name)
            if not os.path.exists(other):
                report.write(f"{name}: no log in {args.second}\n")
                differing += 1
                continue
            first, second = bench_lines(os.path.join(args.first, name)), bench_lines(other)
            if not first:
                report.write(f"{name}: no bench lines\n")
                differing += 1
            elif first != second:
                line = next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                            min(len(first), len(second)))
                shown = first[line] if line < len(first) else "(end)"
                report.write(f"{name}: differs from line {line + 1} of {len(first)}: {shown}\n")
                differing += 1
            else:
                report.write(f"{name}: {len(first)} lines alike\n")
                alike_count += 1
        report.write(f"{alike_count} of {expected} runs print alike\n")
    sys.stdout.write(open(args.report).read())
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    files = commands.add_parser("files")
    files.add_argument("design")
    matrix = commands.add_parser("run")
    matrix.add_argument("design")
    matrix.add_argument("--label", required=True)
    matrix.add_argument("--command", required=True, help="simulator command line; {period} is replaced")
    matrix.add_argument("--periods", nargs="+", required=True)
    matrix.add_argument("--folder", required=True)
    matrix.add_argument("--report", required=True)
    matrix.add_argument("--jobs", type=int, default=4)
    matrix.add_argument("--timeout", type=int, default=600)
    alike = commands.add_parser("compare")
    alike.add_argument("design")
    alike.add_argument("--first", required=True)
    alike.add_argument("--second", required=True)
    alike.add_argument("--periods", nargs="+", required=True)
    alike.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command_name == "compare":
        return compare(args)
    if args.command_name == "files":
        list_files(args)
        return 0
    return run_matrix(args)


if __name__ == "__main__":
    sys.exit(main())
