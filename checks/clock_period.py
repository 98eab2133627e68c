# Period of one clock in one mode, from a level's limits file

import sys
import tomllib


class CannotRun(Exception):
    pass


def period_ns(path, clock="smp_clk", mode="func"):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"limits {path} not read: {error}")

    # Named clocks only: a wildcard entry is another mode's
    found = []
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if clock in names and mode in entry.get("modes", [mode]):
            found.append(entry.get("period_ns"))
    if len(found) != 1:
        raise CannotRun(f"{len(found)} periods of {clock} in mode {mode} in {path}, not one")
    period = found[0]
    if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
        raise CannotRun(f"the period of {clock} in {path} is '{period}'")
    return float(period)


# Prints the period in ns, or a 'cannot run' line that the caller passes on
if __name__ == "__main__":
    if len(sys.argv) not in (2, 3, 4):
        print("cannot run: clock_period.py LIMITS [CLOCK [MODE]]")
        sys.exit(2)
    try:
        print(period_ns(*sys.argv[1:]))
    except CannotRun as error:
        print(f"cannot run: {error}")
        sys.exit(1)
