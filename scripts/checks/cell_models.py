#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells for every threshold flavour."""

import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL", "SRAM")
PHYSICAL = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
            "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUTPUT.v")
        return 2
    home = os.environ.get("FLOW_HOME")
    sources = sorted(glob.glob(os.path.join(home or "", "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if not home or len(sources) < 5:
        print("FAIL the kit's cell models are missing; is FLOW_HOME set?")
        return 2

    text = "\n".join(open(path).read() for path in sources)
    primitives = {}
    for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
        primitives.setdefault(body.split()[1], body)
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)

    # the kit ships regular-Vt models only, and the other flavours differ in delay alone
    with open(sys.argv[1], "w") as stream:
        stream.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules) + "\n")
            for name in PHYSICAL:
                if not re.search(rf"^module\s+{name}_ASAP7_75t_R\b", modules, re.M):
                    stream.write(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
