import os
import re
import subprocess
from pathlib import Path

# The kit's Liberty gives its clock gate no function, so that cell is written here: the enable is
# latched while CLK is low, as in the cell's statetable.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# Synthesis of a flop's clear gives an inverted copy of RESET_B, which reaches the flop one
# evaluation later than the pin. Where a reset is released on a clock edge, as hresetn is, the
# copy holds the flop one cycle longer than the RTL, so each flop reads its pin directly.
def direct_reset(match):
    module = match.group(0)
    inverted = re.search(r"assign (\S+) = ~RESET_B;", module)
    if not inverted:
        return module
    name = re.escape(inverted.group(1))
    module = re.sub(rf"posedge {name}\b", "negedge RESET_B", module)
    return re.sub(rf"if \({name}\)", "if (!RESET_B)", module)


def write_cell_models(liberty, build):
    """Verilog models of the standard cells from their Liberty functions, in build; returns the files."""
    build = Path(build)
    build.mkdir(parents=True, exist_ok=True)
    cells = build / "cells.v"
    log = build / "cells.log"
    with open(log, "w") as out:
        result = subprocess.run(
            ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
            stdout=out, stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise RuntimeError(f"yosys exited with {result.returncode}, see {log}")
    text = re.sub(r"module sg13g2_slgcp_1\b.*?endmodule\n", "", cells.read_text(), flags=re.S)
    text = re.sub(r"module .*?endmodule\n", direct_reset, text, flags=re.S)
    if "module sg13g2_sdfrbp_1" not in text:
        raise RuntimeError(f"{cells} has no scan flop model")
    cells.write_text(text)
    clock_gate = build / "clock_gate.v"
    clock_gate.write_text(CLOCK_GATE_MODEL)
    return [cells, clock_gate]
