#!/usr/bin/env python3
"""Hold the power windows of the sign-off configurations to the FIGUREs that their power runs print.

    scripts/check_power_window.py [--root DIR]

A configuration whose power comes from the workload run must set power.from_ns and power.to_ns.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Problem(Exception):
    pass


def read_toml(path):
    try:
        return tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Problem(f"{path}: {error}") from None


def includes(config):
    names = config.get("include", [])
    return [names] if isinstance(names, str) else list(names)


def merge(into, other, where):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, where)
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif value != into[key]:
            raise Problem(f"{where}: {key} is set twice, to different values")
    return into


def resolve(root, name, parents=()):
    if name in parents:
        raise Problem(f"{name} includes itself")
    config = read_toml(root / name)
    whole = {}
    for other in includes(config):
        merge(whole, resolve(root, other, (*parents, name)), name)
    config.pop("include", None)
    return merge(whole, config, name)


def run_configurations(root):
    """Every sign-off configuration but the locked limits and the settings that two of them share."""
    names = sorted(str(path.relative_to(root)) for path in (root / "signoff").glob("*.toml")
                   if not path.name.endswith((".limits.toml", ".common.toml")))
    if not names:
        raise Problem(f"no configuration in {root / 'signoff'}")
    return names


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def power_run(config, design):
    runs = [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]
    asked = config.get("power", {}).get("workload", "").strip()
    if not asked:
        return next((name for name in runs if "workload" in name), runs[0])
    name = asked if asked[0] != "+" else run_name(asked)
    if name not in runs:
        raise Problem(f"power.workload {asked!r} is not a run of the bench")
    return name


def printed_figures(bench_files):
    """{run: FIGURE names} for the tasks that the bench calls under if (test == "RUN")."""
    text = "\n".join(path.read_text() for path in bench_files)
    tasks = dict(re.findall(r"task\s+automatic\s+(\w+)\s*\(.*?\);(.*?)\bendtask", text, re.S))
    if not tasks:
        raise Problem("the bench has no task")

    def figures(task, seen=()):
        body = tasks[task]
        found = set(re.findall(r'\$display\(\s*"FIGURE (\w+) ', body))
        for called in re.findall(r"\b(\w+)\s*\(", body):
            if called in tasks and called not in seen and called != task:
                found |= figures(called, (*seen, task))
        return found

    printed = {}
    for test, task in re.findall(r'if\s*\(\s*test\s*==\s*"(\w+)"\s*\)\s*(\w+)\s*\(\s*\)\s*;', text):
        if task in tasks:
            printed.setdefault(f"test={test}", set()).update(figures(task))
    return printed


def check(root):
    problems, passed = [], []
    for name in run_configurations(root):
        try:
            config = resolve(root, name)
            design_path = root / config.get("design", "design.json")
            try:
                design = json.loads(design_path.read_text())
            except (OSError, ValueError) as error:
                raise Problem(f"{design_path}: {error}") from None
            bench_files = [root / path for path in design["bench"]["files"]]
            for path in bench_files:
                if not path.is_file():
                    raise Problem(f"bench file {path} is missing")
            run = power_run(config, design)
            window = {key: config.get("power", {}).get(key) for key in ("from_ns", "to_ns")}
            figures = printed_figures(bench_files).get(run, set())

            if "workload" in run:
                missing = [key for key, value in window.items() if value is None]
                if missing:
                    raise Problem(f"power comes from run {run}, and {' and '.join(missing)} "
                                  f"{'is' if len(missing) == 1 else 'are'} not set")
            for key, value in window.items():
                if value is None:
                    continue
                if not isinstance(value, str):
                    raise Problem(f"power.{key} = {value} is a fixed time, not a FIGURE that run {run} prints")
                if value not in figures:
                    raise Problem(f"power.{key} = {value!r}, which run {run} does not print "
                                  f"(it prints {', '.join(sorted(figures)) or 'no FIGURE'})")
            if window["from_ns"] is not None and window["from_ns"] == window["to_ns"]:
                raise Problem("power.from_ns and power.to_ns name the same FIGURE")
        except Problem as problem:
            problems.append(f"{name}: {problem}")
            continue
        except (KeyError, TypeError, IndexError) as error:
            problems.append(f"{name}: cannot read {error}")
            continue
        if window["from_ns"] is None:
            passed.append(f"{name}: run {run}, the whole run")
        else:
            passed.append(f"{name}: run {run}, from {window['from_ns']} to {window['to_ns']}")
    return problems, passed


def main():
    parser = argparse.ArgumentParser(description="check the power windows of the sign-off configurations")
    parser.add_argument("--root", type=Path, default=ROOT, help="project root (default: this checkout)")
    args = parser.parse_args()
    try:
        problems, passed = check(args.root.resolve())
    except Problem as problem:
        problems, passed = [str(problem)], []
    for line in passed:
        print("pass", line)
    for line in problems:
        print("FAIL", line)
    sys.exit(1 if problems or not passed else 0)


if __name__ == "__main__":
    main()
