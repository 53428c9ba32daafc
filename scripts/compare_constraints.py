#!/usr/bin/env python3
"""usage: compare_constraints.py BASE.sdc GRADE.sdc [BASE.sdc GRADE.sdc ...]

Each pair of constraint files must be equal line by line, except that a create_clock
line may carry another period. The periods of both files are printed.
"""

import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^(create_clock\s.*-period\s+)(\S+)(\s.*)$")


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 2:
        print(__doc__)
        return 2
    failures = 0
    for base_path, grade_path in zip(pairs[0::2], pairs[1::2]):
        base = Path(base_path).read_text().splitlines()
        grade = Path(grade_path).read_text().splitlines()
        if len(base) != len(grade):
            print(f"FAIL constraints: {grade_path} has {len(grade)} lines, {base_path} {len(base)}")
            failures += 1
            continue
        periods = []
        for number, (old, new) in enumerate(zip(base, grade), 1):
            old_clock, new_clock = CLOCK.match(old), CLOCK.match(new)
            if old_clock and new_clock:
                name = re.search(r"-name\s+(\S+)", new)
                periods.append(f"{name.group(1) if name else '?'} {old_clock.group(2)} -> {new_clock.group(2)} ps")
                old, new = old_clock.group(1) + old_clock.group(3), new_clock.group(1) + new_clock.group(3)
            if old != new:
                print(f"FAIL constraints: {grade_path} line {number} differs from {base_path} beyond a clock period")
                print(f"  {base_path}: {base[number - 1]}")
                print(f"  {grade_path}: {grade[number - 1]}")
                failures += 1
        if not periods:
            print(f"FAIL constraints: no create_clock line in {grade_path}")
            failures += 1
        print(f"constraints: {grade_path} against {base_path}, periods " + (", ".join(periods) or "none"))
    if failures:
        return 1
    print("PASS constraints: the grade's constraints differ from release 1.1's in clock periods alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
