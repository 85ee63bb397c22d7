#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import shutil
import signal
import subprocess
import sys


def read_mutants(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or " => " not in fields[2]:
            sys.exit(f"{path}:{number}: expected 'name file text => replacement'")
        text, replacement = fields[2].split(" => ", 1)
        mutants.append({
            "name": fields[0],
            "file": fields[1],
            "text": text.replace("\\n", "\n"),
            "replacement": replacement.replace("\\n", "\n"),
        })
    if not mutants:
        sys.exit(f"{path}: no mutants")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: names repeat")
    return mutants


def make_copy(rtl, folder, mutant=None):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder / "rtl")
    if mutant is None:
        return None
    # The list names files as in the RTL tree, of which the --rtl folder is a copy.
    target = folder / "rtl" / pathlib.Path(mutant["file"]).relative_to("rtl")
    source = target.read_text()
    count = source.count(mutant["text"])
    if count != 1:
        return f"text found {count} times in {mutant['file']}"
    target.write_text(source.replace(mutant["text"], mutant["replacement"]))
    return None


# A run passes when it exits 0, prints no BENCH FAIL and its last line, past the simulator's
# own closing lines, is BENCH PASS.
def bench_verdict(log, status):
    lines = log.read_text(errors="replace").splitlines()
    closing = [line for line in lines if not line.startswith("- ")]
    if status == 0 and closing and closing[-1] == "BENCH PASS" \
            and not any("BENCH FAIL" in line for line in lines):
        return None
    for line in lines:
        if line.startswith("ERROR") or "BENCH FAIL" in line:
            return line.strip()
    return f"exit {status}, last line: {closing[-1].strip() if closing else '(none)'}"


def run_bench(command, folder, args, timeout):
    files = " ".join(str(path) for path in sorted((folder / "rtl").glob("*.sv")))
    name = args.replace("+", "").replace(" ", ",")
    log = folder / f"{name}.log"
    line = command.replace("{rtl}", files).replace("{args}", args)
    with open(log, "w") as output:
        process = subprocess.Popen(line, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return name, f"hung past {timeout} s"
    return name, bench_verdict(log, status)


# Runs stop at the first that fails, since one is enough to catch the mutant.
def try_mutant(options, mutant):
    folder = pathlib.Path(options.work) / mutant["name"]
    problem = make_copy(pathlib.Path(options.rtl), folder, mutant)
    if problem:
        return mutant, None, problem
    for args in options.run:
        run, failure = run_bench(options.command, folder, args, options.timeout)
        if failure:
            return mutant, run, failure
    return mutant, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--command", required=True, help="bench command with {rtl} and {args}")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    mutants = read_mutants(options.mutants)
    rtl = pathlib.Path(options.rtl)
    if not rtl.is_dir():
        sys.exit(f"no RTL folder {rtl}")

    # UNMUTATED RTL
    folder = pathlib.Path(options.work) / "unmutated"
    make_copy(rtl, folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        baseline = list(pool.map(lambda args: run_bench(options.command, folder, args, options.timeout),
                                 options.run))
    failed = [f"{run}: {failure}" for run, failure in baseline if failure]
    if failed:
        print("CAP MUTANTS FAIL: the unmutated RTL fails the runs")
        print("\n".join(failed))
        return 1

    # MUTANTS
    width = max(len(mutant["name"]) for mutant in mutants)
    survivors = 0
    broken = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mutant, run, failure in pool.map(lambda mutant: try_mutant(options, mutant), mutants):
            place = f"{mutant['name']:<{width}}  {mutant['file']:<18}"
            if run:
                print(f"caught    {place}  {run}: {failure}")
            elif failure:
                broken += 1
                print(f"UNUSABLE  {place}  {failure}")
            else:
                survivors += 1
                print(f"SURVIVED  {place}  passes {', '.join(options.run)}")

    if survivors or broken:
        print(f"CAP MUTANTS FAIL: {survivors} survived and {broken} unusable of {len(mutants)}")
        return 1
    print(f"CAP MUTANTS PASS: {len(mutants)} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
