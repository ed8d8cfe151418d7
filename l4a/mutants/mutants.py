import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib


def bench_runs(design, config):
    bench = json.load(open(design))["bench"]
    runs = [("main", args) for args in bench["plusargs"]]
    with open(config, "rb") as handle:
        extra = tomllib.load(handle).get("extra_bench", [])
    # The command runs the design's bench top, so an extra bench of another top (the directed
    # reset bench) is left out.
    runs += [("inside", args) for extra_bench in extra if extra_bench["top"] == bench["top"]
             for args in extra_bench["plusargs"]]
    return runs


def run_name(args):
    return args.replace("+", "").replace(" ", "_").replace("=", "-")


def apply_mutant(source, target, mutant):
    missing = [key for key in ("file", "what", "find", "replace") if key not in mutant]
    if missing:
        return "no " + ", ".join(missing)
    shutil.copytree(source, target / "rtl")
    path = target / "rtl" / mutant["file"]
    if not path.is_file():
        return f"no file {mutant['file']}"
    text = path.read_text()
    count = text.count(mutant["find"])
    if count != 1:
        return f"the text to replace occurs {count} times in {mutant['file']}"
    if mutant["find"] == mutant["replace"]:
        return "the replacement is the same text"
    path.write_text(text.replace(mutant["find"], mutant["replace"]))
    (target / "mutant.txt").write_text(f"{mutant['file']}: {mutant['what']}\n")
    return None


def simulate(command, rtl_dir, inside, kind, args, log, timeout):
    rtl = sorted(str(path) for path in rtl_dir.glob("*.sv"))
    words = []
    for word in shlex.split(command):
        if word == "@RTL@":
            words += rtl
        elif word == "@INSIDE@":
            words += shlex.split(inside) if kind == "inside" else []
        elif word == "@ARGS@":
            words += shlex.split(args)
        else:
            words.append(word)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", log.read_text(errors="replace"), re.M)
    if verdicts and verdicts[-1] == "FAIL":
        return "fail"
    if not verdicts or status != 0:
        return f"error (exit {status})" if verdicts else "no verdict"
    return "pass"


def run_all(pool, jobs, command, inside, runs, timeout):
    futures = {}
    for label, folder in jobs:
        for kind, args in runs:
            log = folder / "logs" / (run_name(args) + ".log")
            futures[label, args] = pool.submit(simulate, command, folder / "rtl", inside, kind, args, log, timeout)
    return futures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--inside", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    options = parser.parse_args()

    # A simulation keeps more than one core busy even with one thread, so the script and its
    # simulations are held to a set of cores.
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:options.cores])

    start = time.time()
    source = pathlib.Path(options.source)
    out = pathlib.Path(options.out)
    with open(options.list, "rb") as handle:
        mutants = tomllib.load(handle)["mutant"]
    runs = bench_runs(options.design, options.config)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    # COPIES
    errors = 0
    for number, mutant in enumerate(mutants, 1):
        problem = apply_mutant(source, out / str(number), mutant)
        if problem:
            say(f"{number:3d}  {mutant.get('what', '')}: cannot be applied, {problem}")
            errors += 1
    if errors:
        say(f"{errors} of {len(mutants)} mutants cannot be applied, nothing simulated")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1
    baseline = out / "baseline"
    shutil.copytree(source, baseline / "rtl")

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        # BASELINE
        say(f"{len(runs)} runs a copy, at most {options.jobs} at a time on {options.cores} cores, {options.timeout} s each")
        futures = run_all(pool, [("baseline", baseline)], options.command, options.inside, runs, options.timeout)
        failed = [(args, futures["baseline", args].result()) for _, args in runs]
        failed = [(args, result) for args, result in failed if result != "pass"]
        for args, result in failed:
            say(f"baseline {args}: {result}")
        if failed:
            say(f"the unmutated copy fails {len(failed)} of {len(runs)} runs, no mutant simulated")
            (out / "report.txt").write_text("\n".join(report) + "\n")
            return 1
        say(f"baseline passes all {len(runs)} runs ({time.time() - start:.0f} s)")
        say()

        # MUTANTS
        jobs = [(number, out / str(number)) for number in range(1, len(mutants) + 1)]
        futures = run_all(pool, jobs, options.command, options.inside, runs, options.timeout)
        survivors = []
        details = []
        for number, mutant in enumerate(mutants, 1):
            results = [(args, futures[number, args].result()) for _, args in runs]
            caught = [(args, result) for args, result in results if result != "pass"]
            if caught:
                first = f"{caught[0][0]} ({caught[0][1]})"
                more = f" and {len(caught) - 1} more" if len(caught) > 1 else ""
                verdict = f"caught by {first}{more}"
                if "equivalent" in mutant:
                    verdict += ", although listed as equivalent"
            else:
                verdict = "survived"
                survivors.append(number)
            say(f"{number:3d}  {mutant['file']:18s} {mutant['what']:52s} {verdict}")
            details.append(f"{number:3d}  {mutant['what']}")
            details += [f"       {args}: {result}" for args, result in results]

    # SUMMARY
    say()
    equivalent = [number for number in survivors if "equivalent" in mutants[number - 1]]
    say(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught, {len(survivors)} survived,"
        f" {len(equivalent)} of them listed as equivalent ({time.time() - start:.0f} s)")
    for number in survivors:
        mutant = mutants[number - 1]
        reason = f"equivalent, {mutant['equivalent']}" if number in equivalent else "no run of the bench sees it"
        say(f"survivor {number}: {mutant['file']}: {mutant['what']}: {reason}")
    report += ["", "RUNS BY MUTANT"] + details
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
