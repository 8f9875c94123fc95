#!/usr/bin/env python3
"""Decides by content whether a layout stage must run again, and stamps it after it ran."""

import argparse
import hashlib
import json
import os
import sys
import time
from pathlib import Path

CHUNK = 1 << 22


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def short_name(path, results, build):
    """Results by their file name, build and project files by their path below that folder, others as given,
    so that a build folder restored elsewhere keeps its names."""
    absolute = os.path.abspath(path)
    if os.path.dirname(absolute) == os.path.abspath(results):
        return os.path.basename(absolute)
    for label, folder in (("build", build), ("", ".")):
        folder = os.path.abspath(folder)
        if absolute.startswith(folder + os.sep):
            return os.path.join(label, os.path.relpath(absolute, folder))
    return absolute


def inputs(args):
    """Digest of every input of the stage, keyed by name."""
    files = {}
    for path in args.inputs:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"input {short_name(path, args.results_dir, args.build_dir)} is missing")
        files[short_name(path, args.results_dir, args.build_dir)] = file_digest(path)
    variables = {}
    for setting in args.variables:
        name, _, value = setting.partition("=")
        variables[name] = " ".join(value.split())
    previous = "none"
    if args.previous and os.path.isfile(args.previous):
        previous = file_digest(args.previous)
    summary = hashlib.sha256(json.dumps([files, variables, previous], sort_keys=True).encode()).hexdigest()
    return {"digest": summary, "files": files, "variables": variables, "previous": previous}


def results(args):
    found = {}
    for path in args.results:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"result {short_name(path, args.results_dir, args.build_dir)} is missing")
        found[short_name(path, args.results_dir, args.build_dir)] = file_digest(path)
    return found


def reasons(stamp, current, args):
    """Why the stamp does not match the stage as it stands."""
    found = []
    before = stamp["inputs"]
    for name in sorted(set(before["files"]) | set(current["files"])):
        if name not in current["files"]:
            found.append(f"{name} is no longer read")
        elif name not in before["files"]:
            found.append(f"{name} is new")
        elif before["files"][name] != current["files"][name]:
            found.append(f"{name} changed")
    for name in sorted(set(before["variables"]) | set(current["variables"])):
        if name not in current["variables"]:
            found.append(f"{name} no longer set")
        elif name not in before["variables"]:
            found.append(f"{name} set to '{current['variables'][name]}'")
        elif before["variables"][name] != current["variables"][name]:
            found.append(f"{name} was '{before['variables'][name]}', is '{current['variables'][name]}'")
    if before["previous"] != current["previous"]:
        found.append("the stage before ran again" if current["previous"] != "none" else "the stage before has no stamp")
    for path in args.results:
        name = short_name(path, args.results_dir, args.build_dir)
        if not os.path.isfile(path):
            found.append(f"result {name} is missing")
        elif stamp["results"].get(name) != file_digest(path):
            found.append(f"result {name} differs from the one stamped")
    return found


def check(args):
    current = inputs(args)
    stamp_path = Path(args.stamp)
    if not stamp_path.is_file():
        print(f"{args.stage}: runs, no stamp", file=sys.stderr)
        return "stale"
    stamp = json.loads(stamp_path.read_text())
    found = reasons(stamp, current, args)
    if found:
        shown = "; ".join(found[:6]) + (f"; {len(found) - 6} more" if len(found) > 6 else "")
        print(f"{args.stage}: runs, {shown}", file=sys.stderr)
        return "stale"
    print(f"{args.stage}: up to date (inputs {current['digest'][:12]})", file=sys.stderr)
    return "current"


def write(args):
    # The time goes into the stamp, so that a stage that ran again always
    # makes the later ones run, even where its result came out the same.
    stamp = {"stage": args.stage, "inputs": inputs(args), "results": results(args),
             "stamped": time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())}
    temporary = Path(args.stamp + ".partial")
    temporary.write_text(json.dumps(stamp, indent=1, sort_keys=True) + "\n")
    temporary.replace(args.stamp)
    print(f"{args.stage}: stamped (inputs {stamp['inputs']['digest'][:12]})", file=sys.stderr)
    return "stamped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp", help="stamp file in the stage's results folder")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--results-dir", required=True)
    parser.add_argument("--build-dir", required=True, help="layout build folder")
    parser.add_argument("--inputs", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--variables", nargs="*", default=[], help="NAME=VALUE settings that change its result")
    parser.add_argument("--previous", help="stamp of the stage before")
    parser.add_argument("--results", nargs="*", default=[], help="files the stage writes")
    args = parser.parse_args()
    try:
        state = check(args) if args.action == "check" else write(args)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL stage_stamp {args.stage}: {error}", file=sys.stderr)
        print("error")
        return 2
    print(state)
    return 0


if __name__ == "__main__":
    sys.exit(main())
