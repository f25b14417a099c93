# ---------------------------------------------------------------------------
# sram_antenna.py    SRAM input gate area from the kit's SPICE netlist
# ---------------------------------------------------------------------------
# Prints "pin area_um2" for every input pin of the named macro: the sum of
# W x L x m over every transistor gate that the pin reaches through the
# netlist's hierarchy. Stops with an error on a pin that reaches no gate.
import re
import sys
from functools import lru_cache

netlist, top = sys.argv[1], sys.argv[2]

lines = []
with open(netlist) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

subckts = {}
inputs = {}
current = None
for line in lines:
    words = line.split()
    if not words:
        continue
    keyword = words[0].lower()
    if keyword == ".subckt":
        current = words[1]
        subckts[current] = {"ports": words[2:], "items": []}
        inputs[current] = []
    elif keyword == ".ends":
        current = None
    elif current and line.startswith("* INPUT"):
        inputs[current].append(line.split(":", 1)[1].strip())
    elif current and keyword[0] == "x":
        params = {w.split("=", 1)[0].lower(): w.split("=", 1)[1] for w in words[1:] if "=" in w}
        nodes = [w for w in words[1:] if "=" not in w]
        subckts[current]["items"].append((nodes[-1], nodes[:-1], params))


def to_um(value):
    scale = {"u": 1.0, "n": 1e-3}
    match = re.fullmatch(r"([0-9.eE+-]+)([un]?)", value)
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


@lru_cache(maxsize=None)
def gate_area(name):
    # Gate area on each port of one subcircuit, in um2
    cell = subckts[name]
    area = {}
    for model, nodes, params in cell["items"]:
        if model.startswith("sky130_fd_pr__"):
            gate = nodes[1]
            size = to_um(params["w"]) * to_um(params["l"]) * float(params.get("m", 1))
            area[gate] = area.get(gate, 0.0) + size
        elif model in subckts:
            inner = gate_area(model)
            for port, node in zip(subckts[model]["ports"], nodes):
                if inner.get(port):
                    area[node] = area.get(node, 0.0) + inner[port]
    return {port: area.get(port, 0.0) for port in cell["ports"]}


areas = gate_area(top)
for pin in inputs[top]:
    if areas[pin] <= 0.0:
        sys.exit(f"sram_antenna: {top} pin {pin} reaches no transistor gate")
    print(f"{pin} {areas[pin]:.4f}")
