"""SRAM power in the power-virus run, against the specification's 22.0 mW.

    python3 tests/macro_power.py [INSTANCES_TSV [CONFIG]]

INSTANCES_TSV defaults to build/signoff/tlr/power/instances.tsv and CONFIG
to signoff/tlr.toml. Run it from the repository root.
"""
import math
import sys
import tomllib
from pathlib import Path

# the specification's figures: instances and mW each at full rate
PLANNED = {"fakeram7_256x32": (8, 2.5), "fakeram7_64x28": (2, 1.0)}
TOLERANCE_MW = 0.05
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"macro power: FAIL {message}")
    sys.exit(1)


def configured_macro_mw(path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    found = {}
    pending = [Path(path)]
    while pending:
        config = pending.pop()
        try:
            table = tomllib.loads(config.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {config}: {error}")
        include = table.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
        found |= table.get("power", {}).get("macro_mw", {})
    return found


def main():
    table = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/tlr/power/instances.tsv")
    config = sys.argv[2] if len(sys.argv) > 2 else "signoff/tlr.toml"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{table} does not start with the header {' '.join(HEADER)}")

    # Liberty's own power of each macro instance
    # A macro row's switching power is that of the nets that its outputs
    # drive, which the specification's figure does not cover, so it is shown
    # apart and not counted.
    liberty_mw = {master: 0.0 for master in PLANNED}
    switching_mw = {master: 0.0 for master in PLANNED}
    count = {master: 0 for master in PLANNED}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{table} line {number} is not an instance and its power: {line}")
        if len(fields) != len(HEADER) or not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{table} line {number} is not an instance and its power: {line}")
        master = fields[1]
        if master.startswith("fakeram7_"):
            if master not in PLANNED:
                fail(f"{table} line {number}: {master} is no macro of the plan")
            liberty_mw[master] += 1e3 * (internal + leakage)
            switching_mw[master] += 1e3 * switching
            count[master] += 1

    # Sign-off adds power.macro_mw to each instance. The power-free Liberty
    # copies leave that figure alone, and the kit's Liberty adds its own.
    added_mw = configured_macro_mw(config)
    total_mw = 0.0
    print(f"macro power: {table}, with power.macro_mw from {config}")
    for master, (planned, each_mw) in PLANNED.items():
        added = added_mw.get(master, 0.0)
        power = liberty_mw[master] + count[master] * added
        total_mw += power
        print(f"macro power: {master}: {count[master]} instances (planned {planned}), "
              f"Liberty {liberty_mw[master]:.3f} mW + {count[master]} x {added:.3f} mW configured = {power:.3f} mW, "
              f"output nets {switching_mw[master]:.3f} mW apart")

    # Each problem is named, so a wrong count does not hide a double count.
    problems = []
    present_mw = sum(count[master] * each_mw for master, (_, each_mw) in PLANNED.items())
    if abs(total_mw - present_mw) > TOLERANCE_MW:
        problems.append(f"{total_mw:.3f} mW in the macros, where the specification's figures give "
                        f"{present_mw:.3f} mW for these {sum(count.values())} instances")
    wrong_count = [f"{count[master]} {master} (planned {planned})" for master, (planned, _) in PLANNED.items()
                   if count[master] != planned]
    if wrong_count:
        problems.append(f"the table holds {', '.join(wrong_count)}")
    if problems:
        fail("; ".join(problems))
    expected_mw = sum(planned * each_mw for planned, each_mw in PLANNED.values())
    print(f"macro power: PASS {total_mw:.3f} mW in the macros (specification {expected_mw:.1f} +/- {TOLERANCE_MW})")


main()
