#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import os
import re
import shlex
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENTRY = re.compile(r"^(\S+)\s+`((?:[^`\\]|\\.)+)`\s+`((?:[^`\\]|\\.)*)`\s+(\S.*)$")
ESCAPE = re.compile(r"\\(.)")
MAKE_VARIABLES = ("RTL_FILES", "SIM_MODELS", "BENCH_FILES", "BENCH_TOP", "BENCH_RUNS", "BENCH_PERIOD_NS",
                  "BENCH_VERILATOR", "BENCH_SETUP_CYCLES")
FIRST_RUN = "test=ahb"
RUN_TIMEOUT_S = 600
BUILD_TIMEOUT_S = 1800


class ListError(Exception):
    pass


def unescape(text):
    return ESCAPE.sub(lambda match: "\n" if match.group(1) == "n" else match.group(1), text)


def occurrences(text, part):
    count = 0
    start = text.find(part)
    while start >= 0:
        count += 1
        start = text.find(part, start + 1)
    return count


def base_text(path, base):
    if base:
        # A file that the base does not have is new, so every line of it is changed
        if not os.path.isfile(os.path.join(base, os.path.basename(path))):
            return ""
        with open(os.path.join(base, os.path.basename(path))) as handle:
            return handle.read()
    result = subprocess.run(["git", "-C", REPOSITORY, "show", f"HEAD:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise ListError(f"no base of {path} in the repository's HEAD: {result.stderr.strip()}")
    return result.stdout


def added_lines(old, new):
    # line numbers of new that are inserted or replaced against old
    lines = set()
    matcher = difflib.SequenceMatcher(None, old.splitlines(), new.splitlines(), autojunk=False)
    for tag, _, _, first, last in matcher.get_opcodes():
        if tag in ("insert", "replace"):
            lines.update(range(first, last))
    return lines


def read_entry(path, number, line, tree, base):
    match = ENTRY.match(line)
    if not match:
        raise ListError(f"{path}:{number}: cannot parse: {line}")
    file_name, text, replacement, label = match.groups()
    listed = ""
    if " | listed: " in label:
        label, listed = label.split(" | listed: ", 1)
    text = unescape(text)
    replacement = unescape(replacement)
    source = os.path.join(tree, file_name)
    if not os.path.isfile(source):
        raise ListError(f"{path}:{number}: no file {source}")
    with open(source) as handle:
        original = handle.read()
    found = occurrences(original, text)
    if found != 1:
        raise ListError(f"{path}:{number}: the text occurs {found} times in {file_name}, not once")
    mutated = original.replace(text, replacement)
    old_lines = original.splitlines()
    new_lines = mutated.splitlines()
    changed = [i for i in range(min(len(old_lines), len(new_lines))) if old_lines[i] != new_lines[i]]
    if len(old_lines) != len(new_lines) or len(changed) != 1:
        raise ListError(f"{path}:{number}: the mutant must change exactly one line of {file_name}")
    if changed[0] not in added_lines(base_text(file_name, base), original):
        raise ListError(f"{path}:{number}: line {changed[0] + 1} of {file_name} is not a changed line")
    return {"label": label, "file": file_name, "text": mutated, "line": changed[0] + 1, "listed": listed}


def read_list(path, tree, base):
    mutants = []
    errors = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            try:
                mutants.append(read_entry(path, number, line, tree, base))
            except ListError as error:
                errors.append(str(error))
    if not mutants and not errors:
        errors.append(f"{path}: no mutant")
    if errors:
        raise ListError("\n".join(errors))
    return mutants


def period_text(text):
    try:
        period = float(text)
    except ValueError:
        period = 0.0
    if not period > 0.0:
        raise ListError(f"the period {text} is not a positive number of ns")
    return text


def make_settings(tree):
    targets = [f"mutants-print-{name}" for name in MAKE_VARIABLES]
    command = ["make", "-C", tree, "--no-print-directory", "-s", "--eval", "mutants-print-%: ; @echo $($*)"]
    result = subprocess.run(command + targets, capture_output=True, text=True)
    values = result.stdout.splitlines()
    if result.returncode != 0 or len(values) != len(MAKE_VARIABLES) or not all(values):
        raise ListError(f"cannot read the bench settings from make: {result.stderr.strip()}")
    return dict(zip(MAKE_VARIABLES, values))


def bench_passed(status, log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    return status == 0 and last == "BENCH PASS" and "BENCH FAIL" not in log and "%Error" not in log


# Build and run one design as tb/tb.mk does: one build, then the runs in order until one fails.
def run_bench(name, folder, tree, settings, rtl, runs, stop_at_failure):
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    os.makedirs(folder, exist_ok=True)
    files = rtl + settings["SIM_MODELS"].split() + settings["BENCH_FILES"].split()
    command = shlex.split(settings["BENCH_VERILATOR"])
    command += ["--Mdir", os.path.join(folder, "obj"), "-o", settings["BENCH_TOP"]] + files
    build_log = os.path.join(folder, "build.log")
    try:
        with open(build_log, "w") as log:
            status = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return name, "not run", f"build timed out, {build_log}"
    if status != 0:
        return name, "not run", f"build failed, {build_log}"

    failed = []
    binary = os.path.join(folder, "obj", settings["BENCH_TOP"])
    for run in runs:
        plusargs = ["+" + part for part in run.split(",")]
        plusargs += [f"+setup_cycles={settings['BENCH_SETUP_CYCLES']}", f"+period_ns={settings['BENCH_PERIOD_NS']}"]
        log_path = os.path.join(folder, run.replace("=", "-").replace(",", "_") + ".log")
        try:
            result = subprocess.run([binary] + plusargs, cwd=tree, capture_output=True, text=True,
                                    timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return name, "not run", f"{run} timed out"
        with open(log_path, "w") as log:
            log.write(result.stdout + result.stderr)
        if not bench_passed(result.returncode, result.stdout + result.stderr):
            failed.append(run)
            if stop_at_failure:
                break
    if failed:
        return name, "caught", " ".join(failed)
    return name, "survived", ""


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on mutants of the RTL.")
    parser.add_argument("build", help="folder for the mutants' RTL copies, builds and logs")
    parser.add_argument("--list", default=os.path.join(REPOSITORY, "eco", "eco1_mutants.txt"))
    parser.add_argument("--tree", default=REPOSITORY, help="source tree with the patched rtl/ and tb/")
    parser.add_argument("--base", help="folder with the RTL before the change (default: git HEAD's rtl/)")
    parser.add_argument("--runs", help="runs separated by spaces, written as in BENCH_RUNS (default: every run)")
    parser.add_argument("--all-runs", action="store_true", help="go on after the first failing run")
    parser.add_argument("--period", help="clk period of every run in ns (default: the bench's BENCH_PERIOD_NS)")
    parser.add_argument("--files", help="bench files added to BENCH_FILES, separated by spaces")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    tree = os.path.abspath(arguments.tree)
    build = os.path.abspath(arguments.build)
    try:
        mutants = read_list(arguments.list, tree, arguments.base)
        settings = make_settings(tree)
        if arguments.period is not None:
            settings["BENCH_PERIOD_NS"] = period_text(arguments.period)
        if arguments.files:
            settings["BENCH_FILES"] += " " + arguments.files
    except (ListError, OSError) as error:
        for message in str(error).splitlines():
            print(f"FAIL: {message}")
        return 1

    # ahb first, since it holds the clear cases
    runs = (arguments.runs or settings["BENCH_RUNS"]).split()
    runs = sorted(runs, key=lambda run: run != FIRST_RUN)
    rtl_files = settings["RTL_FILES"].split()

    jobs = []
    for index, mutant in enumerate(mutants, 1):
        if mutant["file"] not in rtl_files:
            print(f"FAIL: {mutant['file']} is not an RTL file of the bench")
            return 1
        folder = os.path.join(build, f"mutant{index:02d}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "rtl"))
        copies = []
        for path in rtl_files:
            copy = os.path.join(folder, "rtl", os.path.basename(path))
            if path == mutant["file"]:
                with open(copy, "w") as handle:
                    handle.write(mutant["text"])
            else:
                shutil.copyfile(os.path.join(tree, path), copy)
            copies.append(copy)
        jobs.append((index, folder, copies))
    reference = os.path.join(build, "reference")
    reference_rtl = [os.path.join(tree, path) for path in rtl_files]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_bench, 0, reference, tree, settings, reference_rtl, runs, False)]
        for index, folder, copies in jobs:
            futures.append(pool.submit(run_bench, index, folder, tree, settings, copies, runs,
                                       not arguments.all_runs))
        for future in concurrent.futures.as_completed(futures):
            name, outcome, detail = future.result()
            results[name] = (outcome, detail)

    outcome, detail = results[0]
    reference_ok = outcome == "survived"
    if not reference_ok:
        print(f"FAIL: the unchanged RTL does not pass: {outcome} {detail}")

    # A survivor listed with its reason is reported and passes; a listed one that is caught
    # fails, so that the list is brought up to date.
    counts = {"caught": 0, "survived": 0, "not run": 0, "listed": 0, "stale": 0}
    width = max(len(mutant["label"]) for mutant in mutants)
    for index, mutant in enumerate(mutants, 1):
        outcome, detail = results[index]
        if mutant["listed"] and outcome == "survived":
            outcome = "listed"
        elif mutant["listed"] and outcome == "caught":
            outcome = "stale"
        counts[outcome] += 1
        place = f"{os.path.basename(mutant['file'])}:{mutant['line']}"
        if outcome == "caught":
            text = f"caught by {detail}"
        elif outcome == "listed":
            text = f"survived, listed: {mutant['listed']}"
        elif outcome == "stale":
            text = f"CAUGHT BY {detail}, BUT LISTED AS A SURVIVOR"
        elif outcome == "survived":
            text = "SURVIVED"
        else:
            text = f"NOT RUN: {detail}"
        print(f"{index:3d}  {mutant['label']:<{width}}  {place:<20}  {text}")
    print(f"{len(mutants)} mutants: {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['listed']} listed survivors, {counts['stale']} listed but caught, "
          f"{counts['not run']} not run; runs {' '.join(runs)}"
          + (f" at {settings['BENCH_PERIOD_NS']} ns" if arguments.period is not None else ""))
    failed = counts["survived"] + counts["stale"] + counts["not run"]
    return 0 if reference_ok and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
