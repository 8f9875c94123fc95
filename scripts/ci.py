#!/usr/bin/env python3
"""Continuous integration steps, run by `make ci` from the project root."""

import os
import subprocess
import sys
import time

ENGINES = os.environ.get("ENGINES", "3")

# Each step is a name and a command. A later step that needs an earlier one's
# output is skipped, and counted as failed, when that one failed.
STEPS = [
    ("model", "make model", []),
    ("signoff-function", "make signoff-function", []),
    ("reset-x", "make reset-x", []),
    ("bridge-phase", "make bridge-phase", []),
    ("bench", "make bench", []),
    ("synthesis", f"make synth ENGINES={ENGINES}", []),
    ("base-netlist", "make base-netlist-check", []),
    ("reset-x-netlist", "make reset-x-netlist", ["synthesis"]),
    ("layout", f"make place cts route eco final ENGINES={ENGINES}", ["synthesis"]),
    ("scan-shift", f"make scan-shift ENGINES={ENGINES}", ["layout"]),
    ("signoff-early", f"make signoff-early ENGINES={ENGINES}", ["layout"]),
    ("signoff-layout", f"make signoff-layout ENGINES={ENGINES}", ["layout"]),
    ("equiv-final", f"make equiv-final ENGINES={ENGINES}", ["layout"]),
    # the drop revision, laid out from the base's floorplan and pins
    ("drop-rtl", "make drop-rtl", []),
    ("drop-function", "make signoff-function REVISION=drop", ["drop-rtl"]),
    ("drop-bench", "make bench REVISION=drop", ["drop-rtl"]),
    ("drop-synthesis", f"make synth ENGINES={ENGINES} REVISION=drop", ["drop-rtl"]),
    ("drop-layout", f"make place cts route eco final ENGINES={ENGINES} REVISION=drop", ["drop-synthesis"]),
    ("compare-revisions", "make compare-revisions", ["layout", "drop-layout"]),
    ("drop-signoff-early", f"make signoff-early ENGINES={ENGINES} REVISION=drop", ["drop-layout"]),
    ("drop-signoff-layout", f"make signoff-layout ENGINES={ENGINES} REVISION=drop", ["drop-layout"]),
]

def main():
    os.makedirs("build/ci", exist_ok=True)
    passed = []
    failed = []
    for name, command, needs in STEPS:
        missing = [need for need in needs if need not in passed]
        if missing:
            print(f"FAIL {name}: not run, needs {', '.join(missing)}", flush=True)
            failed.append(name)
            continue
        log = f"build/ci/{name}.log"
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        if result.returncode == 0:
            print(f"PASS {name} ({minutes:.1f} min)", flush=True)
            passed.append(name)
        else:
            print(f"FAIL {name} ({minutes:.1f} min), exit {result.returncode}; last lines of {log}:", flush=True)
            with open(log) as text:
                for line in text.readlines()[-25:]:
                    print("    " + line.rstrip())
            failed.append(name)
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
