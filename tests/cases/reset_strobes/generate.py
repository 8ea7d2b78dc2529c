#!/usr/bin/env python3
# writes the netlists of tests/test_check_reset_strobes.py from strobes.v with yosys
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = [HERE / "strobes.v", *(ROOT / "rtl" / name for name in ("reset_sync.v", "reset_tree.v", "sync_bits.v"))]

VARIANTS = {
    "good.json": None,
    "gated_strobe.json": "GATED_STROBE",
    "other_reset.json": "OTHER_RESET",
}


# Only the top module is kept, without the primitive models, and the src
# attributes name only the design's files, so that the files stay small and do
# not depend on where yosys is installed.
def trimmed(netlist):
    top = netlist["modules"]["strobe_top"]
    for item in [*top["cells"].values(), *top["netnames"].values()]:
        attributes = item.get("attributes", {})
        if "src" in attributes:
            attributes["src"] = "|".join(p for p in attributes["src"].split("|") if "share/yosys" not in p)
    return {"creator": netlist.get("creator", ""), "modules": {"strobe_top": top}}


def main():
    yosys = shutil.which("yosys")
    if not yosys:
        sys.exit("generate.py: yosys is not installed")
    with tempfile.TemporaryDirectory() as folder:
        for name, define in VARIANTS.items():
            # relative source paths keep the src attributes free of this machine's folders
            files = " ".join(str(source.relative_to(ROOT)) for source in SOURCES)
            option = f"-D{define} " if define else ""
            script = f"read_verilog {option}{files}; synth_ecp5 -top strobe_top -nowidelut -json {folder}/{name}"
            subprocess.run([yosys, "-q", "-p", script], cwd=ROOT, check=True)
            netlist = json.loads((Path(folder) / name).read_text())
            (HERE / name).write_text(json.dumps(trimmed(netlist), indent=1) + "\n")


if __name__ == "__main__":
    main()
