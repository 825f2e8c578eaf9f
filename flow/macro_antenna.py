"""Copy a kit macro's LEF with the metal inside each input pin folded into the pin's gate area.

OpenROAD's antenna checker reads a pin's ANTENNAGATEAREA but ignores its ANTENNAPARTIALMETALAREA, so
the wire inside the macro between the pin and its gate is never counted. A gate area of
g - I / R (I the pin's own metal, R the smallest cumulative ratio limit of the technology) gives a
net the same verdict at the limit as the true sum (W + I) / g, since W / (g - I / R) > R exactly when
(W + I) / g > R. Usage: macro_antenna.py TECH_LEF MACRO_LEF OUTPUT_LEF
"""
import re
import sys


def main():
    tech, source, output = sys.argv[1:4]
    tech_text = open(tech).read()
    limits = [float(value) for value in re.findall(r"ANTENNACUMAREARATIO\s+([0-9.]+)", tech_text)]
    limits = [value for value in limits if value > 100]
    if not limits:
        sys.exit(f"no cumulative metal ratio limit in {tech}")
    limit = min(limits)
    layers = re.findall(r"(?m)^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING", tech_text)

    # METAL INSIDE EACH PIN, BY LAYER
    lines = open(source).read().split("\n")
    metal = {}
    pin = None
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            metal[pin] = {}
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        elif pin:
            match = re.match(r"\s*ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)", line)
            if match:
                metal[pin][match.group(2)] = metal[pin].get(match.group(2), 0.0) + float(match.group(1))

    # FOLDED GATE AREAS
    # A gate area stated for a layer takes the pin's metal up to that layer, the others all of it.
    changed = 0
    pin = None
    result = []
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"(\s*ANTENNAGATEAREA\s+)([0-9.]+)(\s*(?:LAYER\s+(\S+))?.*)$", line)
        if pin and match and metal[pin]:
            top = layers.index(match.group(4)) if match.group(4) in layers else len(layers)
            inside = sum(area for layer, area in metal[pin].items() if layers.index(layer) <= top)
            folded = float(match.group(2)) - inside / limit
            if folded <= 0:
                sys.exit(f"{pin}: the metal inside the macro alone breaks the limit of {limit:g}")
            line = f"{match.group(1)}{folded:.5f}{match.group(3)}"
            changed += 1
        result.append(line)
    if changed == 0:
        sys.exit(f"no input pin of {source} has both a gate area and metal of its own")
    open(output, "w").write("\n".join(result))
    print(f"{output}: {changed} gate areas folded, limit {limit:g}")


if __name__ == "__main__":
    main()
