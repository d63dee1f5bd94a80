"""Simulation models of the ASAP7 cells that a netlist uses, built from Liberty at run time."""

import os
import re
import subprocess
from pathlib import Path

LIBERTY_PARTS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL_USE = re.compile(r"^\s*((\w+)_ASAP7_75t_(L|R|SL))\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;#]", re.M)

# Yosys leaves out the clock gate, whose Liberty is a statetable
ICG_MODEL = """module {name} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


class ModelError(Exception):
    pass


def liberty_files(flavour):
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for part in LIBERTY_PARTS:
        found = sorted(library.glob(f"asap7sc7p5t_{part}_{FLAVOURS[flavour]}_TT_nldm_2*.lib*"))
        if not found:
            raise ModelError(f"no {part} {FLAVOURS[flavour]} TT Liberty in {library}")
        files.append(found[0])
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(name.lstrip("\\") for name in MODULE.findall(Path(path).read_text()))
    return names


def used_cells(netlists):
    cells = set()
    for path in netlists:
        cells.update(match.group(1) for match in CELL_USE.finditer(Path(path).read_text()))
    return cells


def build(netlists, work, provided=()):
    """Write models for every kit cell of the netlists that the provided files do not define."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells = used_cells(netlists) - defined_modules(provided)
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    models = work / "cell_models.v"
    script = []
    for flavour in flavours:
        for liberty in liberty_files(flavour):
            script.append(f"read_liberty -ignore_miss_func {liberty}")
    text = ""
    if script:
        script.append(f"write_verilog -noattr {work / 'liberty_models.v'}")
        (work / "liberty_models.ys").write_text("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(work / "liberty_models.ys")],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            raise ModelError(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
        text = (work / "liberty_models.v").read_text()
    have = defined_modules([work / "liberty_models.v"]) if text else set()
    for cell in sorted(cells - have):
        if cell.startswith("ICG"):
            text += ICG_MODEL.format(name=cell)
            have.add(cell)
        elif cell.startswith(PHYSICAL):
            text += f"module {cell} ();\nendmodule\n"
            have.add(cell)
    missing = sorted(cells - have)
    if missing:
        raise ModelError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    models.write_text(text)
    return models
