#!/usr/bin/env python3
"""usage: cell_models.py OUT_DIR MODEL.v...

The kit has Verilog models of its RVT cells only. The LVT and SLVT cells behave alike,
so the models are written again under their names, without the shared primitives.
"""

import re
import sys
from pathlib import Path

PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.M | re.S)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    text = ""
    for path in sys.argv[2:]:
        text += Path(path).read_text() + "\n"
    text = PRIMITIVE.sub("", text)
    modules = len(re.findall(r"^\s*module\s+\w+_ASAP7_75t_R\b", text, re.M))
    if not modules:
        sys.exit("no RVT cell models found")
    for vt in ("L", "SL"):
        renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text)
        (out / f"cells_{vt}.v").write_text(renamed)
    print(f"cell models: {modules} RVT cells written as LVT and SLVT")


if __name__ == "__main__":
    main()
