#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# The PDK ships simulation models for RVT cells only. The LVT and SLVT cells have the same
# function, so run-time copies are made with the suffix changed and the shared primitives left out.
source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
target = Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)

models = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(models) != 5:
    sys.exit(f"FAIL expected five RVT model files in {source}, found {len(models)}")

written = []
for model in models:
    text = model.read_text()
    written.append(model)
    cells = re.sub(r"(?s)^primitive\b.*?^endprimitive\b", "", text, flags=re.M)
    for flavor, name in (("L", "LVT"), ("SL", "SLVT")):
        copy = target / model.name.replace("RVT", name)
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", cells))
        written.append(copy)

(target / "cells.f").write_text("".join(f"{path}\n" for path in written))
print(f"{len(written)} model files in {target}")
