# Kit cell models for gate-level simulation

import os
import pathlib
import re

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)$")
# Register and latch outputs get this delay (ns), so that a zero-delay clock tree can't race the data
CLOCK_TO_OUTPUT_NS = 0.02


class ModelError(Exception):
    pass


def model_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ModelError("FLOW_HOME is not set")
    folder = pathlib.Path(home, "platforms", "asap7", "verilog", "stdcell")
    if not folder.is_dir():
        raise ModelError(f"no cell models in {folder}")
    return folder


class KitModels:
    """The kit's RVT cell models, by module name, with their port directions."""

    def __init__(self):
        self.modules = {}
        self.primitives = {}
        folder = model_folder()
        # dff.v and empty.v are the flow's own simplified stand-ins, not kit models
        files = [path for path in sorted(folder.glob("asap7sc7p5t_*.v"))]
        if not files:
            raise ModelError(f"no asap7sc7p5t_*.v models in {folder}")
        for path in files:
            text = path.read_text()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.S | re.M):
                self.modules[match.group(1)] = match.group(0)
        self.files = files

    def base(self, master):
        if master in self.modules:
            return master
        renamed = FLAVOUR.sub("_ASAP7_75t_R", master)
        return renamed if renamed in self.modules else None

    def directions(self, master):
        """{pin: 'input' or 'output'} of a kit cell, or None for a cell without a model."""
        base = self.base(master)
        if base is None:
            return None
        found = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", self.modules[base], re.M):
            for name in names.split(","):
                found[name.strip()] = direction
        return found

    def write(self, masters, path):
        """Write models for the given kit masters; returns the masters it has no model for."""
        blocks = ["`timescale 1ns/1ps", "// Generated from the kit's cell models by kit_models.py"]
        blocks += list(self.primitives.values())
        missing = []
        for master in sorted(masters):
            if PHYSICAL.match(master):
                blocks.append(f"module {master};\nendmodule")
                continue
            base = self.base(master)
            if base is None:
                missing.append(master)
                continue
            text = re.sub(rf"^module\s+{base}\b", f"module {master}", self.modules[base], flags=re.M)
            if "altos_dff" in text or "altos_latch" in text:
                text = re.sub(r"^(\s*)(buf|not)\s*\(\s*(Q|QN)\s*,", rf"\1\2 #({CLOCK_TO_OUTPUT_NS}) (\3,", text,
                              flags=re.M)
            blocks.append(text)
        pathlib.Path(path).write_text("\n\n".join(blocks) + "\n")
        return missing
