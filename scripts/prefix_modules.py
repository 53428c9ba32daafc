#!/usr/bin/env python3
"""usage: prefix_modules.py PREFIX OUT_DIR FILE.sv...

Copies the files into OUT_DIR with PREFIX put before the name of every module that they
define, at its definition and at each instance, so that a second copy of a design can be
elaborated beside the first. Modules defined elsewhere (the models) keep their names.
"""

import os
import re
import sys

DEFINITION = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    prefix, out_dir, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    if len({os.path.basename(path) for path in files}) != len(files):
        print(f"prefix_modules: two files of one name in {' '.join(files)}")
        sys.exit(1)
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
    modules = sorted({name for text in texts.values() for name in DEFINITION.findall(text)})
    if not modules:
        print(f"prefix_modules: no module defined in {' '.join(files)}")
        sys.exit(1)
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")

    os.makedirs(out_dir, exist_ok=True)
    for path, text in texts.items():
        out = os.path.join(out_dir, os.path.basename(path))
        with open(out, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        print(out)


if __name__ == "__main__":
    main()
